..
   ===========================================================================
   design_review.rst : review findings and their cover
   ===========================================================================

=====================
chest Design Review
=====================

1 Findings
==========

The plan was reviewed before design work by readers who had only the
requirements and the plan, and a second time later from the same sources.
Each finding is listed below with its failing case, severity, fix and the
test or run that covers it. Bench runs are named as in ``design.json``.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Cover
   * - R1
     - A lane streams one word a cycle while its RE buffers fill. The
       registered ``re_ready`` needs several cycles to reach the pin, so words
       are accepted with no room left.
     - serious
     - ``re_ready`` falls when the free words of the pair fall to
       ``RE_ROUND_TRIP`` (10), the round trip of the longest lane. All
       lanes have the same three top stages and never stall.
     - run ``backpressure``: one lane starved, three bursting, every word
       checked
   * - R2
     - The new ramp reached a partition only with the next subband, and
       moving it between subbands mixed delay frames in the profile.
     - serious
     - Ramp and first-pass center fixed for a symbol; the refit sets the
       second-pass center and the ramp change; pass-B phasors applied by
       the output multiplier.
     - run ``fractional``; RTL assertion of the 24-cycle refit loop
   * - R3
     - After an odd number of accesses a reset of one side of the toggle
       handshake created a phantom access.
     - serious
     - Four-phase handshake; request and acknowledge held at 0 on both
       sides while either reset is asserted; an access waiting at a core
       reset ends with ERROR.
     - runs ``core_reset`` and ``ahb_reset`` with readback of every
       configuration register
   * - R4
     - A two-stage synchronizer on ``hresetn`` dropped the write of the
       first cycle after reset.
     - serious
     - ``hresetn`` is used directly as the synchronous reset of the AHB
       domain.
     - run ``ahb_reset``: write in the first cycle after release, then read
   * - R5
     - Registers behind a clock gate missed the synchronous reset.
     - serious
     - The clock-gate wrapper opens while its domain's reset is asserted.
     - run ``core_reset`` (first subband after reset); gate-level runs from
       random and all-ones starts
   * - R6
     - Type-1 sequences below six PRBs are tabulated, not Zadoff-Chu.
     - serious
     - Firmware loads them into the sequence pool; the generator reads them
       as for type 2.
     - run ``short`` with UEs of 1 and 5 PRBs
   * - R7
     - The partition side sized from the synthesized area gave 62 to 69%
       routed utilization.
     - serious
     - Side from the synthesized area grown by the measured factor 1.064,
       plus macros, at 54% (specification, section 7.1).
     - utilization check on the routed partition
   * - R8
     - The IR-drop split left the top short.
     - serious (estimate)
     - 0.5% in a partition, 2.0% at the top; bumps as source points on the
       M9 straps.
     - ``signoff`` ir at both levels
   * - R9
     - A lane transfer completed on the edge where the core reset took
       effect.
     - minor
     - ``re_ready`` and ``est_valid`` gated at the port by the synchronized
       reset register.
     - run ``core_reset``: reset with ``re_valid`` high, handshakes counted
   * - R10
     - N is not a free setting; 32 and 128 break the budget or the memory
       list.
     - minor
     - N is 64; a cell count far from the estimate corrects the estimate.
     - cell counts of the first synthesis in the README
   * - R11
     - 32-bit writes into the unmasked 64-bit sequence tables overwrote the
       other half.
     - minor
     - Lower half staged and written with the upper half; narrow writes end
       with ERROR.
     - run ``tables``
   * - R12
     - The 32x46 buffer has no bit for the direction of the words it holds.
     - minor
     - Each stage keeps the direction of its transform in a register.
     - run ``workload``, whose passes meet at every seam
   * - S1
     - Pass-B phasors of one subband and references of the next are needed
       in the same cycles (cycles 640 to 731 of a subband pair), and one
       ``bc_`` field and one rotator cannot supply both.
     - serious
     - ``bc_in`` and ``bc_out`` fields, each 32 bits, and a second rotator.
     - run ``workload``; ``FIGURE subband_cycles`` at most 640
   * - S2
     - A reset copy that asserts asynchronously in a running domain can be
       seen by one register and not another, giving a one-cycle ERROR or a
       falling ``re_ready`` in mid-cycle.
     - serious
     - Every reset copy passes two plain flip-flops of the receiving clock
       for assertion too; four-phase handshake.
     - runs ``core_reset`` and ``ahb_reset``; crossing check
   * - S3
     - A 270-PRB type-2 UE needs 1,620 values, more than one 256x64 table
       holds at 32 bits a value.
     - serious
     - 8-bit I and Q, four values a word, the four tables as one pool of
       4,096 values with a base per UE.
     - run ``pool``
   * - S4
     - The delay profile kept sums from before a core reset or from power-up,
       which entered the next refit.
     - serious
     - Stream 0 of a UE's first subband in a symbol writes the power instead
       of adding it.
     - runs ``core_reset`` (small case after reset) and ``multi``
   * - S5
     - Carrying both the new ramp and the new center into the next symbol
       corrected the offset twice and could move the peak out of the
       first-pass window.
     - serious
     - Next center = refit center minus the ramp change in taps, modulo 64.
     - run ``fractional``, second symbol
