..
   ===========================================================================
   05_closure.rst : budget version 2, new outline and closure pass
   ===========================================================================

===========================================
Run 05: Budget Version 2 and Closure Pass
===========================================

1 Scope
=======

Run 05 rebuilt both levels from synthesis with port budget version 2, the
partition outline derived from its routed content, a denser grid over the
partition's macros, port buffers at placement, design repair inside the
limits by a margin, and the top's west pins clear of the partitions. Both
levels were built by ``make`` at 8 threads. Figures are from the stage logs
in ``build/flow``, the sign-off runs in ``build/signoff`` and the reports in
``build/reports``. The partition's first sign-off run (05a) was made at
commit ``f8ee036``; the final databases and both sign-off runs (05b) are
those of commit ``365b699``, whose tree was clean when they ran.

2 Budget Version 2
==================

``scripts/port_slack.tcl`` timed every port of the run-04 partition alone
under version 1, at both corners and in both modes, and
``scripts/derive_budgets.py`` took the difference to the flat slack of each
instance in ``runs/04_flat_timing``. The inputs and the derivation are in
``05_budget/``. The far pair set the figures of most interfaces. RE
ingress, for example, needs 359 ps of the top against 207 ps for the near
pair:

.. code-block:: text

   re_in  func input  0 425   4.1 359.2   9.1 207.3   -6 385  u_partition2 re_data[5] slow / u_partition1 re_valid fast

The rule, margins and the table of every interface are in the budget
document, section 5.

3 Partition
===========

The side came out at 133.92 um (synthesized cell area 7,765.9 um2, growth
1.064). The stages gave the figures below, at the slow corner for setup and
the fast corner for hold.

================== ========== ========== =========== ==================================
Stage              Setup (ps) Hold (ps)  Parasitics  Note
================== ========== ========== =========== ==================================
detail place       +25.8      --         placement   53.1% utilization
clock tree         +3.8       +1.9       placement   632 hold buffers
global route       +1.7       +3.2       global      -164.6 ps before repair, 0 overflow
detailed route     +5.9       +0.2       extracted   0 violations, 36.5 min
ECO, first         +9.0       +5.8       extracted   first sign-off run, 05a
ECO, leaves        +11.3      -4.1       extracted   scan ports buffered, one clock leaf
ECO, second        +11.3      +5.6       extracted   reads round one's SPEF; final
================== ========== ========== =========== ==================================

Global routing read 164.6 ps worse than placement before its repair, on
the twiddle products of the transform stages, and repair brought it to
+1.7 ps with 267 threshold swaps and 77 buffers. The worst path after
repair again ran through an ``AO32x1`` behind a buffer that drives 44
loads of the output multiplier:

.. code-block:: text

    44   40.9   72.1   75.0  527.1 v u_output/u_cmul/place5073/Y (BUFx6f_ASAP7_75t_L)
     1    0.6   21.0  142.4  669.5 v u_output/u_cmul/_11518_/Y (AO32x1_ASAP7_75t_R)
                               1.7   slack (MET)

Extraction read it 4 ps better this time, and the ECO took setup to
+9 ps.

The first whole sign-off run on that database (05a) passed slack, slew,
capacitance, gate-level simulation, DRC, LVS and routing, and failed on
three items:

.. code-block:: text

   fail port_buffers: 3 ports meet logic with no buffer or pad between: scan_in[1], scan_in[2], scan_in[3]
   fail slew/func/TT: 65.809 ps (at most 60), u_engine/g_stage[4].u_stage/u_delay/g_registers.word[1][14]$_DFF_P_/CLK; 2 of 4460 pins over
   fail drop/VDD: 0.99386 % (at most 0.5), 6.96 mV at clkbuf_macro_1 (28.242, 131.49)
   fail drop/VSS: 1.137 % (at most 0.5), 7.96 mV at clkbuf_macro_1 (28.242, 131.76)

