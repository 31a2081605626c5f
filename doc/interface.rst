..
   ===========================================================================
   interface.rst : ports, registers and arithmetic of chest
   ===========================================================================

==============================
chest Interface Specification
==============================

1 Overview
==========

The subsystem ``chest`` estimates the uplink channel of transform-precoded
PUSCH for 16 receive streams. Resource elements (REs) of the DMRS symbol
arrive on four south lanes, one for each partition, and estimates leave on
four south lanes in the same order. Firmware configures up to four UEs over
an AHB-Lite slave on the west edge and starts each symbol. One timing report
word leaves for every processed subband.

Everything in this document is visible at the ports of ``chest`` or of
``chest_partition`` and is meant to be verified from. Values that are fixed
by the RTL package ``chest_pkg`` are named there with the same identifier.

2 Clocks and Resets
===================

2.1 Clocks
----------

The following clocks are used.

======== =========== ========= ==========================================
Clock    Frequency   Period    Use
======== =========== ========= ==========================================
clk      1228.8 MHz  813.8 ps  core, lanes, partitions, configuration
hclk     491.52 MHz  2034.5 ps AHB-Lite slave and its side of the crossing
======== =========== ========= ==========================================

The two clocks are asynchronous. In scan shift (mode ``shift``) both run at
100 MHz.

2.2 Resets
----------

Both resets are active low.

======== ======= ================================================================
Reset    Clock   Behaviour
======== ======= ================================================================
rst_n    clk     Asserted and released asynchronously at the pin, and held low
                 for at least three ``hclk`` periods (6.1 ns) while both
                 clocks run. Two plain flip-flops in ``clk`` and two in
                 ``hclk`` synchronize both edges; logic and port gates use
                 only their outputs.
hresetn  hclk    Released synchronously to ``hclk`` by the bus fabric. The AHB
                 slave uses it directly as a synchronous reset. One ``hclk``
                 register and then two plain flip-flops in ``clk`` carry it to
                 the core side of the crossing.
======== ======= ================================================================

The core reset reaches the four partitions through equal register stages,
so all four leave reset in the same cycle. Every control register has a
synchronous reset. These are the valid, start and tag bits, counters, state
machines, flags, configuration registers and every register that forms an
address or decides a control output. Data registers have no reset, because
each of their words is qualified by a valid or tag register that is reset.
They are the multiplier pipelines, the transform delay lines and the data
words of the lanes, the ports and the broadcast. The synchronizers and the
AHB hold registers have no reset either. A data output therefore carries an
unknown value until its valid is first asserted.

3 Top-Level Ports
=================

Lane ``k`` of a 128-bit bus occupies bits ``32k+31`` to ``32k``. Within a
word, I is in the upper and Q in the lower 16 bits, each two's complement.
The ports are listed below.

================= ===== ====== ====== ====================================
Port              Width Dir    Edge   Description
================= ===== ====== ====== ====================================
clk               1     in     south  core clock
rst_n             1     in     south  core reset, active low
re_valid          4     in     south  RE word valid, one bit a lane
re_ready          4     out    south  lane can accept, one bit a lane
re_data           128   in     south  RE words, four lanes
est_valid         4     out    south  estimate word valid, one bit a lane
est_data          128   out    south  estimate words, four lanes
timing_valid      1     out    south  timing report word valid
timing_data       32    out    south  timing report word
hclk              1     in     west   AHB clock
hresetn           1     in     west   AHB reset, active low
ahb_hsel          1     in     west   slave select
ahb_haddr         16    in     west   byte address
ahb_htrans        2     in     west   transfer type
ahb_hwrite        1     in     west   write
ahb_hsize         3     in     west   transfer size
ahb_hwdata        32    in     west   write data
ahb_hready        1     in     west   bus ready
ahb_hreadyout     1     out    west   slave ready
ahb_hrdata        32    out    west   read data
ahb_hresp         1     out    west   error response
scan_en           1     in     west   scan shift enable
scan_mode         1     in     west   scan test mode
scan_in           20    in     west   scan chain inputs
scan_out          20    out    west   scan chain outputs
================= ===== ====== ====== ====================================

