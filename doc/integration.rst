..
   ===========================================================================
   integration.rst : notes for integrating chest into the SoC
   ===========================================================================

=========================
chest Integration Notes
=========================

1 Deliverables
==============

The Makefile builds the views that chip integration takes. Each is written
under ``build/`` from the committed sources, and none is committed. The
table below lists them and the stage that writes them.

=========================== ===============================================
View                        Written by
=========================== ===============================================
subsystem GDS               routing and fill of ``chest`` (not built yet)
partition LEF abstract      ``make abstract-partition``
partition Liberty, per      ``make abstract-partition``, one corner for
corner                      each session
netlists of both levels     ``make place-partition``, ``make place-top``
SPEF of both levels         extraction after routing (not built yet)
SDC of both levels          ``constraints/``, by mode
=========================== ===============================================

The README states which of these exist at the commit that it describes.

2 Pins
======

2.1 South Edge
--------------

The south pins lie under the strip of top logic, in the lane order of the
uplink bus from west to east: lane 0, lane 1, then ``clk``, ``rst_n`` and
the timing report, then lane 2 and lane 3. Within a lane, the bits of
``re_data`` and ``est_data`` alternate, with ``re_valid``, ``re_ready`` and
``est_valid`` at the lane's west end. The front end and the equalizer should
place their lane ends in the same order, so that no lane crosses another.

2.2 West Edge
-------------

``hclk``, ``hresetn``, the AHB-Lite signals and the scan ports lie on the
west edge at the mouth of the channel between the two west partitions.

3 Clocks and Resets
===================

``clk`` and ``hclk`` must come from sources that the SoC treats as
asynchronous. ``rst_n`` may be asserted and released at any time. The
subsystem synchronizes both of its edges, so its effect starts two ``clk``
edges after it falls. ``hresetn`` must be released synchronously to
``hclk``, as the bus fabric does for AHB-Lite. Each reset can be asserted
alone (interface specification, section 8.3).

4 Port Timing
=============

The budgets at the top ports are those of the specification: RE ingress
45% of the core period in both directions, estimate egress 50%, timing
report 40%, and AHB 40% of the ``hclk`` period. Every port is registered in
the subsystem, so the neighbours own the rest of each cycle.

5 Power
=======

The top supply grid is on M8 and M9. It is to be fed at bump sites on a
40 um pitch for each rail, each bump as source points on the M9 straps under
its pad. The static IR-drop budget inside the subsystem is 2.5% per rail:
0.5% inside each partition and 2.0% at the top. The SoC grid above the bumps
is not part of this budget.

6 Firmware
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

7 Test
======

Scan shift runs at 100 MHz with ``scan_en`` and ``scan_mode`` at 1. Chains
0 to 15 pass through the partitions, chains 16 to 18 hold the top's ``clk``
registers and chain 19 its ``hclk`` registers. Chains are stitched in
placement order after detailed placement, and every chain ends on a scan
flip-flop, never on a synchronizer stage.

In functional mode the scan pins must meet only the chip's test
multiplexers beside the pins. Their input and output delays are 10% of the
clock period in that mode and 40% of the 10 ns shift period in shift mode.