The scan stitch joins the scan inputs to their chains after placement has
buffered the ports, and one clock leaf drove a cluster 16 um wide. The ECO
now buffers such scan ports and turns every leaf buffer that drives a clock
pin over 60 ps at the slow corner into a BUFx16f. That moved the mean clock
arrival that the port budgets count from, and the final stage then read a
hold miss of -4.1 ps on ``re_data[14]``, which the ECO's own timing had not
seen. A second ECO round now reads the first round's own extraction.

The dense straps over the macro columns halved the drop at the macros
themselves. The peak moved to the cells beside the macros' halos: a rail
segment that starts at the halo gets its first via only at the next
5.4 um strap, and the macros' clock buffers stand there. A third grid, with
the dense straps carried 5.4 um past the east side of each macro column,
was built in a copy of the flow beside the main run. Its placement and
global route finished, but the kernel stopped its detailed route for lack
of memory, so that grid is not measured.

The same run left two clock pins of one leaf at 63.1 ps at the typical
corner. The upsized leaf buffer took them from 65.8 ps only, because the
wire to two sinks 16 um from the buffer sets the slew. They need a leaf of
their own, which changes the partition's views, so the item is open.

4 Top
=====

The die came out at 334.80 x 278.64 um (93,289 um2), and the placed top
held its 5,663 um2 of cells in the strip and channels at 31% of the free
area. Its stages gave the following figures.

================== ========== ========== =========== ==================================
Stage              Setup (ps) Hold (ps)  Parasitics  Note
================== ========== ========== =========== ==================================
detail place       +22.3      --         placement   ports buffered, 403 buffers
clock tree         +4.8       +9.4       placement   top 399.3, partitions 397.8 ps SS
global route       +5.0       +10.0      global      0 overflow
detailed route     --         --         --          0 violations
extraction         -19.2      -0.0       extracted   before the ECO
ECO                +10.9      --         extracted   before legalization and reroute
final              -82.1      +10.0      extracted   28 setup endpoints miss
================== ========== ========== =========== ==================================

The clock tree stage balanced the top's registers to within 1.5 ps of the
partitions' registers at the slow corner. The ECO then found a register
clock pin at 103.6 ps of slew at the slow corner behind the trunk buffer
``clkbuf_2_3_0_clk_regs`` and made it a BUFx16f. That sped up the
registers below it, and at the end the top's registers arrive 12.1 ps
before the partitions' at SS (354.1 against 366.2 ps) and 24.6 ps before
them at FF. The ECO read the constraints again and repaired setup to
+10.9 ps, but after legalization and rerouting the final read gave
-82.1 ps on the reference rotator, through a NAND2x1 that took 202.8 ps on
its new wire:

.. code-block:: text

   202.8  766.8 ^ u_reference/u_rotator/_1846_/Y (NAND2x1_ASAP7_75t_L)
   ...
   -82.1   slack (VIOLATED)

The partition's second ECO round, which reads the first round's own
extraction, is the fix; the top has not had it.

``make -j2 signoff`` was started twice at the final partition. The first
invocation was stopped after 11 minutes, because the pending list still
held rows of items that the ECO had fixed, which the sign-off command
fails as stale. Its detailed route of the top had started a few seconds
earlier and went on alone. The second invocation, after the pending list
was brought up to date, started the same stage again, and the kernel
stopped that copy for lack of memory. Its partition run was stopped too,
once the partition's clock-pin slew had shown itself open and had to join
the pending list; the partition's steps then ran as ``make
signoff-partition`` at ``365b699``. The first detailed-route process
finished with 0 violations, its output was moved to the stage's name by
hand, and ``make signoff-top`` took every later stage from there. Both
copies wrote the same log, so the stage's log is mixed and is not quoted
here.

5 Sign-Off and Flat Timing
==========================

The sign-off runs of the final databases gave the verdicts below.

================ ====================== ======= ==================================
Level            Verdict                Passed  Not passed
================ ====================== ======= ==================================
chest_partition  SIGNOFF OPEN           26      ir, clocks (both pending)
chest            SIGNOFF FAIL           25      slack, ir, drc; levels pending
================ ====================== ======= ==================================

