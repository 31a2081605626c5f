..
   ===========================================================================
   06_closure.rst : second closure pass and release 1.0
   ===========================================================================

==============================================
Run 06: Second Closure Pass and Release 1.0
==============================================

1 Scope
=======

Run 06 rebuilt the partition from its power grid and the top from its
floorplan, with the open items of run 05 fixed at their causes:

* Partition grid: the 1.08 um straps reach 5.4 um past each side of each
  macro column, so that the rails beside a macro's halo meet a strap within
  about 1 um (``flow/pdn_partition.tcl``).
* Partition clock tree: leaf clusters at most 12 um across, against 30 um
  before (``flow/cts_partition.tcl``).
* Top grid: M8 straps of 0.6 um on a 2.0 um pitch and M9 straps on a
  5.4 um pitch, with the bump points generated again from the new grid
  (``flow/pdn_top.tcl``, ``scripts/bump_points.tcl``).
* Top ECO: a second round that reads the first round's own extraction, as
  in the partition.
* ECO rounds: ``flow/eco.sh`` starts a round again from its input when the
  router finds no access point for a pin, and a round that leaves any
  detailed-route violation fails.

Both levels were built by one ``make -j2 signoff THREADS=10
SIGNOFF_JOBS=5`` from a clean tree, except the partition's stages up to its
first ECO round, which ``make views-partition THREADS=10`` built before it
from the same stage keys (section 3). The top's placement stages were built
by ``make build/flow/chest/3_5_scan.odb THREADS=4``. Figures are from the
stage logs in ``build/flow``, the sign-off runs in ``build/signoff`` and the
reports in ``build/reports``.

2 Grid Study
============

Before the top was rebuilt, its grid was compared in a scratch study on run
05's routed top: the grid was removed and built again by ``pdngen`` with
other settings, and OpenROAD's static analysis ran with the powers, source
boxes and layer resistances that sign-off's ir check of run 05 had used.
The study's script is not kept in the repository. It reproduced run 05's
figures exactly, 3.87% on VDD and 4.68% on VSS, at the four partitions'
terminals.

=========================================== ========= ========= ===========
Top grid                                    VDD       VSS       Worst other
=========================================== ========= ========= ===========
M8 1.6 um / 10.8 um, M9 1.6 / 10.8 (run 05)  3.87%     4.68%     1.88% (SRAM)
as run 05, stacks of six rows                4.58%     --        2.57%
M8 1.6 / 5.4, stacks of six rows             3.04%     --        2.04%
M8 0.6 / 2.7                                 2.17%     2.65%     1.55%
M8 0.6 / 2.7, M9 1.6 / 5.4                   1.83%     2.10%     1.48%
M8 0.6 / 2.0, M9 1.6 / 5.4 (run 06)          1.55%     1.93%     1.30%
=========================================== ========= ========= ===========

The last three rows use bump points generated from their own M9 straps. A
bump array centred on the die, which gave VSS as many bumps as VDD, read
2.21% and 2.26% with the third-last grid, because the drop that the
analysis reports at a partition depends on where the bumps stand against
the partition's centre line: it draws a hardened block's current at the
middle of each of its supply pins. The bump offsets of run 05 were kept.

3 Partition
===========

The partition was built again from its power grid. The stages gave the
figures below, at the slow corner for setup and the fast corner for hold.

================== ========== ========== =========== ==================================
Stage              Setup (ps) Hold (ps)  Parasitics  Note
================== ========== ========== =========== ==================================
clock tree         +2.8       +5.1       placement   604 hold buffers, 280 leaf buffers
global route       +3.0       +5.9       global      0 overflow
detailed route     -7.9       +3.7       extracted   0 violations, 30.1 min
ECO, first         +12.1      +6.0       extracted   before legalization; attempt 2
ECO, second        +12.1      +6.0       extracted   reads round one's SPEF (-3.3 ps hold)
final              +12.0      +6.0       extracted   sign-off: +12.0 ps, +6.0 ps
================== ========== ========== =========== ==================================

The 12 um cluster limit gave 280 leaf buffers against 220 in run 05, and the
clock-pin slew at the typical corner is now at most 29.4 ps against 60 ps.
No ECO round had to upsize a leaf.

