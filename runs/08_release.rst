..
   ===========================================================================
   08_release.rst : clean rebuild, port registers and release 1.1 work
   ===========================================================================

=================================================
Run 08: Clean Rebuild and Port Registers
=================================================

1 Cause
=======

A clean checkout of ``56b8b45`` was built with
``make -j2 signoff THREADS=10 SIGNOFF_JOBS=5`` into an empty build folder.
The partition came out with run 07's figures exactly (setup +12.162 ps,
hold +6.034 ps, 53.668 mW, cell area 8,202.9 um2) and SIGNOFF PASS. The top
did not. Run 07 had placed the top at 4 threads, and the Makefile did not
pin that, so the rebuild placed it at 10 and gave another database. Its
sign-off run failed on clocks with 28 checks passed:

::

  port_skew/func/SS/clk  0.049103 ns (at most 0.04069),
    g_lane[3].u_lane/pin_est_data[10]$_DFF_P_/CLK at 0.2828, mean 0.332;
    1 of 305 port registers over

The same register stood 36.4 ps early at TT and 29.5 ps at FF. Setup was
+14.1 ps and hold +10.0 ps, flat timing met (+12.16 / +6.03 ps), and every
other check passed. So the top's port registers had stayed inside the 5%
window in run 07 by chance, and the documented command did not rebuild the
signed-off top.

2 Fix
=====

2.1 Thread Counts
-----------------

Every stage now runs at a thread count fixed in the Makefile, and the
count is part of its stage key. The partition and the top from its clock
tree on run at 10 threads, the top's three placement stages at 4, and
sign-off at 5 jobs. The counts are ``override`` variables, so a setting on
the command line changes nothing, and ``.ci/run`` no longer passes one.

2.2 Port Registers in the Clock-Tree Stage
------------------------------------------

``flow/port_registers.tcl`` finds the registers that a port reaches or is
reached from (fan-in and fan-out of the ports, without exceptions or case
analysis) and measures each against its clock's mean arrival at the
registers, as the port budgets count it. On the placed top it finds 306
such registers of ``clk``, against sign-off's 305, and 91 of ``hclk``.

The clock-tree stage (``flow/cts_top.tcl``) now does two things after the
tree is built and the gates, macros and partitions are hung on it:

* Every buffer that drives a clock pin over 45 ps at SS becomes a BUFx16f.
  This is the trunk buffer ``clkbuf_2_3_0_clk_regs`` that the ECO rounds of
  runs 06 and 07 upsized for a clock gate at 101 to 107 ps, which moved
  the mean arrival. The stage now reads 101.7 ps there and upsizes it.
* Each port register more than 15 ps from the mean at either corner is
  moved to the leaf of the same gate within 25 um whose registers sit
  nearest the mean, or, when it is early and no such leaf exists, gets a
  BUFx2 ahead of its clock pin. The stage measures again after each round,
  for up to six rounds.

The stage stops the flow when a port register ends more than 30.7 ps from
the mean (the 40.7 ps window less a 10 ps margin, as Partition Port
Budgets, section 2, states). ``flow/port_skew.tcl`` makes the same check on the
extracted database after each ECO round (``5_3_eco.skew``,
``5_4_eco.skew``) and on the final one (``final/chest.skew``), and the
next stage waits for it.

The stage was first tried on the placed top of this run with the
placement-stage partition views in place of the final ones, and with the
partition delay loops and timing repair left out, because those views give
each partition's clock pin the load of its whole unbuffered tree. It then
moved early and late registers alike to the nearest leaf closer to the
mean. In the first build with the final views that rule moved 13 early
registers of lane 0 onto one leaf, which then came out late, and the
rounds swung:

====== ============== ==========================================
Round  Worst SS (ps)  Note
====== ============== ==========================================
1      20.8           13 lane-0 registers moved to one leaf
2      17.8           the same registers moved again
3      31.8           over the stage's limit
4      14.5           43 moves in all, one buffer
====== ============== ==========================================

That build was stopped. An early register now gets a BUFx2 of its own
ahead of its clock pin, which adds about 15 ps at SS, a late one moves to
an earlier leaf that takes at most two registers a round, and buffers
that lose their register are removed. The second build with this rule is
the build of this run:

====== ============== ============== ================================
Round  Worst SS (ps)  Worst FF (ps)  Changes
====== ============== ============== ================================
1      -48.6          -29.2          9 buffers
2      -27.3          -17.7          2 buffers
3      -14.6          -10.1          done
====== ============== ============== ================================

The register at -48.6 ps in round 1 is
``g_lane[3].u_lane/pin_est_data[10]``, the one that failed the clean
rebuild, and it ends behind two buffers. The first build had read the same
register at -20.8 ps at the same point of the stage, and the cause of the
difference was not found. After hold repair and legalization the stage
read 14.5 ps at SS and 10.0 ps at FF for ``clk`` and 1.4 ps for ``hclk``,
setup +5.2 ps and hold +8.4 ps, with 1,386 hold buffers
(``08_reports/cts_top.txt``).

``flow/port_skew.tcl`` read 17.1 ps on the trial's output and passed. On
the placed top without a tree it read 210.0 ps and failed, as a check
must on a bad input:

::

  Port register skew 210.0 ps, limit 30.7 ps
  Error: port register skew 210.0 ps over the 30.7 ps limit

3 Subsystem Views
=================

The SoC places ``chest`` twice, so ``make views`` now also writes the
subsystem's own abstract and timing models (``flow/views_top.tcl``). The
LEF abstract obstructs M1 to M7 over the die and gives the M8 and M9 grid
as the VDD and VSS pins, clipped to the outline. The Liberty models are
written at slow, typical and fast, each in a session of its own with the
top's SPEF, the partition's final view of the same corner, and the SDC
without its driving cell. They rest on the SRAMs' typical-only views, so
their figures are estimates. ``scripts/check_views.sh`` reads the LEF back
in OpenROAD and each model in OpenSTA on a netlist with one instance of
``chest``, and ``scripts/test_checks.sh`` shows four bad views failing (an
M8 obstruction, VSS without M9, a fast view without its ``hclk`` arcs and
a truncated slow view). The scripts were developed on the placed top.

4 Testbench Survivors
=====================

The top's mutants check left five survivors in run 07 and in the clean
rebuild. The testbench now checks in every cycle that each lane holds its
last estimate word while ``est_valid`` is low, from the first estimate
after each core reset, and chest Interface Specification, section 4.2, states
that hold. A tenth run, ``full_scale``, drives every RE at magnitude 32700
in I and Q, so that raw tap 0 is at the edge of the 16-bit range.

====== ==================================== ===============================
Mutant Place                                Outcome
====== ==================================== ===============================
19     ``chest_sram_256x32.sv:14``, ``ce``  survivor, power only
29     ``chest_clock_gate.sv:17``, egress   caught by the ``est_data`` hold
103    ``chest_weights.sv:41``, ``index_a`` survivor, no port change
104    ``chest_refit.sv:126``               survivor, no port change
108    ``chest_event_delay.sv:21``          survivor, interlock redundant
====== ==================================== ===============================

Mutant 29 opens the egress gate outside reset, so ``est_data`` reloads
while ``est_valid`` is low, and every run now fails on it, for example:

::

  BENCH FAIL workload: lane 2: est_data changed from 05480173 to 00000000
    with est_valid low, after estimate 256

The other four change no port in any cycle of the ten runs. Mutant 19
forces the tap buffer's chip enable, and the extra reads in idle cycles
reach the input multiplier only with their valid tag low, so no idle
sample reaches a valid tap. Mutant 103 drops the reset of ``index_a``, but
the index is used only while ``active_a`` is set, and every start loads it
with 0 on the edge that sets ``active_a``. Mutant 104 loads
``previous_value`` in every cycle, but the 64 profile words of a subband
arrive back to back, and the refit takes its operands while
``previous_value`` holds C[63] in both designs. Mutant 108 releases the
channel in the cycle after each launch. In the design the release comes
612 cycles after a launch and the next launch needs 640 cycles, so the
interlock never decides a launch, and a reset restarts both counters.
This rests on logs of every output port at every ``clk`` and ``hclk``
edge, identical with and without each mutant over all runs, and on a
monitor of the release interval in a copy of the RTL, not on a proof.

The new ``full_scale`` run also catches the partition's mutant 7 (the
``tap_im`` saturation limit moved), and the ``est_data`` hold catches its
mutant 11. With the changed testbench, ``signoff run --only
bench,coverage,mutants -j 2`` passed at both levels:

