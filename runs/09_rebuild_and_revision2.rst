..
   ===========================================================================
   09_rebuild_and_revision2.rst : rebuild from empty and the revision-2 ECO
   ===========================================================================

==============================================
Run 09: Rebuild From Empty and Revision 2
==============================================

1 Rebuild of Release 1.1
========================

Release 1.1 was never built in one run from an empty folder. Its release
run reused every partition stage and the top's stages to global routing
from earlier builds, among them a clock-tree build that had been stopped.
Run 09 is ``make -j2 signoff`` from a clean clone of ``d7cb441`` (release
1.1's flow and RTL with the locked limits of revision 2 added) into an
empty build folder, with the thread counts fixed in the Makefile.

Each stage's output was compared with run 08's as it came out. The partition
came out the same, and so did the top up to its scan stitch:

============================== =========================================
Output                         Against run 08
============================== =========================================
Both synthesized netlists      equal apart from the source file paths
Partition, floorplan to CTS    equal byte for byte
Partition global route         1,379 of 70 MB differ, DEF and routing
                               guides written from both are equal
Partition final DEF            equal
Partition Liberty, latency     equal
Top, floorplan to scan stitch  equal byte for byte
Top clock tree                 different
============================== =========================================

The partition's sign-off in the rebuild gave SIGNOFF PASS with 28 checks
passed and run 08's figures exactly: setup +12.162 ps, hold +6.034 ps,
53.668 mW and 8,202.9 um2 of cells (``09_reports/rebuild_partition.txt``).
``--record`` wrote the same rows to ``runs/signoff.csv``. Its scan,
Vt and utilization checks passed.

The top's clock-tree stage did not repeat itself. Its log hung the
macros in another order, and the decisions that follow differed:

::

  < Macro u_control/u_shape/u_shape/u_macro  on clknet_5_22_0_clk_regs, 5.0 um from leaf clkbuf_leaf_78_clk_regs
  < Macro u_partition3                       on clknet_5_27_0_clk_regs, 5.8 um from leaf clkbuf_leaf_146_clk_regs
  ...
  < clkbuf_macro_5   36.3 ps below, input was at 291.3, target 299.8, now on clknet_5_9_0_clk_regs at 289.0
  < clkbuf_macro_2  243.9 ps below, input was at 302.6, target  92.2, now on clk at 45.3

``flow/cts_top.tcl`` took the macros in the order of ``lsort -unique`` on
their database handles. A handle's name holds the object's memory
address, which changes from one session to the next, so the macros'
order, the numbers of their buffers and every later choice of the stage
changed with it. The clock sinks were sorted the same way. A rebuild of
1.1 therefore cannot give run 08's top, which is a failure of release 1.1
as built. The two clock-tree builds of run 08 read one port register at
-20.8 ps and -48.6 ps on the same placement. The first build's log was
not kept, so this is the likely cause of that difference, not a proved one.

Since ``818ab09`` the stage takes macros and sinks in name order. This
changes the stage's key, so the top is built again from its clock tree.
The stage was then built twice at 10 threads and gave the same database
(section 4). The top's
rebuild from its clock tree to sign-off takes about five hours and was
not finished in this run. Release 1.1's top database is therefore not
yet rebuilt from committed files, and the ECO below stands on run 08's.

2 Revision 2
============

2.1 Change
----------

Revision 2 reports which partition dropped RE words, in ``STATUS`` bits
5:2, and reads ``0x43480002`` in ``ID`` (chest Interface Specification,
section 7.6). Partition ``k``'s ``stat_overflow`` is already sticky, and the
top already registers it for ``STATUS.OVERFLOW``, so the change needs no
new register. ``eco/rtl_revision2.patch`` carries it in the RTL, and make
applies it with the model and testbench patches to a copy in
``build/eco/src``. ``rtl/`` and ``model/`` stay at release 1.1.

2.2 Gate Patch
--------------

The gate patch (``eco/netlist_revision2.tcl``) is written by hand on the
released netlist. Each of ``register_read_data[5:0]`` gets a gate in front
of its load in the crossing's response mux, and two decoders of the word
select are built from the QN outputs of the ``access_address`` registers.

=========================== ========== ======================================
Cells                       Master     Function
=========================== ========== ======================================
``eco_id_n``                NAND3x1    not ID
``eco_id``                  INVx1      ID
``eco_address_1``           INVx1      ``access_address[1]``
``eco_status_n``            NAND3x1    not STATUS
``eco_read_data_0``         AND2x2     bit 0 cleared for ID
``eco_read_data_1``         OR2x2      bit 1 set for ID
``eco_overflow_lane_0..3``  NOR2x1     STATUS and lane ``k``'s flag
``eco_read_data_2..5``      OR2x2      bits 5:2
=========================== ========== ======================================

Fourteen cells are added and none of the released logic is removed. The
equivalence check of sign-off is to prove the patch against the patched
RTL, synthesized again as the top was (``build/flow/chest_eco/1_synth.v``,
the same 5,958 registers as release 1.1).

2.3 Trial on Run 08's Top
-------------------------

``flow/eco_patch.tcl`` loads the released top with its SPEF, adds the
cells, and puts each one on the run of fill or decap cells nearest the
centre of the pins it connects, with every other cell where it was. Only
the fill that a new cell covers is removed, and ``filler_placement``
fills the rest of the run. The nets that the patch touched lose their
wires, and incremental global routing and detailed routing take them
again. Every other net keeps its released routes.

The trial ran at ``68c9500`` on run 08's final top
(``09_reports/patch_trial.txt``). The cells landed between the crossing
and the configuration registers, at x 143 to 159 um and y 112 to 122 um of
the strip, each within 5 um of its pins' centre. They replaced 23 fill and
decap cells. 27 nets were routed again, and detailed routing went from 118
violations to 0 in six iterations. Release 1.1 has no spare cells, so this
is not a metal-only change. The new cells change the base layers where
they stand.

========================== =============== ===============
Figure (flow's final STA)  Release 1.1     Trial
========================== =============== ===============
Setup, SS                  +14.8 ps        +10.4 ps
Hold, FF                   +9.2 ps         +9.9 ps
Port-register skew, clk    19.6 ps         19.5 ps
Wire length                313,680 um      313,775 um
SLVT cells                 496             496
========================== =============== ===============

The worst setup path of the trial runs from ``access_address[1]``
through ``eco_read_data_0`` into ``response_data[0]``. It lost 53 ps, of
which 40 ps is the new AND gate and 20 ps the two new loads on the
register's QN output.

``signoff run signoff/chest_eco.toml`` on the trial could not read the
layout's netlist. Yosys rejects a cell and a net of the same name::

  ERROR: Cannot add cell `\eco_address_1' because a signal with the same
  name was already created

``5847fc8`` names every new net with a ``_net`` suffix. The trial was not
run again, since the ECO must be rebuilt on the rebuilt top (section 1).
So chest_eco has no verdict yet, and its frozen figures were not measured.

3 Tests
=======

The revision-2 bench (``eco/bench_revision2.patch``) checks ``ID`` at
``0x43480002`` and ``STATUS`` bits 5:1 after every case, and adds the run
``ignore_ready``. It drives each lane alone with a front end that ignores
``re_ready``, and reads ``STATUS`` during and after the traffic, after an
``hresetn`` pulse and after a core reset in mid-traffic.

That traffic cannot set ``OVERFLOW_LANE``. A word is transferred only
where ``re_valid`` and ``re_ready`` are both 1 at the pins (interface
specification, section 4.1), and after ``re_ready`` falls at most seven
more words reach the partition. Each lane took 509 of its 512 places,
and ``STATUS`` read 0 throughout, as the run checks. Neither
``STATUS.OVERFLOW`` nor the new bits can be set from the pins, so the
bench's claim about them is only that they stay 0. The specification
said that a correct front end never causes an overflow, which overstated
it, since no front end can. Section 7.2 now says so.

``tb/probes/overflow_probe.patch`` forces words into each partition's
``re_valid`` port instead and moves the lost word cycle by cycle against
the ``STATUS`` reads. On the patched copy it found, on every lane, exactly
two cycles with ``OVERFLOW_LANE[k]`` at 1 and ``OVERFLOW`` at 0, the other
lanes' bits at 0, the bits kept by ``hresetn`` and cleared by ``rst_n``. It
failed on a copy whose lane bits were swapped. Sign-off's design check
fails a main bench that reaches inside ``dut``, so ``make probes`` applies
the probe to a copy. As an extra bench of ``chest_eco.toml`` it broke the
mutants check, which builds the top's bench without the partitions'
insides (``Can't find definition of 'u_partition3'``), so it was taken out
again and is run by hand only.

The same holds for partition mutant 102. A monitor of each partition's
``stat_ready`` against the rule now in section 9.2 of the specification
(``tb/probes/stat_ready_probe.patch``) failed every run with the mutant
planted by hand and passed on the RTL. With it in the bench, the
partition's mutants caught 29 of 30 and 20 of 20, 102 among them. It
reaches inside ``dut`` as well, so it runs the same way, as an extra bench
of ``chest_partition.toml``, and mutant 102 stays a survivor at a
release. At the pins ``stat_ready`` is read only while no subband is in
flight, and mutant 102 shows only during a pass-A read.

========== ====== =============== ============= ============ ==============
Design     Runs   Lines, branches Mutants, all  Control      Survivors
========== ====== =============== ============= ============ ==============
chest_eco  11     99.3%, 99.1%    29 of 30      17 of 20     19, 103, 104,
                                                             108
========== ====== =============== ============= ============ ==============

The four survivors are release 1.1's, and none is in revision-2 logic.
With the ``ID`` of revision 1 left in the RTL, five runs failed. With the
lane bits swapped, every run passed, because no run sets them.

4 Clock-Tree Stage Repeated
===========================

With ``818ab09`` the top's clock-tree stage was built twice on the same
placement, in the rebuild's folder and in a second checkout with other
paths, at 10 threads each. Both databases have the same md5 sum, and the
logs are equal apart from run times (``09_reports/cts_top.txt``). The
stage now reads ``g_lane[3].u_lane/pin_est_data[10]`` at -20.2 ps in its
first round, puts it behind a buffer of its own, and ends after two
rounds:

============================== ============== ==============
Figure (stage's own STA)       Run 08         Run 09
============================== ============== ==============
Port registers, first round    -48.6 ps       -20.2 ps
Rounds                         3              2
Port-register skew, clk, SS    14.5 ps        16.0 ps
Hold buffers                   1,386          1,387
Setup, SS                      +5.2 ps        +5.6 ps
Hold, FF                       +8.4 ps        +8.4 ps
============================== ============== ==============

The rebuild went on from this tree through global routing. Its detailed
routing was stopped before it ended, so every later stage of
the top, its sign-off and the ECO on it remain to be built.

5 CI
====

``bash .ci/run`` ran on a clean clone of ``c724724`` with an empty HOME.
Ten of its eleven steps passed, the partition's function checks among
them with the ``stat_ready`` probe as an extra bench (mutants 2 of 2
items, 560 s), the top's in 867 s and the partition's flow in 1,965 s.
``eco function`` failed on the mutants check, as section 3 describes.
After ``6cdf300`` took the overflow probe out, chest_eco's function checks
were run again alone on the same clone. Lock, design, bench and coverage
passed there, and its mutants check had not ended when this record was
written. The whole CI was not run again.

6 Not Run
=========

* The mutants and coverage of either level with the extra benches in
  place, beyond what the CI run of section 5 gives.
* The top's rebuild from its clock tree, and the top's sign-off on it.
* chest_eco's sign-off on a readable netlist, its release run and its
  views. The 1.2 release is not made.
* The ECO's picture that marks the new cells was drawn, but the highlight
  does not show at a size that holds the whole top, and it is not kept.
