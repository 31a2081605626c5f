..
   ===========================================================================
   integration.rst : notes for integrating chest into the SoC
   ===========================================================================

=========================
chest Integration Notes
=========================

1 Outline and Pins
==================

``chest`` is a hard macro of 334.80 x 278.64 um with its long side south, built
from four copies of the hardened partition ``chest_partition``
(133.92 um square) and a strip of top logic between them. Every pin is on
M4 (west edge) or M5 (south edge), and the routing inside uses
M1 to M7. The SoC may route over the subsystem on M8 and above only where
the subsystem's own M8 and M9 grid leaves tracks free.

The pins stand on two edges.

========= ================================================================== =====
Edge      Ports                                                               Pins
========= ================================================================== =====
south     ``clk``, ``rst_n``, the four RE and estimate lanes, timing report    303
west      ``hclk``, ``hresetn``, AHB-Lite slave, scan ports, ``scan_en``,      134
          ``scan_mode``
========= ================================================================== =====

The south pins lie under the strip of top logic in lane order from west to
east: lane 0, lane 1, then ``clk``, ``rst_n`` and the timing report, then
lane 2 and lane 3. Within a lane, ``re_valid``, ``re_ready`` and
``est_valid`` come first and the bits of ``re_data`` and ``est_data``
alternate after them. The front end and the equalizer should place their
lane ends in the same order, so that no lane crosses another. The west pins
lie at the mouth of the channel between the two west partitions, at least
0.48 um from either partition.

2 Clocks
========

``clk`` and ``hclk`` must come from sources that the SoC treats as
asynchronous. Each enters at its pin and is balanced inside the subsystem,
so the SoC sees one clock pin with the insertion delay below, measured from
the pin to the registers on the final layout (run 08). The SoC's tree
should arrive at the pin early by this delay where it must align the
subsystem's registers with its own.

========= ======= ============= ============= ============= ================
Clock     Corner  Minimum (ps)  Mean (ps)     Maximum (ps)  Sinks
========= ======= ============= ============= ============= ================
clk       slow    295.3         315.1         341.8         5,864 top registers
clk       slow    279.9         336.5         383.8         partitions' registers
clk       fast    186.1         199.8         224.0         5,864 top registers
clk       fast    188.7         222.3         258.3         partitions' registers
hclk      slow    76.6          78.7          80.6          94 registers
hclk      fast    43.6          45.9          47.8          94 registers
========= ======= ============= ============= ============= ================

The partitions' registers are counted with the insertion delay that their
own views give (210.1 ps mean at SS and 134.2 ps at FF from the partition's
clock pin), and the top's tree is balanced to it. The flow times the top at
the slow and fast corners only, so no typical figure is given. In run 08
the top's registers arrive 21.4 ps (SS) and 22.5 ps (FF) before the
partitions' registers on the mean. The top's port registers lie within
19.6 ps (SS) and 11.6 ps (FF) of the mean of the top's ``clk`` registers,
and within 2.1 ps and 2.3 ps of the ``hclk`` mean.

3 Port Timing
=============

Every data port meets a register inside the subsystem through one buffer,
so the neighbours own the rest of each cycle. The budgets below count from
the mean clock arrival at the subsystem's registers. They are the
constraints of ``chest_func.sdc`` and ``chest_shift.sdc``, which are
delivered with every value resolved.

==================================== ===== ==== ============ =========
Ports                                Clock Dir  Max delay    Min delay
==================================== ===== ==== ============ =========
``re_valid``, ``re_data``            clk   in   45% (366 ps) 0
``re_ready``                         clk   out  45% (366 ps) 0
``est_valid``, ``est_data``          clk   out  50% (407 ps) 0
``timing_valid``, ``timing_data``    clk   out  40% (326 ps) 0
``hresetn``, AHB inputs              hclk  in   40% (814 ps) 0
AHB outputs                          hclk  out  40% (814 ps) 0
``scan_in``, ``scan_out`` 0 to 18    clk   both 10% (81 ps)  0
``scan_in[19]``, ``scan_out[19]``    hclk  both 10% (203 ps) 0
every port in mode shift             both  both 40% of 10 ns 0
==================================== ===== ==== ============ =========