.. code-block:: text

   fail drop/VDD: 0.99386 % (at most 0.5), 6.96 mV at clkbuf_macro_1 (28.242, 131.49)
   fail slew/func/TT: 63.083 ps (at most 60), u_engine/g_stage[4].u_stage/u_delay/g_registers.word[1][14]$_DFF_P_/CLK; 2 of 4460 pins over
   fail setup/func/SS: -0.082139 ns (at least 0), u_reference/angle[5]$_DFF_P_/QN to u_reference/rotator_sin[5]$_DFF_P_/D; 28 of 12712 endpoints miss
   fail drop/VDD: 3.8666 % (at most 2), 27.1 mV at u_partition2 (228.061, 211.626)
   fail drop/VSS: 4.6793 % (at most 2), 32.8 mV at u_partition1 (106.308, 211.656)
   fail rule/M6.W.2: 761 of 'Max. vertical width of M6 : 640nm' at (178.69, 90.40) in chest ...
   fail rule/V7.M7.EN.1: 129 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm' ...

Against run 04 the top now passes crossings, structure, electrical,
routing and gate-level simulation: the hresetn register is the named
source of its crossing, the reserved and unread bits have their
``[[allow]]`` entries, ports are buffered at placement, the west pins keep
clear of the partitions, and the partition's assertions wait for a full
reset. The top's drop was measured for the first time, on bump points
read from the built grid. It is reported at one node of a partition
instance, which suggests that the analysis feeds each partition's 53 mW
at one point, as it fed each SRAM inside the partition; this was not
analysed further. The M6 and V7 markers lie at the via stacks from the
strip's M5 straps to the 1.6 um M8 straps. Run 04's DRC windows did not
meet them.

Flat timing of all four instances with budget version 2 gives the
figures below, in ps. The report in ``05_flat_timing/`` is that of the
flat timing step of ``make signoff-top`` at commit ``365b699``; a copy
run by hand beside it gave the same figures and ports.

============== ===== ====== ========== ========== ===================================
Scope          Mode  Corner Setup WNS  Hold WNS   Worst port (setup / hold)
============== ===== ====== ========== ========== ===================================
chest          func  slow   -82.14     +22.03     --
chest          func  fast   +252.84    +6.04      --
each instance  func  slow   +11.29     +23.86     --
each instance  func  fast   +329.58    +6.04      --
u_partition0   both  both   --         --         +152.75 scan_out[0] / +26.46 re_data[19]
u_partition1   both  both   --         --         +172.71 scan_out[0] / +40.20 bc_in_data[6]
u_partition2   both  both   --         --         +108.48 scan_out[0] / +30.07 bc_in_data[27]
u_partition3   both  both   --         --         +117.78 scan_out[0] / +14.38 re_data[24]
============== ===== ====== ========== ========== ===================================

Mode shift meets everywhere (+381.07 ps setup, +6.04 ps hold for the whole
design). Every partition port of every instance meets. The whole design's
setup miss is the top's own rotator path. The before-and-after tables for
each instance are in the budget document, section 6.

The project's own checks on the final databases: scan shift through all
4 and 20 chains, SLVT share 0.6% in the partition, utilization 53.83%,
outline 1.202 with channels of 10.78 um, SLVT 0.4% at the top, the
four-state reset check at both levels, and the view read-back of ``make
views`` passed. The latency step of ``make signoff-top`` failed because a
copy of ``scripts/check_latency.sh`` started by hand beside it used the same
build folder; that copy passed (broadcast 4 cycles with skew 0, refit 11
cycles). It is a listed miss of that invocation, not of the design.

6 Not Checked
=============

* The third grid for the partition (dense straps carried past the macro
  columns) was not measured, since its detailed route was stopped for lack
  of memory.
* The top had one ECO round. The second round, which closed the
  partition's port hold, was not run at the top.
* The DRC deck ran on 191 of the top's 952 windows, as the sign-off
  command chooses them; the others were not checked.
* The top's figures at the typical corner were not taken by the flow,
  which times the slow and fast corners.
* Mutants passed at both levels, but the top's run lists surviving
  mutants, among them a tap buffer's chip enable stuck at 1 and a clock
  gate's reset inverted; the testbench has not yet been extended for them.
