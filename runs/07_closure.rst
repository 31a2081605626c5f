..
   ===========================================================================
   07_closure.rst : load split on the routed databases and sign-off
   ===========================================================================

=============================================
Run 07: Load Split and Sign-Off
=============================================

1 Cause
=======

Run 06 left one item open at the partition. The 80 loads of the net from
the placement buffer ``place3873`` in the stage-5 twiddle multiplier reached
322 ps of slew at SS and 336 ps at FF, against 320 ps. Read at both corners
on the final extraction, the net is slow in its wires and not in its
driver:

============================ ============ ============ ==================
Pin                          Slew SS (ps) Slew FF (ps) Note
============================ ============ ============ ==================
``place3873/Y`` (BUFx10)     36.3         66.5         driver
``_08835_/B`` (AO21x1)       --           336.4        worst load
``_14550_/B1`` (AO32x1)      --           333.2        206 ps of AO32 delay
============================ ============ ============ ==================

The ECO rounds run ``repair_design`` with no parasitics estimate (EST-0027,
wire load models). In the second round it found this net among 3 slew
violations and changed nothing, because it judged the net without its
wires. The setup paths through the net had at least +17.4 ps (on
``carry_im_bits[8]``), because the AO32 and AO21 gates at its far end took
up to 206 ps, and their hold slack was at least 162.8 ps at FF.

2 Fix
=====

A new stage after the last ECO round, ``5_5_split.odb``
(``flow/split_loads.tcl``), reads the extraction of that round at both
corners and splits each net whose loads reach more than 85% of the limit
(272 ps), the margin of the ECO rounds' design repair. The loads are
divided by location into groups of at most 20 pins within 16 um of
half-perimeter. The group nearest the driver stays on it when it lies
within 8 um. Every other group gets a BUFx4f of its own on the original
net, placed at the group's centre when the driver is fast and the wire is
slow, or beside the driver when the driver itself is slow. The database is
then legalized, and the changed nets are routed again as in an ECO round.
``flow/route_retry.sh`` starts the stage again from its input when the
router finds no access point for a pin, as ``flow/eco.sh`` does for the ECO
rounds.

In the partition the stage split three nets with 9 buffers, and every
input pin is now at most 253 ps at either corner:

================================================ ======== =========== ========
Net                                              Before   Driver      Buffers
================================================ ======== =========== ========
``place3873`` net, stage-5 multiplier (80 loads)  336.4    BUFx10      7
``_00238_``, stage-5 multiplier (3 loads)         273.4    SDFHx1      1
``word[0][15]``, stage-4 delay buffer (1 load)    298.2    INVx1       1
================================================ ======== =========== ========

The stage took 11 minutes at 10 threads and left no detailed-route
violation. The final read is +12.2 ps setup and +6.0 ps hold.

3 Top
=====

The partition's views changed by up to 2 ps of insertion delay (242.3 ps
against 244.2 ps at its slowest register at SS), so the top was built
again from its clock tree. Its first attempt had no split stage:

================== ========== ========== =========== ==================================
Stage              Setup (ps) Hold (ps)  Parasitics  Note
================== ========== ========== =========== ==================================
clock tree         +5.2       +8.4       placement   1,369 hold buffers
global route       +2.2       +10.0      global      0 overflow
ECO, first         -2.4       +3.2       extracted   read before repair; attempt 2
ECO, first         +10.4      +10.0      extracted   after repair, before legalization
ECO, second        -91.7      +7.2       extracted   reads round one's SPEF
ECO, second        +10.2      +10.0      extracted   after repair, before legalization
final              -43.6      +10.0      extracted   without the split
================== ========== ========== =========== ==================================

The final read missed by 43.6 ps at SS on 26 rotator endpoints. The worst
path ran through the 110-pin net of ``u_reference/u_rotator/wire6663``, a
BUFx24 whose output slew was 61.5 ps and whose loads saw up to 253 ps. The
NAND2 at the far end took 182.4 ps. Four nets to the partitions were over
the partition's 272 ps target, the worst at 413.9 ps
(``net4199``), and would have failed the electrical check.

The split stage therefore runs at the top as well, and there it also takes
each net whose loads see more than 150 ps of slew over its driver's
(``SPLIT_WIRE_PS``). Nets driven by a port or by a partition are listed and
kept, because there is no driver to place a buffer beside. The partition's
stage gave the same database byte for byte with the changed script. At the
top the stage split 15 nets with 63 buffers (largest displacement 1.8 um,
251 nets routed again, 18 minutes), and kept 11 nets driven by the
partitions at up to 251.1 ps:

================== ========== ========== =========== ==================================
Stage              Setup (ps) Hold (ps)  Parasitics  Note
================== ========== ========== =========== ==================================
split              -43.6      +10.0      extracted   read before the split
final              +7.4       +10.0      extracted   0 violations
================== ========== ========== =========== ==================================

At the slow corner the top's registers see the clock at 296.2 to 350.9 ps
(mean 323.7 ps) and the partitions' registers at 290.0 to 389.5 ps (mean
344.6 ps); at the fast corner 190.8 to 228.7 ps and 197.0 to 262.5 ps
(``scripts/clock_report.tcl`` in the final stage).

4 Sign-Off
==========

The first ``make -j2 signoff THREADS=10 SIGNOFF_JOBS=5``, at commit
``6a1e93d``, built the partition's split stage, final database and views,
and its sign-off run gave SIGNOFF PASS. The top's final read of that make
was -43.6 ps (section 3), so the make was stopped during the top's sign-off
run. The second ``make -j2 signoff THREADS=10 SIGNOFF_JOBS=5``, at commit
``0028b50`` with a clean tree, took every stage up to the top's last ECO
round from the stage keys of the first (the partition's split stage ran
again and gave the same database), and built the top's split stage, final
database and views. Its sign-off runs are the verdicts of this run:

================ ================================================ ===========================
Level            Verdict                                          Figures
================ ================================================ ===========================
chest_partition  SIGNOFF PASS, 28 passed                          setup +12.2 ps, hold +6.0
                                                                  ps, ir 0.45% / 0.46%
chest            SIGNOFF PASS, 29 passed, levels among them       setup +7.4 ps, hold +10.0
                                                                  ps, ir 1.38% / 1.83%
================ ================================================ ===========================

The worst pin slew is 257 ps in the partition and 269 ps at the top, the
clock-pin slew 29.4 ps, and the partition's port registers stand within
27.1 ps of the mean arrival at SS. The top's drc ran on 191 of the die's
952 windows. ``record`` wrote both levels' figures to ``signoff.csv``. The
mutants check passes at both levels with survivors, which the reports list
(``07_reports/``).

5 Flat Timing
=============

``07_flat_timing`` is the report of the make's flat timing step
(``scripts/flat_timing.sh``), both netlists with each copy's SPEF, both
modes, slow and fast corners. Every figure is at least zero:

============== ============== ============= ================================ ===============================
Scope          Setup (ps)     Hold (ps)     Worst setup port                 Worst hold port
============== ============== ============= ================================ ===============================
chest          +7.42          +6.03         --                               --
u_partition0   +12.16         +6.03         +135.53 ``scan_out[3]``          +37.37 ``re_data[9]``
u_partition1   +12.16         +6.03         +106.60 ``scan_out[3]``          +47.41 ``bc_in_data[6]``
u_partition2   +12.16         +6.03         +117.80 ``scan_out[3]``          +49.69 ``rst_n``
u_partition3   +12.16         +6.03         +85.95 ``scan_out[2]``           +31.39 ``re_data[13]``
============== ============== ============= ================================ ===============================

The per-bus tables of the budget document, section 6, were not brought up
to date from this report.

6 Project Checks
================

Within the second make, every project check passed: scan shift through the
4 partition chains and the top's 20 chains, the four-state reset check (11
of 11), SLVT share (0.7% and 0.6%), the partition's routed utilization
(53.91%), the outline and channels (channel 10.78 um), and the broadcast
and refit latencies (refit 11 cycles). After the make, ``make views`` gathered the hand-off set and read every
view back (PASS). ``signoff run --release`` was not run on this run's
databases.

7 Open Items
============

Nothing is pending at either level. Still open or unchecked:

* The split stage's wire rule (150 ps) was set from this run's top and has
  no margin study. Nets driven by the partitions were kept, at up to
  251 ps.
* The top's ECO rounds still lose their repair in legalization and routing
  (round two read -91.7 ps), and both rounds upsize a trunk clock buffer.
* ``bash .ci/run`` was not run on a clean clone after these commits.
* A rebuild at another thread count than this run's is not compared.