Each input is modelled as driven by a BUFx4 cell and each output as
loading 5 fF. ``rst_n`` is asserted asynchronously and is bounded to one
core period with no hold check. In functional mode ``scan_en`` and
``scan_mode`` must be held at 0.

4 Resets
========

``rst_n`` may be asserted and released at any time, and must stay low for
at least three ``hclk`` periods (6.1 ns) while both clocks run. A shorter
pulse can reach the ``clk`` and ``hclk`` copies of the reset at different
times. An AHB write in flight, ``CTRL.START`` among them, can then be
performed although it ended with ERROR, end with OKAY although the core
reset while it waited, or end with ERROR although the core never reset. Two
flip-flops in ``clk`` and two in ``hclk`` synchronize both edges of
``rst_n``. The core reset register after them releases at the third
``clk`` edge after the pin rises, and the four partitions leave reset in
the same cycle. ``hresetn`` must be released synchronously
to ``hclk``, as the bus fabric does for AHB-Lite. The AHB slave uses it
directly, and one ``hclk`` register and two ``clk`` flip-flops carry it to
the core side of the crossing. Either reset can be asserted alone, with the
behaviour given in the interface specification, section 8.3. A data output
carries an unknown value until its valid is first asserted after reset.

5 Scan
======

The subsystem has 20 scan chains, shifted at 100 MHz with
``scan_en`` and ``scan_mode`` at 1. The chains are listed below, with their
lengths on the final layout (run 08).

========== ======= ======================================== ============
Chains     Clock   Registers                                Length
========== ======= ======================================== ============
0 to 15    clk     four in each partition                   1,115 each
16         clk     top                                      1,952
17, 18     clk     top                                      1,953 each
19         hclk    top, AHB side                            90
========== ======= ======================================== ============

The ten plain flip-flops of the top are the stages of the reset and
crossing synchronizers, which stay off the chains.

Each chain starts and ends at a top-level pin. Scan flip-flops have only an
inverting output, so a chain inverts at every stage that is not followed by
an inversion in the netlist; the shift simulation of every chain on the
final netlists gives the expected pattern at each output. No chain ends on
a synchronizer stage.

6 Power
=======

VDD and VSS are on the subsystem's M8 and M9 grid: M9 straps of 1.6 um on
a 5.4 um pitch for each rail, vertical, and M8 straps of 0.6 um on a 2.0 um
pitch, horizontal. Via stacks of eight cut rows join M8 to every M5 strap of
the strip and of each partition. The SoC feeds the grid from bumps
on a 40 um pitch for each rail, the two rails offset by half a pitch in
both directions, each bump over a 16 um pad that meets the M9 straps of its
net beneath it. The bump points used for the sign-off analysis are listed
under ``[power]`` in the top's sign-off configuration and are generated from
the built grid by ``scripts/bump_points.tcl``.

The static IR-drop limit of 2.5% per rail is shared as 0.5% inside each
partition and 2.0% at the top. The figures below are from the workload
power at the typical corner (run 08). They rest on the SRAMs' estimated
power and typical-only views, so they are estimates. At the top, the
analysis draws each partition's current at the middle of each of its M5
supply pins, which overstates the drop at the partition's own terminal
against a current spread along the straps.

================ ========== ============= ============
Level            Limit      VDD drop      VSS drop
================ ========== ============= ============
chest_partition  0.5%       0.45%         0.46%
chest            2.0%       1.38%         1.83%
================ ========== ============= ============

Together the two levels use at most 2.29% of the 2.5% per rail.

The SoC grid above the bumps is not part of this budget.