Every output is driven by a register (``ahb_hrdata`` through a read mux of
registers only). Every input is captured by a register, except ``clk``,
``hclk``, ``rst_n``, ``scan_en`` and ``scan_mode``.

4 South Lanes
=============

4.1 RE Ingress
--------------

A word is transferred on lane ``k`` at a rising edge of ``clk`` at which
both ``re_valid[k]`` and ``re_ready[k]`` are 1. ``re_ready`` is a register
output and never depends on ``re_valid`` in the same cycle. A lane carries
the subbands of a symbol in the order of section 5.2. Each subband is 256
words: stream 0 subcarriers 0 to 63, then streams 1, 2 and 3. Partition
``k`` serves lane ``k``, and each lane is fed for the receive streams
``4k`` to ``4k+3``.

Between the pins and the partition each lane passes ``LANE_STAGES`` = 3
register stages of the top in each direction. The stages never stall. The
partition lowers ``re_ready`` as soon as the free words of its two RE
buffers fall to ``RE_ROUND_TRIP`` = 10, which covers the longest round
trip from the partition's decision to the last word that can still arrive.
Every accepted word is therefore stored. ``re_ready`` is 0 while the core is
in reset. ``re_ready`` rises on all four lanes in the same cycle, at the
tenth rising ``clk`` edge after ``rst_n`` rises, or at the eleventh when the
synchronizer takes one more cycle, so the first word can be taken at the
eleventh or twelfth edge.

4.2 Estimate Egress
-------------------

``est_valid[k]`` marks an estimate word on lane ``k``. There is no back
pressure. Every subband gives 256 words on each lane in consecutive cycles,
stream 0 subcarriers 0 to 63 first, then streams 1 to 3. The four lanes
carry the words of one subband in the same cycles. ``est_valid`` is 0 while
the core is in reset.

While ``est_valid[k]`` is 0, lane ``k`` of ``est_data`` holds the last
estimate word of that lane. After a core reset the lane carries an unknown
value until its first estimate.

4.3 Timing Report
-----------------

``timing_valid`` is 1 for one cycle after the refit of each subband. The
word is laid out as follows.

====== ============ ===================================================
Bits   Field        Meaning
====== ============ ===================================================
31:30  UE           UE of the subband
29:24  SUBBAND      subband index within the UE's allocation
23:18  PEAK         peak tap k* of the combined profile
17:16  (zero)
15:0   RAMP         new timing ramp in 1/16 tap, two's complement
====== ============ ===================================================

5 Framing
=========

5.1 UEs and Subbands
--------------------

A UE is configured with ``PRB`` physical resource blocks (1 to 273) on one
comb. Its allocation holds ``M = 6 PRB`` DMRS REs, numbered ``n = 0`` to
``M-1`` in increasing subcarrier order. The UE has ``S = ceil(M/64)``
subbands, and subband ``s`` holds the REs ``n = 64s + m``, ``m = 0`` to 63.
In the last subband the positions with ``n >= M`` carry zero words, which
the front end inserts, and the reference for them is zero. Estimates are
given for all 64 positions, and those with ``n >= M`` carry no meaning.

5.2 Symbol
----------

A write of 1 to ``CTRL.START`` starts a symbol. The enabled UEs are
processed in the order UE 0 to UE 3, and the subbands of each UE in
increasing order. A subband starts when all four partitions hold it in full,
and no sooner than ``SUBBAND_CYCLES`` = 640 cycles after the start of the
previous one. When the last subband of the last enabled UE has been refit,
each enabled UE's ramp and center are updated (section 6.9), one UE a cycle
from UE 0. Then the symbol ends: ``STATUS.BUSY`` falls and
``STATUS.SYMBOLS`` counts up in the same cycle. A read that returns BUSY at
0 therefore returns the new count and sees the updated registers. A symbol
with no enabled UE ends at once.

