..
   ===========================================================================
   11_route_retry.rst : routing stages retried around leftover violations
   ===========================================================================

==========================================================
Run 11: Routing Stages Retried Around Leftover Violations
==========================================================

1 Failure
=========

From a clean checkout of ``7f636cf``, ``make -j2 signoff`` stopped in the
top's load split (``5_5_split.odb``) on two machines other than the one
that built runs 08 and 10::

  Detailed-route violations: 1
  Error: split_loads.tcl, 322 detailed routing left 1 violations
  route_retry.sh: attempt 1 failed, and not on pin access

Detailed routing ended its 64 iterations with one violation, and the
stage's wrapper retried only a stop on a pin without an access point
(DRT-1231). The same stage had ended with 0 violations in run 10, so the
routes on those machines differed from run 10's before or in that stage.
Their logs and databases were not available here, so the violation's
kind and place, and the stage at which their build first departed from
run 10's, are not known.

2 Change
========

``flow/route_retry.sh`` (``9d57c7c``) now also retries an attempt that
ends with violations:

- ``flow/drc_nets.tcl`` reads the attempt's router report and the
  stage's input database. For each violation it takes the nets that the
  report names and every net with a wire or via within 1 um of the
  violation's box, and prints one pin of each.
- The next attempt starts again from the stage's input and routes those
  nets again through the existing ``RETRY_PINS`` path, as it already did
  for a pin without an access point. Up to three attempts are made.
- A report line that cannot be read, a violation without a box, an empty
  or missing report, or an attempt that leaves nothing new to route again
  stops the stage, as before.

The ECO rounds of both levels now run through the same wrapper
(``ROUTE_SCRIPT=eco.tcl``), and ``flow/eco.sh``, which held the pin-access
loop alone, is removed. A retried pin whose instance the stage removed is
passed over. A first attempt that passes is unchanged.

3 Trials of the Retry
=====================

============================== ==============================================
Trial                          Result
============================== ==============================================
ORFS ``gcd`` (asap7), routed,  9 violations read, 177 nets listed; the second
with a report of 9 violations  attempt routed them again with 0 violations
left by a 1-iteration route
``drc_nets.tcl``, bad inputs   stops on an unreadable line, an empty report,
                               a missing report and a violation without a box
``drc_nets.tcl`` on the        2 made-up violations, 147 nets listed, 11 s
partition's routed database
============================== ==============================================

The ``gcd`` trial ran the new ``route_retry.sh`` with a stand-in stage
script that copied a 9-violation report in its first attempt and routed
the listed nets again in its second.

After run 11's sign-off, the partition's real load-split stage ran once
more outside the build folder, on run 11's ``5_4_eco.odb`` at 10 threads,
with a copy of ``flow/`` in which only the first attempt's detailed
routing was cut to one iteration (``-droute_end_iter 1``). That forced a
failure of the reported kind; the later attempts ran the committed stage.

===================== =====================================================
Attempt               Result
===================== =====================================================
1 (one iteration)     9 split buffers, 27 nets routed again, 20 violations
                      left (9 metal spacing, 7 shorts, 3 end-of-line,
                      1 cut short), stage stopped
``drc_nets.tcl``      20 violations read, 46,086 wires decoded, 609 nets
                      listed, among them clock nets such as the root net of
                      ``clkbuf_0_clk_regs``
2 (64 iterations)     629 nets routed again, 0 violations after 6
                      iterations; the stage passed
===================== =====================================================

The trial took 2,062 s. Its database was not timed after routing and is
not used; the stage's own timing lines are from before the split. The
trial shows that the path reads a real report, lists nets of the real
database and ends clean; it does not show that it clears the violation
of the failing builds, whose cause is not known.

4 Rebuild From Empty
====================

``make -j2 signoff`` ran at ``9d57c7c`` in a clean checkout with an
empty build folder, at the committed thread counts. The first attempt
started at ``7f636cf``, the commit of the failing builds, and was stopped
during the partition's global placement to take the change; the stages
before the ECO rounds have the same keys at both commits, so the restart
kept them.

The partition came out with run 10's figures exactly. Its first ECO round
stopped on a pin without an access point and passed at the second
attempt, its other routing stages at the first. Its sign-off gave SIGNOFF
PASS with 28 checks (``11_reports/signoff_partition.txt``)::

  figures: ... cell_area_um2=8202.9 wire_length_um=3.1776e+05 power_mw=53.668
           period_ns=0.8138 setup_slack_ns=0.012162 hold_slack_ns=0.006034 ...
  SIGNOFF PASS chest_partition: 28 passed; not applicable: frozen, antenna,
  rebuilt, levels, faults, record

Every top stage's own timing equalled run 10's (``11_reports/top_flow.txt``).
The first ECO round stopped on the pin of run 10,
``u_reference/u_correction_b/_653_/A``, and passed at the second attempt.
The load split added 27 buffers, routed 105 nets again and ended with 0
violations at the first attempt, as in run 10. So on this machine the
failing stage of the report did not fail, and the new retry did not run.

============================ ========= ========= ============================
Stage                        Setup     Hold      Same as run 10
============================ ========= ========= ============================
Clock tree                   +4.3 ps   +9.3 ps   yes, 1,363 hold buffers
Global route                 +2.7 ps   +10.1 ps  yes
ECO round 1, after repair    +10.0 ps  +10.0 ps  yes, 64 hold buffers
ECO round 2, after repair    +11.0 ps  +10.0 ps  yes, 5 hold buffers
Final                        +6.1 ps   +6.7 ps   yes
============================ ========= ========= ============================

The top's sign-off in the same ``make -j2 signoff`` gave SIGNOFF PASS
with 29 checks (``11_reports/signoff_top.txt``), with run 10's figures.
``--record`` left ``runs/signoff.csv`` unchanged at both levels. The
mutants checks left the same survivors as run 10: 19, 103, 104 and 108 at
the top, 22 in the partition. The routed pictures of both levels
(``final/chest.png``, ``final/chest_partition.png``) have the same bytes as
``pictures/chest_routed_run10.png`` and ``pictures/chest_partition_routed.png``.

::

  figures: ... synth_cells=41266 cell_area_um2=5780 wire_length_um=3.1242e+05
           power_mw=263.21 setup_slack_ns=0.006093 hold_slack_ns=0.006681 ...
  SIGNOFF PASS chest: 29 passed; not applicable: frozen, antenna, rebuilt,
  faults, record

The project's checks passed on run 11's final databases
(``11_reports/project_checks.txt``, ``11_flat_timing/``). The partition's
ran in ``make``. To land in time, the top's checks were first run by hand
with the Makefile's commands beside the top's sign-off, on the same
databases. The same ``make`` then ran them again after the top's sign-off,
and ended with ``make signoff: every step passed``.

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

``bash .ci/run`` on a clean clone of ``9d57c7c`` with an empty HOME gave
11 passed, 0 failed, in about 24 minutes beside the top's detailed
routing.

Not run on run 11: ``signoff run --release`` at either level and
``make views``.

5 Open
======

- The cause of the other machines' departure from run 10 is not known.
  Run 11 repeated run 10 on this machine stage for stage.
- The retry around leftover violations has not run on a stage of this
  design that needed it, and the failing builds were not run again with
  it. Whether it clears their violation is not shown.
- The retry's 1 um reach is a choice without a study. In the trial it
  took 609 nets for 20 violations, clock nets among them, so a retry can
  route clock nets again and move their timing, which only the stage's
  later checks and sign-off then see. A violation with no net of the
  stage's input within it stops the stage.