The partition draws 55.7 mW on the workload run of the testbench at the
typical corner, read by ``scripts/power_breakdown.sh`` from the final
database of run 08 with the activity of the synthesized netlist
(``scripts/power_activity.sh``, 95.1% of the pins annotated). The figure
is an estimate, because each SRAM's power is its typical Liberty power plus
the estimate of the specification, which adds 6.5 mW. Sign-off read
53.7 mW on the same layout with the final netlist's activity. The groups
are given in the following table.

============== ============= ============== ============= ============ ============
Group          Internal (mW) Switching (mW) Leakage (mW)  Added (mW)   Total (mW)
============== ============= ============== ============= ============ ============
Clock network  1.756         2.225          0.001         0.000        3.982
Registers      7.739         0.617          0.012         0.000        8.368
Combinational  4.925         8.086          0.032         0.000        13.043
Macros         23.133        0.000          0.644         6.500        30.277
Total                                                                  55.670
============== ============= ============== ============= ============ ============

The units are summarized in the following table, whose shares add to the
total within rounding.

========================================= ========== =======
Unit                                      Power (mW) Share
========================================= ========== =======
RE buffer (two 256x32 SRAMs)              10.130     18.2%
Delay lines (stage 5 in a register file)  10.981     19.7%
Profile memory (64x64 register file)      7.747      13.9%
Twiddle multipliers, stages 2 to 5        7.754      13.9%
Tap buffer (one 256x32 SRAM)              4.957      8.9%
Input, output and power multipliers       4.244      7.6%
Clock tree                                3.980      7.1%
Butterflies and twiddle generators        2.601      4.7%
Repair buffers and clones                 2.126      3.8%
Paths, accumulator, gates and ports       1.149      2.1%
Total                                     55.670     100.0%
========================================= ========== =======

The whole subsystem draws 280.2 mW on the same workload run, read in the
same way from the top's final database of run 08 with the activity of the
top's synthesized netlist (89.6% of the pins annotated). Each partition
copy counts with the partition's total above, because its timing view
states no power. Sign-off read 263.3 mW on the same layout with the final
netlist's activity. The figure
is an estimate for the same reasons as the partition's. The groups of the
whole subsystem are given in the following table, with the partitions
among the macros.

============== ============= ============== ============= ============ ============
Group          Internal (mW) Switching (mW) Leakage (mW)  Added (mW)   Total (mW)
============== ============= ============== ============= ============ ============
Clock network  1.828         2.847          0.001         0.000        4.677
Registers      8.863         0.309          0.016         0.000        9.188
Combinational  0.941         10.080         0.014         0.000        11.034
Macros         19.829        0.000          0.773         234.680      255.282
Total                                                                  280.181
============== ============= ============== ============= ============ ============

The macros' total adds 234.680 mW that Liberty does not state, which is
the four partitions and the specification's estimate for the top's SRAMs.
The units of the top are summarized in the following table.

========================================= ========== =======
Unit                                      Power (mW) Share
========================================= ========== =======
Partitions (four copies of 55.670 mW)     222.680    79.5%
Sequence tables (four 256x64 SRAMs)       23.912     8.5%
Repair buffers and clones                 9.109      3.3%
Combined profiles (one 256x32 SRAM)       4.935      1.8%
Reference multipliers                     4.681      1.7%
Clock tree                                4.629      1.7%
Window shapes (one 64x28 SRAM)            4.004      1.4%
Reference generator and table product     2.139      0.8%
Broadcast, refit, sequencer and weights   1.736      0.6%
Lanes 0 to 3                              1.593      0.6%
AHB side, configuration and resets        0.411      0.1%
Phasor and rotator B                      0.351      0.1%
Total                                     280.181    100.0%
========================================= ========== =======

Outside the partitions, the top's own logic draws 57.5 mW, of which the
six SRAMs take 32.9 mW. The repair buffers' 9.1 mW is almost all
switching power. Which nets carry it was not analysed.

