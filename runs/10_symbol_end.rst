..
   ===========================================================================
   10_symbol_end.rst : symbol-end STATUS mend and the top laid out again
   ===========================================================================

==================================================
Run 10: Symbol-End STATUS and a New Top Layout
==================================================

1 Cause and Mend
================

The interface specification (section 5.2) lets firmware poll
``STATUS.BUSY`` and read the count of finished symbols from the same word.
In release 1.1 one ``clk`` cycle at each symbol end held BUSY 0 with the
count of the symbol before. The sequencer cleared ``busy`` and raised
``symbol_done`` at the same edge, and ``chest_config.sv`` counts
``SYMBOLS`` one edge after ``symbol_done``. A read performed in the cycle
between returned, for example, ``0x00030300`` between ``0x00030301`` and
``0x00040300``.

The sequencer now raises ``symbol_done`` on its move from ``UPDATE`` to
``DONE``, one cycle earlier, so ``SYMBOLS`` counts up at the edge at which
``busy`` falls (``59ae83c``). Nothing else reads ``symbol_done``. The
UE ramps and centers are still written one UE a cycle before BUSY falls,
the last at the same edge. Revision 2's patches do not touch the
sequencer, so its copy takes the mend from ``rtl/`` and its patches apply
unchanged.

2 Test
======

The testbench run ``symbol_end`` repeats a one-subband symbol 78 times
(UE 1, Zadoff-Chu N = 47, 8 PRB). Each repeat starts the lanes a third of
a ``clk`` period later against a train of ``STATUS`` reads held to the
``hclk`` edges of the ``CTRL.START`` write. The run fails if a read gives
BUSY 0 with the old count or BUSY 1 with the new one, or if any ``clk``
cycle within 8 of the first BUSY-0 read holds no read's address phase.

========================= ============================================================
RTL                       Run ``symbol_end`` (``signoff run --only design,bench``)
========================= ============================================================
``70d19ca`` (release 1.1) ``BENCH FAIL symbol_end: repeat 14: STATUS 000e0100 with BUSY 0, expected SYMBOLS 15``
``348e698`` (mended)      pass, 2402 reads, last BUSY 1 at cycle 671, first BUSY 0 at 672
Revision 2 on ``348e698`` pass
========================= ============================================================

Two of the 2402 reads fell in the faulty cycle on the old RTL, in repeats
14 and 15, so the margin of the test is small. The address phase stands in
for the cycle in which the core performs the read, which lies a fixed few
cycles later with up to one cycle of phase jitter. The run takes about
89,000 of the bench's 100,000-cycle limit. The top's mutants check on the
mended RTL caught 29 of 30 and 17 of 20, with survivors 19, 103, 104 and
108 as in release 1.1, and no mutant is first caught by the new run.

3 Layout
========

The build folder was empty at the start of the run, so both levels are
built from synthesis with ``make`` at the committed thread counts. The
partition's RTL and flow are unchanged since run 09, which rebuilt it byte
for byte. The top's synthesized netlist has 41,276 cells against release
1.1's 41,241.

The partition came out with run 08's figures exactly, and its sign-off in
``make -j2 signoff`` gave SIGNOFF PASS with 28 checks passed
(``10_reports/signoff_partition.txt``). Its bench now holds the mended top
and the run ``symbol_end``. ``--record`` left ``runs/signoff.csv``
unchanged.

::

  figures: ... cell_area_um2=8202.9 wire_length_um=3.1776e+05 power_mw=53.668
           period_ns=0.8138 setup_slack_ns=0.012162 hold_slack_ns=0.006034 ...
  SIGNOFF PASS chest_partition: 28 passed; not applicable: frozen, antenna,
  rebuilt, levels, faults, record

Its mutants check left survivor 22 of the general draw, and caught 19 of
20 of the control draw with the main bench alone and 20 of 20 with the
``stat_ready`` probe, as in run 09. The scan, Vt and utilization checks
passed (4 chains of 1,115 flip-flops, SLVT 0.7%, utilization 53.91%).

The top was built from its new netlist through the same stages as release
1.1, with the clock-tree stage of ``818ab09`` (``10_reports/top_flow.txt``,
picture ``pictures/chest_routed_run10.png``). The first ECO round stopped
on a pin with no access point, as in run 06, and its second attempt, which
routes that pin's net again, passed. The figures below are the flow's own
STA, not sign-off's.

============================ ========= ========= ============================
Stage                        Setup     Hold      Port-register skew, SS
============================ ========= ========= ============================
Clock tree                   +4.3 ps   +9.3 ps   within 15 ps of the mean
Global route                 +2.7 ps   +10.1 ps  --
ECO round 1, after repair    +10.0 ps  +10.0 ps  18.1 ps
ECO round 2, after repair    +11.0 ps  +10.0 ps  18.1 ps
Final                        +6.1 ps   +6.7 ps   18.3 ps (limit 30.7 ps)
Release 1.1, final (run 08)  +14.8 ps  +9.2 ps   19.6 ps (sign-off)
============================ ========= ========= ============================

Detailed routing ended with 0 violations. The whole top took 2 h 25 min
from the clock tree to its views.

4 Sign-Off
==========

The top's sign-off in the same ``make -j2 signoff`` gave SIGNOFF PASS with
29 checks passed (``10_reports/signoff_top.txt``). Its figures replace
release 1.1's rows of ``runs/signoff.csv``.

::

  figures: ... synth_cells=41266 cell_area_um2=5780 wire_length_um=3.1242e+05
           power_mw=263.21 setup_slack_ns=0.006093 hold_slack_ns=0.006681 ...
  SIGNOFF PASS chest: 29 passed; not applicable: frozen, antenna, rebuilt,
  faults, record

=========================== ============== ==============
Top figure                  Run 08 (1.1)   Run 10
=========================== ============== ==============
Setup, SS                   +14.8 ps       +6.1 ps
Hold, FF                    +9.2 ps        +6.7 ps
Port-register skew, SS      19.6 ps        18.3 ps
Standard-cell area          5,794.7 um2    5,780.0 um2
Wire length                 313,680 um     312,416 um
Power, workload (estimate)  263.25 mW      263.21 mW
=========================== ============== ==============

The setup slack moved by 8.7 ps, within the record's 2% of the period
(16.3 ps). The mutants check left 19, 103, 104 and 108, as before. The DRC
deck ran on 191 of the die's 952 windows.

The project's checks passed on run 10's final databases
(``10_reports/project_checks.txt``, ``10_flat_timing/``). The top's scan
shift ran in ``make``. To land in time, the top's four-state reset,
Vt, outline, latency and flat-timing checks were run by hand with the
Makefile's own commands beside that step, on the same databases.

================== ================================================
Check              Result
================== ================================================
Scan               partition 4 of 4 chains, top 20 of 20
Four-state reset   11 of 11 at both levels
SLVT share         partition 0.7%, top 0.5%
Utilization        53.91%
Outline            334.80 x 278.64 um, ratio 1.202, channel 10.78 um
Latency            broadcast 4 cycles, skew 0, refit 11 cycles
Flat timing        met, whole design setup +6.09 ps, hold +6.03 ps
================== ================================================

Not run on run 10: ``signoff run --release`` at either level and
``make views``.
