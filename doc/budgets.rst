..
   ===========================================================================
   budgets.rst : port budgets of the hardened partition
   ===========================================================================

=========================
Partition Port Budgets
=========================

1 Timing Context
================

Every input of ``chest_partition`` is captured by a register and every
output is driven by a register. At the top, a register placed beside the
partition pins launches each input and captures each output, for all four
instances alike. A port path therefore crosses one flip-flop, one buffer
stage and a short wire on each side of the pin, and the budgets below serve
``u_partition0`` to ``u_partition3`` with one constraint set.

A budget is the share of the core period (813.8 ps) that lies outside the
partition. It counts from the mean clock arrival at the partition's
registers, so clock latency inside the partition is not part of it.

2 Path Figures
==============

The figures below were read from the kit's RVT Liberty with OpenSTA, for an
SDFHx2 scan flip-flop that drives a BUFx4 buffer with 3 fF on each net.
At SS the slower edge is given, and at FF the faster one.

============================== ========= ========= ===================================
Figure                         SS (ps)   FF (ps)   Use
============================== ========= ========= ===================================
Clock to output, SDFHx2        98.1      43.5      launching register on either side
Buffer stage with wire, BUFx4  57.3      23.9      port buffer and wire on either side
Setup, SDFHx2                  41.6                capturing register
Hold, SDFHx2                             0.8       capturing register
Port register offset           40.7      40.7      5% of the period from the mean arrival
Setup uncertainty              25.0                applied inside the partition
============================== ========= ========= ===================================

The port register offset is the largest distance from the mean clock
arrival that sign-off allows at a register on a port path. Each level may
use it, so it is charged once on each side. Cell and wire delays carry the
late derate of 5% for setup and the early derate of 5% for hold.

3 Derivation
============

Each side needs the time for its own flip-flop, buffer and offset. The
remainder of the period is split evenly between the two sides, so that
neither level alone can use up the margin. The maximum delays are derived
in the following table.

============================== ==================================== ==========
Quantity                       Sum                                  Value (ps)
============================== ==================================== ==========
Input, top share               40.7 + 1.05 x (98.1 + 57.3)          203.9
Input, partition share         1.05 x 57.3 + 41.6 + 40.7 + 25.0     167.5
Output, partition share        40.7 + 1.05 x (98.1 + 57.3) + 25.0   228.9
Output, top share              1.05 x 57.3 + 41.6 + 40.7            142.5
Remainder, either direction    813.8 - 371.3                        442.5
Input delay, maximum           203.9 + 442.5 / 2                    425
Output delay, maximum          142.5 + 442.5 / 2                    364
============================== ==================================== ==========

The minimum delays protect hold. An input can change no earlier than the
fastest clock to output of the top register, less its offset, which is
0.95 x 43.5 - 40.7 = 0.3 ps, taken as 0. An output must hold for the
capturing register's hold time plus its offset, with no wire credited, so
the minimum output delay is -(0.8 + 40.7), taken as -42 ps.

4 Budget Version 1
==================

Budget version 1 is derived above. It stands in the constraint files with
the suffix ``_v1``, which are delivered unchanged. It is listed below.

=================================================== ===== ======== ======== =====
Ports                                               Dir   Min (ps) Max (ps) Share
=================================================== ===== ======== ======== =====
every input but ``clk``, ``scan_en``, ``scan_mode`` in    0        425      52%
every output                                        out   -42      364      45%
every port in mode ``shift``                        both  0        4000     40%
=================================================== ===== ======== ======== =====

``scan_en`` and ``scan_mode`` are held by case analysis in each mode and
have no budget.

5 Budget Version 2
==================

5.1 Rule
--------

The budgets are revised once, from the first flat timing of all four
instances (run 04, both modes, slow and fast corners). A port path has the
same partition share in every copy, so the difference between a port's
slack in the partition alone under version 1 and its slack in the flat run
is the difference between the real top delay and the version 1 figure.
For each port pin of each instance the real top delay is therefore

* maximum: version 1 maximum + slack alone (setup) - slack flat (setup)
* minimum: version 1 minimum + slack flat (hold) - slack alone (hold)

