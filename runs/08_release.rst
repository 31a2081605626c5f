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

========== ====== =============== ============= ============ ==============
Level      Runs   Lines, branches Mutants, all  Control      Survivors
========== ====== =============== ============= ============ ==============
top        10     99.3%, 99.1%    29 of 30      17 of 20     19, 103, 104,
                                                             108
partition  10     98.5%, 97.8%    29 of 30      19 of 20     22, 102
========== ====== =============== ============= ============ ==============

The partition's two survivors were analysed after the run from the RTL and
from short simulations in a scratch copy, not by a proof.

Mutant 22 inverts bit 14 of the stage-4 twiddle's imaginary part in the
doubling term of the top Booth digit, which covers bits 15 to 13
(``chest_cmul.sv``, line 76). A sweep of the multiplier over all 65,536
operands, with four multiplicands, gave a different product only for
operands from 24,576 to 32,767. Every entry of the sine table lies between 0 and 16,384
(``chest_trig.sv``), and the quadrant mapping only negates it, so no
twiddle reaches that range. At +16,384 the mutant also sets the doubling
term, but the single term takes priority in ``booth_row``. Mutant 22 is
therefore taken as changing no port, and stays listed as a survivor.

Mutant 102 holds ``reading`` of the RE buffer at 0 (``chest_re_buffer.sv``,
line 106). While a buffer is read, ``stat_ready`` should report whether the
other buffer is full, but the mutant reports the buffer under read, which
stays full until its last read. This does change a partition port. A
partition bench in the scratch copy that fills one buffer, runs its pass A
and sends no second buffer saw ``stat_ready`` fall 5 cycles into the read
in the design and 260 cycles into it with the mutant. The top's sequencer
reads ``stat_ready`` only while no subband is in flight, and the pass A
read always falls while one is, so the top's testbench cannot see it. A
check of each partition's ``stat_ready`` against the interface
specification is needed, and is not yet in the testbench, so mutant 102 is
an open survivor.

No case drives a tap past the 16-bit limit, so the saturating arms of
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

============== ============= ============== ============= ============ ============
Group          Internal (mW) Switching (mW) Leakage (mW)  Added (mW)   Total (mW)
============== ============= ============== ============= ============ ============
Clock network  1.756         2.225          0.001         0.000        3.982
Registers      7.739         0.617          0.012         0.000        8.368
Combinational  4.925         8.086          0.032         0.000        13.043
Macros         23.133        0.000          0.644         6.500        30.277
Total                                                                  55.670
============== ============= ============== ============= ============ ============

The added column is the SRAM power of the specification's estimates,
which the Liberty views do not state, so each row adds up to its total.
Sign-off read 53.668 mW on the same database with the final netlist's
activity. The 2.0 mW (3.7%) between them was not split into its causes.
The unit table is in ``08_reports/power_partition.txt`` and in the
integration notes, section 6. Every macro figure adds the specification's
SRAM estimate, so the table is an estimate.

The top's breakdown was taken on its final database of this run with the
activity of the top's synthesized netlist, the partitions running their
RTL (89.6% of the pins annotated). Each partition copy counts with the
partition's total of 55.670 mW:

============== ============= ============== ============= ============ ============
Group          Internal (mW) Switching (mW) Leakage (mW)  Added (mW)   Total (mW)
============== ============= ============== ============= ============ ============
Clock network  1.828         2.847          0.001         0.000        4.677
Registers      8.863         0.309          0.016         0.000        9.188
Combinational  0.941         10.080         0.014         0.000        11.034
Macros         19.829        0.000          0.773         234.680      255.282
Total                                                                  280.181
============== ============= ============== ============= ============ ============

Here the added column holds the four partition copies (222.680 mW) and
the estimates of the top's six SRAMs (12.000 mW). Sign-off read
263.251 mW for the same top. The 16.9 mW (6.4%) between
them is about four times the partition's own difference, and was not
split into its causes either. The top's own logic draws 57.5 mW, of which
the six SRAMs take 32.9 mW and the repair buffers 9.1 mW
(``08_reports/power_top.txt``).

6 Build and Sign-Off
====================

The build folder was empty at the start of the run. ``make -j2
views-partition build/flow/chest/3_5_scan.odb`` built the partition to its
views and the top to its scan stitch, and ``make -j2 signoff`` then ran the
partition's sign-off steps beside the top's clock-tree stage. That
clock-tree stage was the first build of section 2.2 and was stopped, and
``make views-top`` built the top again from the clock tree with the flow
of ``3f58ed1``, to global routing.

The release run was then one ``make -j2 signoff`` from a clean checkout of
``c2c71b1``, in the same build folder. Every stage whose key matched was
reused, which was every partition stage and the top up to global routing.
The top was built from detailed routing on. The top's flow read:

========================== ============ ============ ====================
Stage                      Setup (ps)   Hold (ps)    Port-register skew
========================== ============ ============ ====================
Global route               +2.7         +10.0        --
First ECO round, before    -33.0        -4.2         --
First ECO round, repaired  +13.5        +10.0        19.4 ps at SS
Second ECO round, before   -29.4        +9.5         --
Second ECO round, repaired +14.8        +10.0        19.5 ps at SS
Final                      +14.8        +9.2         19.6 ps at SS
========================== ============ ============ ====================

Detailed routing ended with no violation. Both ECO rounds reported
``clkbuf_2_3_0_clk_regs`` as an upsized clock leaf at 104 ps of sink slew,
but the clock-tree stage had already made it a BUFx16f, and the rounds
replaced it with the same cell. The slew comes from the wire to the clock
gate's pin, not from the driver. The clock-tree stage's comment expects
the rounds to find no such pin, which is not so, but the replacement
changes no cell. The port-register skew stayed at 19.4 to 19.6 ps through
both rounds.

Both levels gave SIGNOFF PASS with ``--record``
(``08_reports/signoff_partition.txt``, ``08_reports/signoff_top.txt``):

============================ ============== ============== ==============
Figure                       Run 07         Partition 08   Top 08
============================ ============== ============== ==============
Setup slack                  +12.2 / +7.4   +12.162 ps     +14.763 ps
Hold slack                   +6.0 / +10.0   +6.034 ps      +9.241 ps
Power on the workload        53.67 / 263.26 53.668 mW      263.251 mW
Cell area                    8,203 / 5,797  8,202.9 um2    5,794.6 um2
Port-register skew, SS       27.1 / --      27.1 ps        19.6 ps
Port-register skew, TT       --             25.2 ps        13.8 ps
Port-register skew, FF       --             23.7 ps        11.6 ps
Static IR drop, VDD and VSS  --             0.45%, 0.46%   1.38%, 1.83%
Mutant survivors             --             22, 102        19, 103, 104,
                                                           108
============================ ============== ============== ==============

The run 07 column gives the partition's figure and then the top's. The
top's ``hclk`` port registers stood within 2.3 ps of their mean at every
corner, against 101.7 ps. The lines of the top's port-register check:

::

  port_skew/func/SS/clk  0.019583 ns (at most 0.04069),
    g_lane[3].u_lane/pin_est_data[16]$_DFF_P_/CLK at 0.2955, mean 0.3151;
    0 of 305 port registers over
  port_skew/func/TT/clk  0.013844 ns (at most 0.04069), ... 0 of 305 over
  port_skew/func/FF/clk  0.011593 ns (at most 0.04069), ... 0 of 305 over

Every project check of ``make signoff`` passed, and the make ended with
"make signoff: every step passed". Scan shifted all 4 partition chains of
1,115 flip-flops and all 20 top chains (90 to 1,953 flip-flops). The
four-state reset check passed 11 of 11 cases, SLVT stood at 0.7% and 0.5%,
partition utilization at 53.91%, and the outline and channel checks
passed. The broadcast took 4 cycles with no skew and the refit loop 11.

Flat timing of all four instances met in both modes at both corners
(``08_flat_timing/``). The whole design and each instance's own paths met
at +12.16 ps setup and +6.03 ps hold. The worst port of each instance,
over both modes and corners:

============== ============== ===============================
Instance       Setup (ps)     Hold (ps)
============== ============== ===============================
u_partition0   +121.34        +34.97 (``re_data[15]``)
u_partition1   +85.99         +42.04 (``re_valid``)
u_partition2   +150.57        +52.85 (``bc_in_data[6]``)
u_partition3   +93.42         +39.65 (``re_data[13]``)
============== ============== ===============================

The worst setup port of every instance is a ``scan_out`` bit in mode
``func``.

7 Release 1.1
=============

``signoff run --release -j 5`` ran at each level with its own output
folder after the make. The partition gave SIGNOFF PASS with 29 checks
earlier in the run (``08_reports/release_partition.txt``), on the same
database and figures. The top gave SIGNOFF PASS with 30 checks, and its
``record`` check passed 17 of 17 figures against the row that the make had
just written (``08_reports/release_top.txt``).

``make views`` read every view back, the subsystem's abstract and three
timing models among them (``08_reports/views.txt``). ``bash .ci/run`` on a
clean clone of ``c2c71b1`` with an empty HOME passed 8 of 8 steps in
1,900 s (``08_reports/ci.txt``).

Release 1.1 is commit ``5e47d42``. It holds the figures
of this run in ``runs/signoff.csv`` and shares every stage key with
``c2c71b1``. Release 1.0 stays run 06's design, not signed off.

8 Not Run
=========

* No partition-level test answers mutant 102, so it stays an open
  survivor (section 4).
* The cause of the 48.6 ps against 20.8 ps read of one register in the two
  clock-tree builds (section 2.2) was not found.
* The 6.4% between the top's power split and sign-off's figure was not
  split into its causes.
* ``make lvs`` of the flow was not run, since it fails as installed.
  Sign-off's own LVS passed at both levels.
