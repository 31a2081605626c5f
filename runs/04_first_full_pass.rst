..
   ===========================================================================
   04_first_full_pass.rst : first pass of both levels to GDS and sign-off
   ===========================================================================

=====================================
Run 04: First Full Pass to Sign-Off
=====================================

1 Scope
=======

Both levels were built by ``make`` from synthesis to GDS and hand-off views
at 8 threads, with the RTL of commit ``5f7e165`` (the pipelined Barrett
reduction) and the flow of commit ``f97d4a7``. ``signoff run`` was then
run in full at both levels, followed by the project's own checks and flat
timing. Figures are from the stage logs in ``build/flow`` and the reports
in ``build/signoff`` and ``build/reports``.

2 Partition
===========

The partition's stages gave the figures below. Slack is at the slow corner
for setup and the fast corner for hold, with 5% OCV.

================== ========== ========== =========== ==========================
Stage              Setup (ps) Hold (ps)  Parasitics  Note
================== ========== ========== =========== ==========================
detail place       +26.5      --         placement   ideal clocks
clock tree         +5.9       +5.8       placement   806 hold buffers
global route       +5.1       +6.0       global      after repair
detailed route     -35.6      -3.0       extracted   0 violations, 40 min
ECO                +10.1      +6.1       extracted   0 violations, 15 min
ECO, second        +3.2       +6.0       extracted   ports buffered, 320 ps slew
================== ========== ========== =========== ==========================

The extracted setup slack came out 40 ps below the global-route estimate.
The worst path ran through an ``AO32x1_ASAP7_75t_R`` in a transform
multiplier that took 212 ps on its extracted load:

.. code-block:: text

   212.5  712.3 v .../g_product.u_multiplier/_12086_/Y (AO32x1_ASAP7_75t_R)
   ...
   -35.6   slack (VIOLATED)

The ECO stage (``flow/eco.tcl``) repairs the routed database on extracted
parasitics, reroutes only the 152 nets whose pins changed and refills the
rows. Its first version extracted the parasitics in its own session. That
dropped the router's patches from the database, and detailed routing then
began with 1,968,547 violations and stopped on 14 broken nets
(``checkConnectivity break, net _155_``). Extraction now runs in a stage of
its own (``flow/extract.tcl``), which writes only the SPEF.

