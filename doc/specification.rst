..
   ===========================================================================
   specification.rst : plan of the chest subsystem
   ===========================================================================

==========================
chest Subsystem Specification
==========================

1 Design
========

``chest`` estimates the uplink channel of transform-precoded PUSCH from its
DMRS symbols for 16 receive streams of a base-station baseband SoC. It is
built in ASAP7 for a core clock of 1228.8 MHz. Four identical hardened
partitions ``chest_partition`` (``u_partition0`` to ``u_partition3``) each
serve four streams, and the top level holds the logic that they share.

For every subband of 64 DMRS resource elements (REs) the top generates the
low-PAPR reference, merges it with the UE's timing ramp and broadcasts it
to the four partitions in lockstep. Each partition removes the reference,
transforms the subband to the delay domain, applies the first-pass window
and adds the tap power into a delay profile. The top combines the four
profiles, refits the residual timing offset and broadcasts a second-pass
window about the new peak. Each partition then windows its raw taps,
transforms them back and rotates the result by the ramp change. Ports,
registers and arithmetic are specified in the interface specification.

2 Main Figures
==============

The main figures of the design are derived in the table below.

======================== ============ =============================================
Quantity                 Value        Derivation
======================== ============ =============================================
Core period              813.8 ps     1 / 1228.8 MHz, ten times 122.88 Msps
AHB period               2034.5 ps    1 / 491.52 MHz
Transform length N       64           section 4
REs per subband          256          4 streams x 64, for each partition
Cycles per subband       640          10 N, or 2.5 cycles per RE
Symbol time              43,840       4384 samples of a 30 kHz symbol, times 10
Subbands per symbol      52 to 54     1638 REs per comb, 26 subbands per comb,
                                      one more for each UE that ends part-way
Symbol processing        34,933 max   54 x 640 = 34,560, plus 373 cycles of fill
Sequence pool            4096 values  four 256x64 tables, four 16-bit values a word
Sequence values needed   3276 max     273 PRBs x 6 REs x 2 combs
======================== ============ =============================================

The fill is measured by the testbench run ``workload``, 53 subbands with
the lanes at full rate, which takes 34,293 cycles, or 53 x 640 plus 373. A
symbol of 54 subbands (two combs of 273 PRB) therefore takes 34,933 cycles
from its first RE to its last estimate. That is about 80% of the symbol
time, which leaves about 20% for front-end gaps.

3 Architecture
==============

3.1 Data Flow
-------------

The subband passes the transform engine of each partition twice. The table
below gives the order of the work for one subband.

===== ============ ==========================================================
Step  Where        Work
===== ============ ==========================================================
1     partition    RE words of lane k fill the free buffer of a ping-pong pair
2     top          the sequencer starts the subband when all four hold it
3     top          the reference, merged with the UE's pass-A ramp, is sent
                   on ``bc_in`` one value a cycle in bit-reversed order
4     partition    input multiplier removes the reference; inverse transform
5     partition    raw taps go to the tap buffer; the output multiplier weights
                   them with the first-pass window from ``bc_out``; the power
                   is added into the UE's delay profile
6     top          the four profiles of stream 3 are added and refit
7     top          the second-pass weights about the peak are sent on ``bc_in``
8     partition    input multiplier weights the raw taps; forward transform
9     top          the ramp-change phasors are sent on ``bc_out``
10    partition    output multiplier rotates the estimates, which leave on ``est_``
11    top          one timing report word leaves on ``timing_``
===== ============ ==========================================================

The pass-A ramp and first-pass center of a UE stay fixed for a whole symbol,
so all its subbands add into one delay frame. At the end of the symbol the
last refit of each UE becomes its ramp, and its peak, moved into the frame
of that ramp, becomes its center.

3.2 Broadcast
-------------

The broadcast bus has two 32-bit fields. ``bc_in`` is aligned with the
engine input and carries the pass-A reference or the pass-B weight.
``bc_out`` is aligned with the engine output and carries the pass-A weight
or the pass-B phasor. The pass-B estimates of one subband leave the engine
while the next subband's pass A enters it, so a single field would have to
carry a phasor and a reference in the same cycle. For the same reason the
top has two rotators: rotator A for references and rotator B for phasors.

Every ``bc_`` signal leaves one register of the top and passes three more
registers on the way to each partition's input register, in equal stages
for all four instances. It arrives at all four in the same cycle, four
cycles after generation, which meets the limit of four cycles.

3.3 Transform Engine
--------------------

The engine is a radix-2 single-path delay-feedback pipeline with decimation
in time. Its input is in bit-reversed order, which the RE buffer and tap
buffer address counters supply, and its output in natural order. Each stage
is a pure delay line of ``D`` words plus a butterfly that is active in the
second half of each block, so transforms can follow each other with any
gap, and each stage keeps the direction of the transform it holds in its own
register. Stages with ``D`` = 1 to 16 keep their delay lines in registers,
and the stage with ``D`` = 32 uses the 32x46 register file.