6 Arithmetic
============

The bit-exact reference model follows this section. ``>>`` is an
arithmetic shift right (rounding toward minus infinity) applied to the full
precision result, ``sat16`` limits to the range -32768 to 32767, and
``mod`` gives a result from 0 to the modulus minus 1.

6.1 Sine Table
--------------

``T[k] = round(16384 sin(pi k / 512))`` for ``k = 0`` to 256, with halves
rounded away from zero. For a 10-bit angle ``a`` (in units of 1/1024 turn),
with ``q = a >> 8`` and ``k = a mod 256``, ``COS(a)`` and ``SIN(a)`` are
given below. Both are 16-bit signed values, and 16384 stands for 1.0.

=== ============ ============
q   COS(a)       SIN(a)
=== ============ ============
0   T[256-k]     T[k]
1   -T[k]        T[256-k]
2   -T[256-k]    -T[k]
3   T[k]         -T[256-k]
=== ============ ============

The rotator's output ``ROT(a)`` is the complex value ``COS(a) + j SIN(a)``.

6.2 Reference
-------------

The reference for RE ``n`` of UE ``u`` in pass A merges the base sequence
with the UE's pass-A ramp ``RAMP_u`` (16-bit, in 1/16 tap). With
``r = (n RAMP_u) mod 1024``:

* ``n >= M``: the reference is 0.
* Zadoff-Chu (``UE_CFG.TABLE`` = 0), with ``N`` = ``UE_ZC.N``, ``q`` =
  ``UE_ZC.Q`` and ``mu`` = ``UE_MU`` (firmware writes ``floor(2^32 / N)``):
  ``m = n - N`` if ``n >= N``, else ``n``; ``a = m (m+1) / 2``;
  ``r1 = a mod N``; ``r2 = (q r1) mod N``; ``z = (r2 mu) >> 16``;
  ``g = (-z - 64 r) mod 65536``; the reference is ``ROT(((g + 32) >> 6) mod 1024)``.
* Table (``UE_CFG.TABLE`` = 1): with ``v = UE_BASE + n`` (mod 4096), the
  16-bit entry ``v`` of the sequence pool (section 7.5) gives the 8-bit
  signed values ``tI`` (bits 15:8) and ``tQ`` (bits 7:0). With
  ``c + j s = ROT((-r) mod 1024)``, the reference is
  ``((tI c - tQ s) >> 7) + j ((tI s + tQ c) >> 7)``.

6.3 Pass A: Input Multiplier and Inverse Transform
--------------------------------------------------

For each stream and RE with value ``x = a + j b`` and reference
``c + j d``, the engine input is ``((a c + b d) >> 15) + j ((b c - a d) >> 15)``.
The inverse transform is the unnormalized 64-point DFT with positive
exponent, ``X[t] = sum over m of x[m] W^(-m t)``, ``W = exp(-j 2 pi / 64)``,
computed by the radix-2 decimation-in-time pipeline of section 6.5. The raw
tap is ``sat16(X[t] >> 6)`` for I and Q, and is kept in the tap buffer.

6.4 Pass A: Window, Power and Profile
-------------------------------------

``SHAPE[d]`` is word ``d`` of the window shape memory; bits 13:0 are the
first-pass weight ``wA`` and bits 27:14 the second-pass weight ``wB``, both
unsigned with 16384 standing for 1.0. For tap ``t`` of UE ``u`` with
first-pass center ``CENTER_u``, the weight is ``wA = SHAPE[(t - CENTER_u) mod 64].wA``.
With ``yI = (tapI wA) >> 14`` and ``yQ = (tapQ wA) >> 14``, the power is
``p = (yI^2 + yQ^2) >> 16``.