The clock tree at the end, from ``scripts/clock_report.tcl`` on the
extracted database (the partition's SDC with its driving cell), is given in
the next table.

=========== ======== ======== ======== ========
Corner      Min (ps) Mean     Max      Skew
=========== ======== ======== ======== ========
slow        254.5    266.2    298.2    43.7
fast        152.7    159.3    180.5    27.8
=========== ======== ======== ======== ========

The timing views measure the insertion delay from the clock pin without a
driving cell, which gives a mean of 236.3 ps at the slow corner and
149.4 ps at the fast one. The top's tree is balanced to these.

The first whole sign-off run of the partition found two faults of the
layout that the ECO stage could take: ten ports met logic with no buffer,
and 22 to 32 pins exceeded the 320 ps slew limit. The second ECO buffers
every port and repairs to 320 ps. The port faults are gone, but 13 pins at
SS and 27 at FF are still over, by up to 28 ps at FF, because the ECO
repairs at the slow corner without margin.

Utilization on the routed database is 44.86%, below the 54% target. The
floorplan allowed 30% of growth for scan, clock tree and repair, and the
cell area grew less than 2% from placement to the routed database.

The whole sign-off run of the partition ends SIGNOFF OPEN, with 26 checks
passed and two open (``runs/04_reports/signoff_partition.txt``):

=========== ======================================================== =========
Check       Figure                                                   Limit
=========== ======================================================== =========
setup       +3.9 ps at SS                                            >= 0
hold        +6.0 ps at FF                                            >= 0
electrical  13 pins over at SS, 27 at FF, worst 0.348 ns             0.32 ns
ir          1.41% on VDD and VSS, at the west-edge register file     0.5%
=========== ======================================================== =========

The drop sits at the 64 x 64 register file on the west edge, which the
grid reaches only through M5 straps on a 5.4 um pitch. It needs a denser
macro grid, which reruns the partition from its power grid on.

The partition of this run was routed and repaired by ``flow/eco.tcl`` of
commit ``0919ad6``. The top's ECO then showed that a port buffer can leave
a net with its old wire and no port, and commit ``ea7515a`` makes the ECO
count ports among a net's pins. The partition's ECO had ended with no
open net, but a clean ``make`` now repairs it again with the new script,
so its figures can differ slightly from those above.

3 Top
=====

The pipelined Barrett reduction took the top's own logic from 35,874 to
41,112 cells. With the routed partition's views, the top gave the figures
below.

================== ========== ========== =========== ==========================
Stage              Setup (ps) Hold (ps)  Parasitics  Note
================== ========== ========== =========== ==========================
detail place       +21.7      --         placement   ideal clocks
clock tree         +4.6       +5.2       placement   1,245 hold buffers
global route       +5.6       +6.0       global      after repair
detailed route     +5.6       -0.3       extracted   1 violation left, 31 min
================== ========== ========== =========== ==========================

The first trial of the top's tree hung the partitions' clock buffers on
the tree net nearest their target, but charged the new wire as a cost and
not as a delay. The partitions were then fed from the register tree's
root and arrived 48 ps after the top's registers. The stage now hangs them
on a trunk buffer at the clock port and puts buffers ahead of the register
tree until the two means lie within half a buffer. Three buffers were
needed.

=========== ================ ================ ============
Corner      Top registers    Partition regs.  Difference
=========== ================ ================ ============
slow        411.7            427.9            +16.2
fast        243.5            271.5            +28.0
=========== ================ ================ ============

After detailed routing the top read +5.6 ps of setup and -0.3 ps of hold
at the fast corner with extracted parasitics. Its ECO stage stopped in
detailed routing on a broken net, ``scan_in[12]`` (DRT-0206), first with
the ECO script of commit ``0919ad6`` and again with commit ``ea7515a``,
which reroutes nets that lose a port. The top of run 04 is therefore the
detailed-route database (``5_2_detail_route.odb``) taken through the final
stage by hand, without the ECO: its ports have no buffers of their own and
its hold misses by 0.3 ps at the fast corner. The ECO fault is not yet
understood.

On that database the clock report gives the figures below (ps, mean of
the registers, partitions' registers counted with their own insertion
delay).

=========== ================ ================ ============
Corner      Top registers    Partition regs.  Difference
=========== ================ ================ ============
slow        379.8            385.6            +5.8
fast        225.7            248.2            +22.5
=========== ================ ================ ============

The same trial missed setup by 111 ps from the partitions' ``scan_out``
pins to the top's ports in functional mode, against an output budget of
40%. The functional scan budget is now 10% of the period.

4 Top Sign-Off, Flat Timing and Own Checks
==========================================

The top's whole sign-off run (``runs/04_reports/signoff_top.txt``) gave
SIGNOFF FAIL, with equiv, lvs, clocks, sdc, constrained, corners, power,
bench, coverage and mutants passed. Its drc and record checks had not
finished when this record was written. Its misses, each now a row of
``signoff/pending``, are listed below.

============ ==================================================================
Check        Finding
============ ==================================================================
slack        hold -0.3 ps at FF on 2 endpoints into the profile SRAM
electrical   56 pins over 320 ps (worst 0.392 ns), 60 ports without a buffer
routing      one M5 short between ``scan_in[12]`` and ``u_partition0``
structure    two constant ``timing_data`` bits, three unread AHB inputs
crossings    ``hresetn_q`` feeds both the hclk stage and the clk synchronizer
ir           the bump points of ``[power]`` lie on no M9 strap (own error)
gatesim      the partition's assertions fire on random register contents
levels       the partition's run is OPEN
============ ==================================================================

The short lies at (0.060, 146.879) um, where the west pin region begins on
the top edge of ``u_partition0``. The same net stopped the top's ECO, so
the next floorplan starts that region clear of the partition's edge.

Flat timing (``scripts/flat_timing.sh``, report in ``04_flat_timing/``)
read both final netlists with extracted parasitics, each partition copy by
its path, in both modes at both corners. The whole design gives +5.56 ps
of setup and -0.31 ps of hold, on the same top path as sign-off. Each
instance's own paths give +10.15 ps and +6.04 ps, and every partition port
meets: the worst port setup slack is +56.9 ps (``u_partition1``,
``bc_in_data[15]``) and the worst hold slack +32.3 ps (``u_partition3``,
``bc_out_data[19]``). This is the first flat result, from which the port
budgets will be revised once.

The project's own checks on the final databases gave the results below.

=============================== ============================================
Check                           Result
=============================== ============================================
``check_scan.sh``, partition    PASS, 4 chains shift 64 bits each
``check_scan.sh``, top          PASS, 20 chains
``check_vt.tcl``                partition 0.5%, top 0.4% SLVT, PASS
``check_utilization.tcl``       44.86%, FAIL against 54% +/- 2 points
``check_outline.tcl``           365.04 x 304.56 um, 1.199, channel 10.80 um,
                                PASS
``check_latency.sh``            broadcast 4 cycles, refit 11 cycles, PASS
=============================== ============================================

Not done in this run: the rebudget, the top's ECO, and a second whole
sign-off run of the top.