========== ====== ============== ============= ============ ==============
Level      Runs   Lines, branches Mutants, all Control      Survivors
========== ====== ============== ============= ============ ==============
top        10     99.3%, 99.1%   29 of 30      17 of 20     19, 103, 104,
                                                            108
partition  10     98.5%, 97.8%   29 of 30      19 of 20     22, 102
========== ====== ============== ============= ============ ==============

The partition's survivors 22 (a Booth digit of the stage-4 twiddle
multiplier) and 102 (``reading`` in the RE buffer) were not analysed. No
case drives a tap past the 16-bit limit, so the saturating arms of
``saturate_tap`` stay uncovered, and ``timing_data`` is not judged between
reports.

5 Workload Power
================

``scripts/power_breakdown.sh`` splits a level's power on the workload into
clock network, registers, combinational logic and macros, and into units
by instance name, at the typical corner. The activity is a SAIF file that
``scripts/power_activity.sh`` writes from the workload run of the
testbench with a level's netlist in place of its RTL. With the kit's own
flip-flop models that run failed on a timing word, which points to a
zero-delay race behind the clock gates (not proved), so the run uses
flip-flop models with non-blocking updates (``tb/power/``). On the
partition's final database with the synthesized netlist's activity (95.1%
of the pins annotated) it reads:

============== ============= ============== ============= ============
Group          Internal (mW) Switching (mW) Leakage (mW)  Total (mW)
============== ============= ============== ============= ============
Clock network  1.756         2.225          0.001         3.982
Registers      7.739         0.617          0.012         8.368
Combinational  4.925         8.086          0.032         13.043
Macros         23.133        0.000          0.644         30.277
Total                                                     55.670
============== ============= ============== ============= ============

Sign-off read 53.668 mW on the same database with the final netlist's
activity. The 2.0 mW (3.7%) between them was not split into its causes.
The unit table is in ``08_reports/power_partition.txt`` and in the
integration notes, section 6. Every macro figure adds the specification's
SRAM estimate, so the table is an estimate. The top's breakdown was not
taken, because the top has no final database in this run.

6 Build and Sign-Off
====================

The build folder was empty at the start. ``make -j2 views-partition
build/flow/chest/3_5_scan.odb`` built the partition to its views and the
top to its scan stitch, and ``make -j2 signoff`` then ran the partition's
sign-off steps beside the top's clock-tree stage. That clock-tree stage
was the first build of section 2.2 and was stopped, and ``make
views-top`` built the top again from the clock tree with the flow of
``3f58ed1``.

The partition came out with run 07's figures exactly, and its sign-off
run gave SIGNOFF PASS with 28 checks (``08_reports/signoff_partition.txt``):

============================ ============== ==============
Figure                       Run 07         Run 08
============================ ============== ==============
Setup slack                  +12.162 ps     +12.162 ps
Hold slack                   +6.034 ps      +6.034 ps
Power on the workload        53.668 mW      53.668 mW
Cell area                    8,202.9 um2    8,202.9 um2
Port-register skew, SS       27.1 ps        27.1 ps
Port-register skew, TT       --             25.2 ps
Port-register skew, FF       --             23.7 ps
Mutant survivors             --             22, 102
============================ ============== ==============

Its scan, SLVT and utilization checks passed (4 chains of 64 bits, 0.7%,
53.91%). ``signoff run signoff/chest_partition.toml --release -j 5`` with
its own output folder then gave SIGNOFF PASS with 29 checks, ``record``
among them, which compared the figures with run 07's
(``08_reports/release_partition.txt``). The top's flow read +2.7 ps setup and +10.0 ps hold after global
routing (run 07: +2.2 ps and +10.0 ps).

7 Not Run
=========

* The top's detailed routing, both ECO rounds with their skew checks, the
  split and final stages, its views and its sign-off run had not finished
  when this record was written. The top of the current flow is therefore
  not signed off, and the port-register skew of a routed top is not
  known.
* ``signoff run --release`` was not run at the top, flat timing was not
  run, and the tables of Partition Port Budgets, section 6, are still
  those of run 06.
* ``bash .ci/run`` was not run on a clean clone.
* Release 1.1 was not made.