Each partition keeps a 16-bit profile field ``P[u][t]`` for each UE and tap.
For stream 0 of the first subband of UE ``u`` in a symbol, ``P[u][t] = p``.
Otherwise ``P[u][t] = min(P[u][t] + p, 65535)``. After stream 3 of every
subband, the partition sends ``P[u][t]`` for ``t = 0`` to 63 on ``prof_``.
Contents from before a reset or from earlier symbols therefore never enter
a result.

6.5 Transform Pipeline
----------------------

Data in the engine is 23-bit two's complement for I and Q. The input frame
is in bit-reversed order and the output in natural order. Stage ``s``
(``s = 0`` to 5) combines samples ``D = 2^s`` apart. Within each block of
``2D`` samples, for ``k = 0`` to ``D-1``, with ``A`` the sample at ``k``
and ``B`` the sample at ``k + D``, the twiddle angle is ``e = k 512 / D``
(in 1/1024 turn) and ``w = COS(e) - j SIN(e)`` for the forward transform
and ``COS(e) + j SIN(e)`` for the inverse. With ``B w`` computed as
``((Br wr - Bi wi) >> 14) + j ((Br wi + Bi wr) >> 14)``, the stage gives
``A + B w`` at ``k`` and ``A - B w`` at ``k + D``, each kept to 23 bits.
Inputs of 16 bits never overflow this format.

6.6 Refit
---------

The top adds the four partitions' profile words into ``C[t]`` (18 bits) and
keeps them in the combined profile memory. The peak ``k*`` is the lowest
``t`` at which ``C[t]`` is greatest. With ``P0 = C[k*]``,
``Pm = C[(k*-1) mod 64]`` and ``Pp = C[(k*+1) mod 64]``:
``num = Pp - Pm``, ``den = 2 (2 P0 - Pm - Pp)``. The fraction ``f`` is 0
if ``den = 0``, else ``sign(num) floor(16 |num| / den)``, from -8 to 8. With
``ks = k* - 64`` if ``k* >= 32``, else ``k*``, the ramp change is
``DELTA = 16 ks + f`` (1/16 tap) and the new ramp is
``NEW = (RAMP_u + DELTA) mod 65536``. The second-pass center is ``k*``.

6.7 Pass B: Window and Forward Transform
----------------------------------------

For tap ``t`` the second-pass weight is ``wB = SHAPE[(t - k*) mod 64].wB``.
The engine input is ``((tapI wB) >> 14) + j ((tapQ wB) >> 14)``, and the
forward transform ``Y[m] = sum over t of y[t] W^(m t)`` follows section 6.5.

6.8 Pass B: Phasor and Estimate
-------------------------------

For RE ``n = 64s + m`` the phasor is ``c + j d = ROT((n DELTA) mod 1024)``.
The estimate is ``sat16((Yr c - Yi d) >> 14) + j sat16((Yr d + Yi c) >> 14)``.

6.9 Symbol End
--------------

At the end of a symbol each enabled UE's registers take the values of its
last refit: ``UE_RAMP = NEW`` and
``UE_CENTER = (k* - ((DELTA + 8) >> 4)) mod 64``. The center is moved into
the frame of the new ramp, because the new ramp already shifts the peak by
``DELTA``.

7 Registers
===========

7.1 Access Rules
----------------

All registers and memories are in the core domain, and every AHB access
crosses to it (section 8). Writes narrower than 32 bits end with an ERROR
response and change nothing. Reads of any size return the whole word. Bits
1:0 of the address are ignored. Addresses not listed and writes to the
read-only registers (``ID``, ``STATUS``, ``PROFILE``) end with ERROR and
change nothing. Reads of unused bits return 0, and a read of ``CTRL``
returns 0.

7.2 Register Map
----------------

The registers are listed below. UE ``u`` (0 to 3) uses the base
``0x0100 + 0x20 u``.