Each interface then takes the largest maximum and the smallest minimum of
its ports over the four instances and both corners. The maximum gets a
setup margin of 25 ps and the minimum a hold margin of 10 ps, and the
figures are rounded outward to whole picoseconds. One constraint set thus
serves every copy, and the far pair (``u_partition1``, ``u_partition2``)
sets most figures. ``scripts/port_slack.tcl`` gives the slack alone and
``scripts/derive_budgets.py`` applies the rule. Their inputs and outputs
are kept in ``runs/05_budget``.

5.2 Margins
-----------

The setup margin equals the setup uncertainty. It covers the change in the
top's port wires when both levels are laid out again on the smaller
outline (the die shrinks by about 8% on each side). The hold margin covers
the 4 to 6 ps by which hold inside a block can read worse in flat timing
than alone, and the top's hold repair margin of 10 ps is not counted on.

5.3 Figures
-----------

The measured top delays and the resulting budgets are listed below, in
ps. The near pair columns give the worst figure of ``u_partition0`` and
``u_partition3`` alone. A budget derived from them would have missed the
far pair by up to 152 ps on RE ingress and 69 ps on the estimate egress.

============ ===== ====== ========= ========= ========= ========= ==== ==== ==== ====
Interface    Mode  Dir    Meas. min Meas. max Near min  Near max  v1   v1   v2   v2
                                                                  min  max  min  max
============ ===== ====== ========= ========= ========= ========= ==== ==== ==== ====
rst_n        func  in          83.0     313.3      83.0     313.1    0  425   72  339
bc_in        func  in          24.9     423.3      34.2     420.2    0  425   14  449
bc_out       func  in          11.0     495.1      11.0     495.1    0  425    0  521
bc_control   func  in          63.7     325.3      63.7     311.3    0  425   53  351
re_in        func  in           4.1     359.2       9.1     207.3    0  425   -6  385
re_out       func  out         -1.8     141.9      -1.8     109.7  -42  364  -12  167
est          func  out        -64.0     181.6     -64.0     113.0  -42  364  -74  207
prof         func  out        -36.5     157.6     -36.5     109.1  -42  364  -47  183
stat         func  out        -34.7     151.3     -34.7      81.3  -42  364  -45  177
scan_in      func  in          74.9     422.8      74.9     416.8    0  425   64  448
scan_out     func  out        108.7     388.6     108.7     388.6  -42  364   98  414
rst_n        shift in          83.3     314.6      83.3     314.3    0 4000   73  340
bc_in        shift in          25.2     424.5      34.6     421.5    0 4000   15  450
bc_out       shift in          11.3     496.3      11.3     496.3    0 4000    1  522
bc_control   shift in          64.0     326.6      64.0     312.6    0 4000   54  352
re_in        shift in           4.5     360.5       9.4     208.6    0 4000   -6  386
re_out       shift out         -2.6     140.6      -2.6     108.4    0 4000  -13  166
est          shift out        -10.7     180.3     -10.7     108.0    0 4000  -21  206
prof         shift out        -35.3      72.4     -35.3      72.4    0 4000  -46   98
stat         shift out        -35.5     150.1     -35.5      80.1    0 4000  -46  176
scan_in      shift in          74.5    4341.5      74.5    4335.5    0 4000   64 4367
scan_out     shift out        109.0    4307.1     109.0    4307.1    0 4000   99 4333
============ ===== ====== ========= ========= ========= ========= ==== ==== ==== ====

The interface names stand for these ports: ``rst_n``; ``bc_in`` for
``bc_in_*``; ``bc_out`` for ``bc_out_*``; ``bc_control`` for ``bc_clear``
and ``bc_ue``; ``re_in`` for ``re_valid`` and ``re_data``; ``re_out`` for
``re_ready``; ``est``, ``prof`` and ``stat`` for ``est_*``, ``prof_*`` and
``stat_*``; ``scan_in`` and ``scan_out`` for the scan chain ports.

The scan ports reach top-level ports with no register between them, so in
mode ``shift`` they carry the top's own shift budget of 40% of the period
and their figures exceed version 1. Version 2 tightens the partition
where the top used more than version 1 gave it (``bc_out`` by 96 ps, the
estimate egress hold by 32 ps) and gives back what the top did not use.