The first ECO round stopped in detailed routing with DRT-1231 on
``u_engine/g_stage[5].u_stage/u_delay/g_buffer.write_word[35]$_DFF_P_/SE``, a
scan enable net that the round had not touched, and whose cell and
neighbours had not moved. A first fix, which cleared the nets around that
cell in the same session and routed again, ended with 1,001 violations
after 40 minutes; the build was stopped and that fix removed. With
``flow/eco.sh`` the round started again from its input with that net
routed again as well, and its second attempt routed with 0 violations. The
second round needed one attempt.

The partition's whole sign-off run, with the pending list brought up to
date (section 5), is SIGNOFF OPEN, with 27 checks passed and electrical
open. The static drop is 0.45% on VDD and 0.46% on VSS
against 0.5%, now at the stage-5 delay buffer's macro, and the clock
items pass. Electrical fails on slew: the 80 loads of the net from the
placement buffer ``place3873`` in the stage-5 multiplier reach 322 ps at SS
(3 pins) and 336 ps at FF (18 pins) against 320 ps. The ECO rounds run
design repair with OpenROAD's wire estimate, which it reports as absent
(EST-0027, wire load models), so the repair saw this net without its
wires. The fix, an estimate of the routed wires ahead of that repair,
changes every ECO stage and was left for the next pass.

4 Top
=====

The top was built again from its floorplan on the new partition's placed
abstract, and from its clock tree on the routed partition's views.

================== ========== ========== =========== ==================================
Stage              Setup (ps) Hold (ps)  Parasitics  Note
================== ========== ========== =========== ==================================
clock tree         +5.2       +8.4       placement   1,369 hold buffers
global route       +2.2       +10.0      global      0 overflow
detailed route     -13.8      +2.7       extracted   0 violations, 24.7 min
ECO, first         +12.8      +10.0      extracted   before legalization; attempt 2
ECO, second        +10.5      +10.0      extracted   reads round one's SPEF (-41.1 ps)
final              +7.9       +9.5       extracted   0 violations
================== ========== ========== =========== ==================================

The first round stopped once with DRT-1231, on ``u_reference/_3634_/A``, and
its second attempt routed clean. As in run 05, the first round's repair did
not hold through legalization and routing: round two read -41.1 ps on the
reference rotator from round one's own extraction. Its repair was 14 Vt
swaps and one upsize, which moved no cell, and the final read is +7.9 ps.
Both rounds upsized the trunk buffer ``clkbuf_2_3_0_clk_regs``, which drives
a clock gate's pin at 101 to 107 ps of slew at SS.

At the slow corner the top's registers see the clock at 295.2 to 350.0 ps
(mean 322.8 ps) and the partitions' registers at 288.7 to 390.7 ps (mean
343.6 ps); at the fast corner 190.4 to 228.8 ps and 196.0 to 263.3 ps
(``scripts/clock_report.tcl`` in the final stage).

5 Sign-Off
==========

All sign-off runs read the final databases of this run. ``make -j2 signoff
THREADS=10 SIGNOFF_JOBS=5`` started at commit ``f69414a`` with a clean
tree. Its runs and the later ones are listed below.

======================= ========= ============================================ ===============================
Run                     Commit    Verdict                                      Note
======================= ========= ============================================ ===============================
partition, make         f69414a   SIGNOFF FAIL, 25 passed                      ir and clocks pass under stale
                                                                               pending rows; electrical fails
partition, again        c8409e2   SIGNOFF OPEN, 27 passed; open electrical     pending list brought up to date
partition, release      c8409e2   SIGNOFF FAIL, 28 passed; failed electrical   ``--release``
top, make               c8409e2   stopped in drc, 26 checks run                slack and ir pass under stale
                                                                               pending rows
top, again              99c2a83   SIGNOFF FAIL, 28 passed; failed record;      ``--out build/signoff_rerun``
                                  open levels
top, release            99c2a83   SIGNOFF FAIL, 28 passed; failed levels,      ``--release``
                                  record
======================= ========= ============================================ ===============================