========= =========== ====== ==============================================
Address   Name        Access Fields
========= =========== ====== ==============================================
0x0000    ID          RO     31:0 = 0x43480001, section 7.6
0x0004    CTRL        WO     0 START: 1 starts a symbol; reads as 0
0x0008    STATUS      RO     0 BUSY, 1 OVERFLOW, 15:8 SUBBANDS, 31:16 SYMBOLS
0x0100+   UE_CFG      RW     0 ENABLE, 1 TABLE, 24:16 PRB
0x0104+   UE_ZC       RW     10:0 N, 26:16 Q
0x0108+   UE_MU       RW     27:0 MU
0x010C+   UE_BASE     RW     11:0 BASE
0x0110+   UE_RAMP     RW     15:0 RAMP, updated at symbol end
0x0114+   UE_CENTER   RW     5:0 CENTER, updated at symbol end
0x1000    SHAPE       RW     64 words: 13:0 wA, 27:14 wB
0x2000    PROFILE     RO     256 words at 0x2000 + 4 (64 u + t): 17:0 C[t]
0x4000    SEQUENCE    RW     2048 words, section 7.5
========= =========== ====== ==============================================

All registers reset to 0. Memories are not reset. ``STATUS.OVERFLOW`` is
set when a partition receives a word with no free place, and is cleared
only by the core reset. The lanes pass no word that lacks a free place
(section 4.1), so the bit guards against a fault inside the subsystem
and no traffic at the pins sets it. ``STATUS.SUBBANDS`` is cleared when
``CTRL.START`` starts a symbol and counts each subband as it starts.
``STATUS.SYMBOLS`` counts finished symbols and wraps.

7.3 Writes During a Symbol
--------------------------

While ``STATUS.BUSY`` is 1, writes to ``CTRL`` and to the UE registers end
with ERROR and change nothing. The hardware update at symbol end therefore
never meets a firmware write.

7.4 Memory Accesses That Meet Hardware Accesses
-----------------------------------------------

Each memory is single ported, and the hardware has priority. An AHB access
to a memory waits until the first cycle in which the hardware does not use
that memory, and is performed in that cycle. The outcomes follow.

=================== ======================= ==============================
Memory              Hardware access         Outcome for AHB
=================== ======================= ==============================
SEQUENCE table k    generator read, pass A  performed in the first cycle
                                            without a read of table k; a
                                            later generator read of the
                                            entry sees the write
SHAPE               weight reads, both      as above; weights read before
                    passes                  the write are the old ones
PROFILE             refit write             a read returns the memory as it
                                            is after every earlier write
=================== ======================= ==============================

Firmware must not change the sequence entries or shapes of a UE while its
subbands are processed, because which subbands see the change is then
decided by the cycle of the access.

7.5 Sequence Pool
-----------------

The four 256x64 sequence tables form one pool of 4096 16-bit entries. Word
``w`` (0 to 1023) of the pool is entry ``w mod 256`` of table ``w >> 8`` and
holds pool entries ``4w`` (bits 15:0) to ``4w+3`` (bits 63:48). Its lower
half is at ``0x4000 + 8w`` and its upper half at ``0x4000 + 8w + 4``. A
write of a lower half is held in a staging register, which the core reset
clears. A write of an upper half writes the upper half and the staging
register together into word ``w`` of the upper half's address. Reads return the addressed half as
stored in the table. Both combs of a 273-PRB symbol need at most 3276
entries.

7.6 Revision 2
--------------

Revision 2 lets firmware find the partition that dropped RE words, so that
it can restart that lane's front end alone. It changes two register reads
and nothing else. Ports, pins, the partition and every timing view are the
same in both revisions. The reads that differ are listed below.

======== ===== ============ ======================================
Register Bits  Revision 1   Revision 2
======== ===== ============ ======================================
ID       31:0  0x43480001   0x43480002
STATUS   5:2   0            OVERFLOW_LANE, one bit a partition
======== ===== ============ ======================================