4 Cycle Budget
==============

4.1 Transform Length
--------------------

A subband occupies the engine input for two passes of 256 cycles each, and
the gap between the passes must hold the engine delay, the profile path and
the refit. The budget below is the plan's, for N = 64.

========================================================= ===========
Segment                                                    Cycles
========================================================= ===========
Pass A engine input                                        256
Engine delay lines (N - 1)                                 63
Engine and multiplier arithmetic pipeline                  at most 30
Window, power and profile path to the ``prof_`` register   at most 6
Refit, last profile word to the pass-B frame at all four   at most 24
``bc_in`` port to engine input in pass B                   at most 4
Pass B engine input                                        256
Total                                                      at most 639
========================================================= ===========

N = 32 would leave a gap of 64 cycles against about 90 that it needs. N =
128 would need 512-word RE and tap buffers and a 64-word delay line, which
are not in the memory list. N is therefore 64. The values that the RTL
reached are in the README.

4.2 Refit Loop
--------------

Only the second-pass weights are needed at the engine input, and they
depend only on the integer peak. The peak and its two neighbours are
tracked in registers while the profile words stream in, so the weights can
be read as soon as the last word has been added. The fraction of a tap is
computed by a four-step divider in parallel, because the phasors are needed
only one engine latency later.

5 Memories
==========

The 26 memories are the kit's fake SRAMs, each behind a wrapper module. The
table below lists them.

=================== ==================== ============= ===== ==========================
Memory              Macro                Size (um)     Count Use
=================== ==================== ============= ===== ==========================
RE buffer           fakeram7_256x32      8.36 x 42.0   8     ingress write, pass-A read
Tap buffer          fakeram7_256x32      8.36 x 42.0   4     pass-A write, pass-B read
Delay profile       fakeregfile_64x64    8.36 x 28.0   4     read-modify-write, masked
Transform buffer    fakeregfile_32x46    6.08 x 16.8   4     last-stage delay line
Sequence tables     fakeram_256x64       16.72 x 42.0  4     firmware write, generator read
Combined profiles   fakeram7_256x32      8.36 x 42.0   1     refit write, firmware read
Window shapes       fakeram7_64x28       14.63 x 6.0   1     firmware write, weight read
=================== ==================== ============= ===== ==========================

The macros have typical views only, so their paths carry a 10% derate. Each
read port is followed directly by a register. The kit ships no usable
simulation model for the 64x28 RAM and the register files, so the project
has its own in ``rtl/sim``.

6 Clocks, Resets and Test
=========================

6.1 Clocks
----------

``clk`` (813.8 ps) clocks the core, the lanes and the partitions. ``hclk``
(2034.5 ps) clocks only the AHB slave and its side of the crossing. The two
are asynchronous. Each AHB access crosses by a four-phase handshake whose
request and acknowledge pass two-flop synchronizers, while address and data
wait in hold registers. Every crossing path is bounded by a maximum delay of
one core period.

6.2 Resets
----------

Every reset copy that a logic block or a port gate uses has passed two plain
flip-flops of the receiving clock, for assertion and release alike. A reset
that asserts asynchronously at a flip-flop of a running clock could be seen
by one register and not by its neighbour in the same cycle, which could
give an AHB response of the wrong length or a lane handshake on a falling
edge of ``re_ready``. The cost is two cycles of reset assertion latency.

``hresetn`` is released by the bus fabric synchronously to ``hclk``, so the
slave uses it directly and serves a transfer in the first cycle after it.
The core reset reaches the partitions through equal register stages, so all
four leave reset in the same cycle. Clock gates open while their domain's
reset is asserted, so every control register behind them is reset. Only
control registers have a synchronous reset. Data registers have none,
because every data word is qualified by a valid or tag register that is
reset, and this saves a gate at each data flip-flop.

6.3 Test
--------

Scan is full. Plain flip-flops are swapped for the kit's scan flip-flops on
the placed database and the chains are stitched by placement, with separate
chains for ``clk`` and ``hclk``. Only the synchronizers stay out of the
chains. Clock gates are transparent in shift. The scan-shift mode ``shift``
runs both clocks at 100 MHz.

7 Floorplan
===========

7.1 Partition
-------------

The partition is square. Its side is derived from the synthesized cell
area ``A`` grown by the factor that the first routed partition measured,
plus the macro area of 1,390 um2, at 54% utilization:

    P = sqrt((1.064 A + 1390 um2) / 0.54)