7 Firmware
==========

A symbol is run as follows.

1. Write the window shapes (``SHAPE``) and, for table UEs, their entries in
   the sequence pool, each lower half before its upper half.
2. Write each UE's ``UE_CFG``, ``UE_ZC`` and ``UE_MU`` (``floor(2^32 / N)``)
   or ``UE_BASE``, and the first symbol's ``UE_RAMP`` and ``UE_CENTER``.
3. Write 1 to ``CTRL.START`` and deliver the subbands on the lanes.
4. Poll ``STATUS.BUSY``. The ramps and centers are updated by the hardware
   at the end of each symbol and can be read back.

Writes to ``CTRL`` and the UE registers end with ERROR while a symbol runs.
UEs below six PRBs use table sequences (interface specification, section
6.2).

7.1 Revision 2
--------------

Revision 2 lets firmware restart one lane's front end alone after an
overflow. The SoC sees a change in the register map only, listed below,
and firmware tells the revisions apart by ``ID``.

======== ===== ============ ======================================
Register Bits  Revision 1   Revision 2
======== ===== ============ ======================================
ID       31:0  0x43480001   0x43480002
STATUS   5:2   0            OVERFLOW_LANE, bit ``2+k`` for lane ``k``
======== ===== ============ ======================================

After ``STATUS.OVERFLOW`` is seen, the set ``OVERFLOW_LANE`` bits name the
lanes whose front end must be restarted. The bits are cleared only by
``rst_n``. An AHB reset leaves them, so firmware can read them after
restarting the bus. A read can return a lane bit at 1 while ``OVERFLOW``
is still 0 for two ``clk`` cycles (interface specification, section 7.6).

Everything else that the SoC integrates is the same in both revisions:
the outline, every pin and its place, the LEF abstract, the port budgets,
the clocks and their arrival at the pins, the scan chains and the
partition with its views. Revision 2 is specified and its RTL is checked,
but it has no layout. Its gate patch was written for the top layout of
commit ``70d19ca``, which the current top replaces.

8 Views
=======

``make views`` gathers the delivered views in ``build/views`` and reads each
back with ``scripts/check_views.sh``. They are listed below.

==================================== ============================================================
View                                 Contents
==================================== ============================================================
``chest.gds``                        the subsystem, partitions and SRAM stubs merged
``chest.lef``                        subsystem abstract, signal pins on M4 and M5, supply pins
                                     on the M8 and M9 straps
``chest_slow.lib``                   subsystem timing models, one corner a session, without
``chest_typical.lib``                the driving cell, on the partition's final views
``chest_fast.lib``
``chest_partition.lef``              partition abstract, pins and supply pins inside the outline
``chest_partition_slow.lib``         partition timing views, one corner a session, without
``chest_partition_typical.lib``      the driving cell
``chest_partition_fast.lib``
``chest.v``, ``chest_partition.v``   netlists of both levels
``chest.def``                        layouts of both levels, against whose die each abstract's
``chest_partition.def``              size is checked
``chest.spef``                       parasitics of both levels; the kit's extraction rules hold
``chest_partition.spef``             one RC corner, which every timing corner uses
``chest_func.sdc``                   constraints of both levels and modes, written with every
``chest_shift.sdc``                  value resolved
``chest_partition_func.sdc``
``chest_partition_shift.sdc``
``constraints/``                     the constraint set as written, with partition budget
                                     versions 1 (``_v1``) and 2
==================================== ============================================================

8.1 Subsystem Abstract
----------------------

``chest.lef`` is written by ``flow/views_top.tcl`` from the top's final
database. Its size is the outline of section 1, and its signal pins are the
pins of section 1 on M4 and M5. Every layer from M1 to M7 is obstructed over
the whole outline. M8 and M9 carry no obstruction. The VDD and VSS pins are
the M8 and M9 straps of the grid in section 6, so the SoC's router sees the
grid as the only metal on those layers and can use every track between the
straps. The bumps join the M9 straps of their net.