Bit ``2+k`` of ``STATUS`` (``OVERFLOW_LANE[k]``) is set once partition
``k``, which RE lane ``k`` feeds, has received a word with no free place.
The bits of the other partitions stay 0. Each bit is cleared only by the
core reset ``rst_n``, and ``hresetn`` leaves it as it is.
``STATUS.OVERFLOW`` keeps its revision-1 behaviour and is set whenever any
``OVERFLOW_LANE`` bit is, apart from the two cycles below.

A read returns the ``STATUS`` word of the ``clk`` cycle in which the core
performs it. ``OVERFLOW_LANE[k]`` is part of that word from the first
``clk`` cycle after ``stat_overflow`` of partition ``k`` rises, and
``OVERFLOW`` from two cycles later. A read performed in those two cycles
returns ``OVERFLOW_LANE[k]`` at 1 and ``OVERFLOW`` at 0. Every later read
returns both at 1 until the core reset.

8 AHB-Lite Slave
================

8.1 Transfers
-------------

A transfer is taken when ``ahb_hsel``, ``ahb_htrans[1]`` and ``ahb_hready``
are 1 at a rising edge of ``hclk``. IDLE and BUSY transfers get an OKAY
response with no wait state. Bursts are served beat by beat. Each access is
carried to the core by a four-phase handshake: the request is raised, the
core performs the access and raises its acknowledge, the request falls,
and the acknowledge falls. Address, write data and control wait in hold
registers that have no reset. ``ahb_hreadyout`` is 0 until the response is
known. An ERROR response takes two cycles with ``ahb_hresp`` at 1, the first
with ``ahb_hreadyout`` at 0.

8.2 Latency
-----------

The table below gives the wait states of an isolated access, measured in
simulation over many clock phases, before any wait for a free memory cycle.
An access is isolated when at least three ``hclk`` cycles separate the end
of the previous data phase from the end of its address phase.

========================== ===========
Access                     Wait states
========================== ===========
register or memory read    4 or 5
register or memory write   5
========================== ===========

A new request is raised only after the acknowledge of the previous one has
fallen. An access that follows more closely therefore waits up to three
cycles longer if it is a read and up to two if it is a write, so at most 8
and 7 wait states.

An access that ends with ERROR because of its address, its size, a
read-only register or ``STATUS.BUSY`` (sections 7.1 and 7.3) waits as a
register access of the same direction before the first of its two ERROR
cycles. An access met by a core reset (section 8.3) starts its ERROR in the
cycle after its address phase, or, if it was already waiting, in the cycle
after the ``hclk`` copy of the core reset asserts.

No request is raised in the two ``hclk`` cycles that follow ``hresetn``
rising or the release of the ``hclk`` copy of the core reset. An
acknowledge of an access that was performed just as ``hresetn`` arrived
could otherwise be taken for the acknowledge of the next access. The first
access served after a reset (section 8.3) therefore waits two cycles longer
if it is a read and one if it is a write, and up to one cycle more again if
``hresetn`` was low at only one ``hclk`` edge while an access waited in the
crossing.

8.3 Resets
----------

The following applies to each reset asserted alone.

============== ============================================================
Event          Behaviour
============== ============================================================
rst_n alone    The core and the partitions reset. ``re_ready``,
               ``est_valid`` and ``timing_valid`` are 0 from the cycle in
               which the synchronized reset takes effect, so no transfer
               completes on that edge. An AHB access waiting for the core
               ends with ERROR, and every access ends with ERROR while the
               ``hclk`` copy of the core reset is asserted, including those
               whose address phase ends at one of the first two rising
               ``hclk`` edges after ``rst_n`` rises. Later accesses are
               served. The memories keep their contents.
hresetn alone  The AHB slave resets and gives ``ahb_hreadyout`` = 1 and
               OKAY. An access waiting in the crossing is dropped; a write
               that the core already performed stays. The core keeps
               processing with its configuration. A transfer whose address
               phase ends at the first rising edge after ``hresetn`` rises
               is served.
============== ============================================================

Request and acknowledge are held at 0 on both sides while either reset is
asserted, so the handshake always restarts in step.

9 Partition Ports
=================