The growth factor is the routed standard-cell area with taps (8,287.8 um2)
over the synthesized cell area (7,786.9 um2) of run 04. Scan replacement,
the clock tree, hold buffers and repair are in it. An earlier estimate of
1.3 left that run at 44.86%. The routed utilization, taps counted and
fill and decap cells left out, must lie within 2 points of 54%.

The flow computes P from the netlist and prints the derivation. The macros
stand along the west edge and the north and south ends with their pins
facing the logic, because the partition has no horizontal routing layer
above M4 and nothing can cross a macro from east to west. The ports sit in
the third of the east edge nearest the north.

7.2 Subsystem
-------------

The partitions stand in a 2 x 2 grid flush with the die edges, with a plain
channel ``c`` of 10 um between the rows and a vertical strip of top logic
between the west and east pairs. For an outline ratio of 1.2 the strip is
``0.4 P + 1.2 c`` wide, so the die is ``2.4 P + 12`` um wide and
``2 P + 10`` um high. The placement and orientation of the instances follow.

============== ==== =========== ===========
Instance       Lane Position    Orientation
============== ==== =========== ===========
u_partition0   0    south-west  R0
u_partition1   1    north-west  MX
u_partition2   2    north-east  R180
u_partition3   3    south-east  MY
============== ==== =========== ===========

Every instance's ports then face the strip and lie within about 40 um of
the die's horizontal center line. The strip holds the lane registers and
two sequence tables in its south zone, the port registers of each
partition, the sequencer, the broadcast root, the combiner, the refit unit,
the combined profile and window shape memories and the AHB slave in its
center zone, and the other two sequence tables with the reference generator
in its north zone. The far lanes 1 and 2 run through the strip and never
through a plain channel.

7.3 Routing Layers and Power
----------------------------

Signals use M1 to M5 in the partitions and M1 to M7 at the top. The
partitions' supply pins are their M5 straps, and the top joins them from
its M8 and M9 grid by via stacks. The straps stand on a 5.4 um pitch, and
on a 1.08 um pitch over the macro columns and 5.4 um beyond each side, so
that every M4 supply bar of a macro is fed at least every 1.08 um along its
length and the rails beside a macro's halo meet a strap within about 1 um.
The top's M8 straps are 0.6 um wide on a 2.0 um pitch, so that each via
stack from M5 stays within the 640 nm limit on the vertical width of M6,
and its M9 straps are 1.6 um wide on a 5.4 um pitch. The static IR-drop limit of 2.5% per rail
is shared as 0.5% inside a partition and 2.0% at the top, since the two
drops add. With 75 to 240 mW of logic and about 38 mW of SRAM power on about
0.05 mm2 the density is 2 to 5 W/mm2, so the top grid is fed at bump sites
on a 40 um pitch for each rail, each bump given as source points on the M9
straps under its pad.

8 Sizes
=======

8.1 Cell Counts
---------------

The plan estimated 27,000 cells for each partition and 15,000 for the
top's own logic, 123,000 in all. The first synthesis gave about 2.6 times
both figures. The estimates are corrected as follows, with N kept at 64.

================ ======== ============ ===========================================
Level            Estimate Synthesized  Main parts       
================ ======== ============ ===========================================
chest_partition  27,000   65,205       six complex multipliers of 23 x 16 bits (four
                                       twiddle, input, output) at 5,700 to 7,800
                                       cells each, the power multiplier, butterflies
                                       and delay-line registers
chest            15,000   41,112       reference generator (Barrett reductions,
                                       phase and table products) at about 24,800,
                                       refit, sequencer, rotator B, lanes, control
Total            123,000  301,932      four partitions and the top
================ ======== ============ ===========================================

The multipliers are Booth-recoded and pipelined over two cycles to meet
813.8 ps at the slow corner without retiming, which costs about twice the
cells of a single-cycle array. Data registers that are qualified by a reset
valid or tag carry no reset, which saved about 5,500 cells at each level.
The counts are those of the ORFS synthesis with LVT and RVT cells. The
sign-off size check allows 1.5 times the planned size of the locked limits,
which is 81,000 cells for the partition and 45,000 for the top.

8.2 Outline From the Counts
---------------------------

The synthesized cell area of the partition is 7,766 um2 in the netlist of
run 05, so its side is ``sqrt((1.064 x 7766 + 1390) / 0.54) = 133.7 um``,
rounded up to 133.92 um on the 2.16 um grid (17,935 um2, within the
specification's 18,300 um2). The die is then 334.80 um by 278.64 um
(2.4 P + 12 and 2 P + c, with c rounded to 10.80 um), 93,289 um2 against
the specification's 94,800 um2, a ratio of 1.202, and the strip is 66.96 um
wide. The placed top of run 05 holds its 5,663 um2 of cells with taps in
the strip and channels at 31% of the free area.