The make's runs read the pending list of run 05, whose rows for the
partition's ir and clocks and the top's slack, ir and drc no longer had
anything failing under them, which the command fails. The list was brought
up to date (commits ``c8409e2`` and ``99c2a83``) and each level was run
again. The make's top run was stopped in its drc check to free the cores
for the runs that were then going on beside it; the make then went on
with the project's own checks of the top. Because of that stop, the top's
figures of run 06 were not written to ``runs/signoff.csv``, and the top's
later runs compare their setup slack with run 05's recorded -82.1 ps and
fail ``record``.

The top's own checks pass: slack +7.9 ps setup and +9.5 ps hold, drc on 191
of 952 windows with no marker beyond a stock block's classes, static drop
1.38% on VDD and 1.83% on VSS against 2.0%, power 263.3 mW on the workload,
electrical, clocks, crossings, routing, LVS, gatesim and mutants. Only
``levels``, which holds the top to the partition's own verdict, and
``record`` fail.

6 Flat Timing
=============

``runs/06_flat_timing`` is the report of ``scripts/flat_timing.sh`` on the
final databases, run beside the make's own flat timing step, into a folder
of its own; the make's step then gave the same summary, line for line but
for the session times. The make ended with ``make signoff: failed:
signoff_partition signoff_top``, the two sign-off steps of section 5. It times both netlists flat with each
copy's SPEF, in both modes, at the slow and fast corners. Every figure is
at least zero:

============== ============== ============= ================================ ===============================
Scope          Setup (ps)     Hold (ps)     Worst setup port                 Worst hold port
============== ============== ============= ================================ ===============================
chest          +7.87          +6.03         --                               --
u_partition0   +12.05         +6.03         +132.42 ``scan_out[3]``          +37.24 ``re_data[15]``
u_partition1   +12.05         +6.03         +104.84 ``scan_out[3]``          +46.45 ``re_valid``
u_partition2   +12.05         +6.03         +109.62 ``scan_out[3]``          +45.57 ``bc_out_data[22]``
u_partition3   +12.05         +6.03         +89.41 ``scan_out[2]``           +32.18 ``re_data[13]``
============== ============== ============= ================================ ===============================

The instances' own figures are the worst over both modes and corners; the
ports' setup figures are at the slow corner and their hold figures at the
fast corner. The budget document, section 6, gives the tables of every bus
against run 04 (budget version 1).

7 Project Checks
================

Within the make, the project's own checks passed at both levels: scan
shift through the 4 partition chains (1,115 flip-flops each) and the top's
20 chains (90 to 1,953 flip-flops), the four-state reset check (11 of 11),
SLVT share (0.7% and 0.6%), the partition's routed utilization (53.90%),
the outline and channels (334.80 x 278.64 um, ratio 1.202, channels 10.78
um), and the broadcast and refit latencies (4 cycles with skew 0, and 11
cycles). ``make views`` built the hand-off set and read every view back.

8 Release 1.0
=============

After the make's run, ``signoff run --release`` ran at each level with its
own ``--out``: the partition's at commit ``c8409e2`` after its second
normal run, and the top's at commit ``99c2a83``, beside the top's second
normal run. Neither level is signed off:

* ``chest_partition``: SIGNOFF FAIL, 28 passed; failed ``electrical``,
  the open slew item.
* ``chest``: SIGNOFF FAIL, 28 passed; failed ``levels``, since the
  partition's release run fails, and ``record``, as in section 5.

Commit ``99c2a83`` is release 1.0, tagged ``v1.0``.

9 Open Items
============

* Partition slew: 3 pins at 322 ps at SS and 18 pins at 336 ps at FF
  against 320 ps, on one 80-pin net in the stage-5 multiplier. The ECO
  rounds need the routed wires estimated ahead of design repair.
* Levels: the top waits for the partition's verdict.
* Record: the top's figures of run 06 are to be written by the next whole
  run with ``--record``.
* The top's ECO upsizes a trunk clock buffer in each round for a clock
  gate's pin at 101 to 107 ps of slew at SS, and each first round loses
  about 50 ps of its repair in legalization and routing.
* A rebuild at another thread count than this run's is not compared.
* Mutants that survive at the top are listed in the sign-off runs, among
  them the tap buffer's ``ce`` stuck at 1 and the egress clock gate's reset
  inverted.