9.1 Ports
---------

The ports of ``chest_partition`` are listed below. Every input is captured
by a register and every output is driven by a register.

============== ===== === ==================================================
Port           Width Dir Description
============== ===== === ==================================================
clk            1     in  core clock
rst_n          1     in  synchronous reset from the top, active low
re_valid       1     in  RE word valid (already qualified by the top)
re_data        32    in  RE word
re_ready       1     out can accept (threshold ``RE_ROUND_TRIP``)
est_valid      1     out estimate word valid
est_data       32    out estimate word
bc_in_start    1     in  first word of an input frame
bc_in_valid    1     in  input frame word valid
bc_in_pass     1     in  0 pass A, 1 pass B
bc_in_data     32    in  pass A reference (I 31:16, Q 15:0); pass B wB (13:0)
bc_out_start   1     in  first word of an output frame
bc_out_valid   1     in  output frame word valid
bc_out_pass    1     in  0 pass A, 1 pass B
bc_out_data    32    in  pass A wA (13:0); pass B phasor (I 31:16, Q 15:0)
bc_ue          2     in  UE of the subband, valid with a pass-A input start
bc_clear       1     in  first subband of the UE in the symbol, as bc_ue
prof_valid     1     out profile word valid
prof_data      16    out profile word P[u][t]
stat_ready     1     out a full RE buffer waits for its pass A
stat_overflow  1     out sticky: a word arrived with no free place
scan_en        1     in  scan shift enable
scan_mode      1     in  scan test mode
scan_in        4     in  scan chain inputs
scan_out       4     out scan chain outputs
============== ===== === ==================================================

9.2 Frames
----------

An input frame is 256 consecutive words with ``bc_in_valid`` at 1, the
first marked by ``bc_in_start``. Word ``i`` belongs to stream ``i >> 6``
and to tap or subcarrier ``bitrev6(i mod 64)``. A pass-A input frame takes
the oldest full RE buffer, and the buffer is free again after the frame.
``stat_ready`` is 1 while a full RE buffer has not yet been taken by a
pass-A input frame. It rises three cycles after the 256th word of a buffer
is on ``re_valid``, and falls four cycles after ``bc_in_start`` of the
pass-A input frame that takes the last such buffer. A pass-B input frame
reads the tap buffer. An output frame is 256 words in natural order, stream
by stream. Word ``j`` of the output frame of a pass must arrive exactly
``BC_OUT_DELAY`` cycles after word ``j`` of its input frame. The pass-A
output frame ends ``PROF_DELAY`` cycles before the last ``prof_`` word. The
estimates of a pass-B frame leave on ``est_`` starting ``EST_DELAY`` cycles
after the first output frame word. A new input frame may start in the cycle
after the previous one ends.

The values ``BC_OUT_DELAY``, ``PROF_DELAY`` and ``EST_DELAY`` are set in
``chest_pkg`` by the partition's pipeline.

9.3 Broadcast Timing
--------------------

All bc_ signals are generated by one register in the top and pass three
further registers in equal stages for each partition, so they arrive at
all four partitions' input registers in the same cycle, four cycles after
generation. The refit loop, from the cycle in which the last ``prof_`` word
of the slowest partition is in its output register to the cycle in which the
first word of the pass-B input frame is in the input register of all four
partitions, is at most 24 cycles.

10 Test Modes
=============

============ ======== ========== ==========================================
Mode         scan_en  scan_mode  Use
============ ======== ========== ==========================================
func         0        0          normal operation
shift        1        1          scan shift, both clocks at 100 MHz
============ ======== ========== ==========================================

Chains 0 to 15 of the top pass through the partitions (partition ``p``,
chain ``c`` is top chain ``4p + c``). Chains 16 to 18 hold the top's ``clk``
registers and chain 19 its ``hclk`` registers. The synchronizers are not in
any chain. Clock gates are transparent while ``scan_en`` is 1 and while
their domain's reset is asserted.
