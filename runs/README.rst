..
   ===========================================================================
   README.rst : table of implementation runs
   ===========================================================================

========
Runs
========

Each run that decided something has a record in this folder. The table
below lists every run with the stage it reached. Slack is setup slack at
the slow corner; until the clock tree exists it is taken with ideal clocks
and placement parasitics. Hold, DRC and detailed-route figures wait for
the stages that produce them. Area is the placed standard-cell area with
taps.

===== ========== ================ =============== ========= ======== ====== ========= ===== ==========
Run   Commit     Level            Stage reached   WNS (ps)  TNS (ps) Hold   Overflow  DRC   Area (um2)
===== ========== ================ =============== ========= ======== ====== ========= ===== ==========
01    f5de065    chest_partition  detail place    +27.9     0        --     --        --    8,507
01    f5de065    chest            detail place    -73.3     -73.3    --     --        --    --
02    246c588    chest_partition  detail place    +25.8     0        --     0 (trial) --    --
02    246c588    chest            detail place    +22.3     0        --     0 (trial) --    --
03    ad6e2c6    chest_partition  detail place    +26.5     0        --     --        --    --
03    ad6e2c6    chest            detail place    +22.9     0        --     --        --    --
04a   f97d4a7    chest_partition  final           -35.6     -439.5   -3.0   0         0     --
04b   f97d4a7    chest_partition  ECO, final      +10.1     0        +6.1   0         0     8,280
04c   0919ad6    chest_partition  sign-off        +3.9      0        +6.0   0         0     8,288
04c   ea7515a    chest            sign-off        +5.6      0        -0.3   0         1     --
05a   f8ee036    chest_partition  sign-off        +9.0      0        +5.8   0         0     8,187
05b   365b699    chest_partition  sign-off        +11.3     0        +5.8   0         0     8,188
05b   365b699    chest            sign-off        -82.1     -1660.9  +10.0  0         0     5,782
06    f69414a    chest_partition  sign-off        +12.0     0        +6.0   0         0     8,202
06    f69414a    chest            sign-off        +7.9      0        +9.5   0         0     5,789
07    0028b50    chest_partition  sign-off        +12.2     0        +6.0   0         0     8,203
07    0028b50    chest            sign-off        +7.4      0        +10.0  0         0     5,797
08a   56b8b45    chest_partition  sign-off        +12.2     0        +6.0   0         0     8,203
08a   56b8b45    chest            sign-off        +14.1     0        +10.0  --        --    --
08    c2c71b1    chest_partition  sign-off        +12.2     0        +6.0   0         0     8,203
08    c2c71b1    chest            sign-off        +14.8     0        +9.2   0         0     5,795
09    d7cb441    chest_partition  sign-off        +12.2     0        +6.0   0         0     8,203
09    818ab09    chest            clock tree      +5.6      0        +8.4   --        --    --
09    68c9500    chest_eco        final (trial)   +10.4     0        +9.9   0         0     --
10    7a62d77    chest_partition  sign-off        +12.2     0        +6.0   0         0     8,203
10    7a62d77    chest            sign-off        +6.1      0        +6.7   0         0     5,780
11    9d57c7c    chest_partition  sign-off        +12.2     0        +6.0   0         0     8,203
11    9d57c7c    chest            sign-off        +6.1      0        +6.7   0         0     5,780
===== ========== ================ =============== ========= ======== ====== ========= ===== ==========

Run 03 repeats run 02 with the signal layers set in the floorplan (M2 to
M5 in the partition, M2 to M7 at the top), which the floorplan check asks
for. It gave a placed utilization of 44.2% for the partition and SLVT
shares of 0.0% (5 cells) and 1.6%. The placed pictures in ``pictures/``
are from run 03, the routed ones from run 04.

Run 04 takes both levels to GDS. From run 04 on, slack is sign-off's with
extracted parasitics, hold is at the fast corner, overflow is that of
global routing, DRC is the count of detailed-route violations, and area is
the routed standard-cell area with taps. Rows 04a and 04b are the
partition before and after its first ECO, with the final stage's own
timing. Row 04c gives sign-off's figures for the levels that went through
the whole sign-off run. Row 05a is the partition's first whole sign-off
run of run 05, after one ECO round, and rows 05b the sign-off runs of the
final databases. Rows 06 are run 06's final databases, built from commit
``f69414a``, with the figures of their sign-off runs. Rows 08a are the
clean rebuild of ``56b8b45``, whose top failed sign-off on port-register
skew (its overflow, DRC and area were not recorded). Rows 08 are the
release run of release 1.1: one ``make -j2 signoff`` from a clean
checkout of ``c2c71b1``, whose flow is that of ``3f58ed1``, reusing the
stages of an earlier build from an empty folder with the same keys. Both
levels gave SIGNOFF PASS, the partition with run 07's figures exactly.
Rows 09 are the rebuild of release 1.1 from an empty folder. The
partition gave SIGNOFF PASS with run 08's figures exactly. The top's clock
tree came out another way, whose cause was fixed in ``818ab09``, and the
row gives the fixed stage's own timing. The chest_eco row is the trial of
the revision-2 patch on run 08's top, with the final stage's own timing.

Records:

* ``01_first_placement.rst``: first placement, the ``hresetn`` crossing,
  SLVT share, grid connectivity and cell counts.
* ``02_vt_and_grid.rst``: threshold mix, grid fix, ``scan_en`` tree and
  global-route slack.
* ``03_scan_and_clock_trials.rst``: first scan stitch and clock tree trials.
* ``04_first_full_pass.rst``: both levels to GDS, the routed-database ECO,
  the top's tree against the partitions, whole sign-off runs and flat
  timing. Report excerpts are in ``04_reports/``.
* ``05_closure.rst``: port budget version 2 (inputs and derivation in
  ``05_budget/``), the partition outline from its routed content, the grid
  over the macros, the second ECO round, sign-off of both levels and flat
  timing with version 2 (``05_flat_timing/``). Report excerpts are in
  ``05_reports/``.
* ``06_closure.rst``: the partition's grid beside its macros and its leaf
  clusters, the top's grid study and new grid, the top's second ECO round,
  ECO rounds that start again on a pin without access point, sign-off of
  both levels, flat timing (``06_flat_timing/``) and release 1.0. Report
  excerpts are in ``06_reports/``.
* ``07_closure.rst``: the load split after the last ECO round at both
  levels, sign-off PASS of both levels and flat timing
  (``07_flat_timing/``). Report excerpts are in ``07_reports/``.
* ``08_release.rst``: the clean rebuild that found the top's port-register
  skew, thread counts in the stage keys, port registers balanced in the
  top's clock-tree stage and checked after each ECO round, the subsystem's
  abstract and timing models, the testbench's survivors, the workload
  power of both levels, sign-off PASS of both levels, flat timing
  (``08_flat_timing/``) and release 1.1. Report excerpts are in
  ``08_reports/``.
* ``09_rebuild_and_revision2.rst``: rebuild of release 1.1 from empty,
  the clock-tree order fix and the first trial of the revision-2 ECO.
* ``10_symbol_end.rst``: the symbol-end ``STATUS`` mend and its test,
  both levels built from an empty folder, the top laid out again from the
  mended RTL, and sign-off PASS of both levels. Report excerpts are in
  ``10_reports/``.
* ``11_route_retry.rst``: routing stages that start again around the
  violations that detailed routing leaves, their trials, and both levels
  built again from an empty folder, with sign-off of both levels. Report
  excerpts are in ``11_reports/``.