In the layout the M9 straps end 9 nm outside the south and north edges. The
abstract clips them to the outline, so an SoC shape on M9 beside those edges
must keep its spacing from the overhang.

8.2 Subsystem Timing Model
--------------------------

Each of ``chest_slow.lib``, ``chest_typical.lib`` and ``chest_fast.lib`` is
written by ``flow/views_top.tcl`` in an OpenROAD session of its own, from
the top's final database and SPEF with the partition's final view of the
same corner. With several corners in one session, every view would get the
slow corner's clock-to-output delays. The constraints are those of
``chest_func.sdc`` without its ``set_driving_cell``, because
``write_timing_model`` would add the driving cell's delay to every arc, and
the SoC gives the real driver.

Every arc of the model is relative to the ``clk`` or ``hclk`` pin, with each
port on the clock that section 3 gives it. The clock pins carry the
insertion delay to the registers as the model's clock tree path. The models
are of functional mode, with ``scan_en`` and ``scan_mode`` at 0. Scan shift
has no model.

The top's SRAM macros (``fakeram_256x64``, ``fakeram7_256x32``,
``fakeram7_64x28``) have typical-only timing views, which serve every
corner, so every figure of these models is an estimate. The header of each
file says so.

8.3 Read-back
-------------

Every view is read in a tool session of its own. A session that fails,
warns, runs out of time or gives output that cannot be read fails the
check, as does a missing tool or file. The subsystem's views are read as
listed below.

==================== =========================================================
View                 Read-back
==================== =========================================================
``chest.lef``        OpenROAD, with the technology LEF: class BLOCK, size equal
                     to the die of ``chest.def``, pins equal to the ports of
                     ``chest.v``, signal pins on M4 and M5 and every shape
                     inside the outline, VDD and VSS on M8 and M9 only,
                     obstructions on M1 to M7 and none on M8 or M9
``chest_*.lib``      OpenSTA: pins equal to the ports of ``chest.v``, setup,
                     hold and clock-to-output arcs at both ``clk`` and
                     ``hclk``, and on a netlist with one instance of
                     ``chest``, paths launched and captured by each clock at
                     the instance
==================== =========================================================

Figures that rest on the SRAMs' typical-only timing views (paths into and
out of the SRAM macros, and the subsystem's timing models) are estimates.

Every view of run 08, the subsystem's abstract and timing models among
them, was written from the final databases by ``make views`` and passed
the read-back. The subsystem's abstract is 334.80 x 278.64 um with 437
signal pins, and each of its three timing models has 437 pins, with 152
setup, 151 hold and 186 clock-to-output arcs at ``clk`` and 56, 55 and 35
at ``hclk``.

9 Open Items
============

Release 1.1 is run 08's design, and both levels gave SIGNOFF PASS in one
``make signoff`` from a clean checkout. Every figure in these notes comes
from that run unless a section names another. The current design differs
from release 1.1 in the top's sequencer alone, which makes ``STATUS.BUSY``
fall and ``STATUS.SYMBOLS`` count up in the same cycle (interface
specification, section 5.2). Its top was laid out again from that RTL in
run 10, with the clock-tree stage that takes macros in name order, and
both levels gave SIGNOFF PASS. The top's figures here are still run 08's,
and run 10's main figures are in its run record. Revision 2 (section 7.1) has
no layout, and no file of it is delivered. Release 1.0 remains run 06's
design and is not signed off.

The timing, power and IR figures that involve the SRAM macros rest on
their typical-only views and estimated power, so they are estimates. The
partition's ``stat_ready`` output and ``STATUS.OVERFLOW`` with its lane
bits are checked only by probes inside the subsystem, since no traffic
at the pins shows them. The partition's probe runs as an extra bench,
which does not count at a release, and the lane bits' probe runs by hand.
