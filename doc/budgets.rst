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

6 Slack Before and After
========================

Flat timing of run 04 used version 1, and flat timing of run 05 version 2
on the rebuilt partition and top (both modes, slow and fast corners,
``scripts/flat_timing.sh``). Every port of every instance meets in both
runs. The worst setup port of run 05 is ``scan_out[0]`` of
``u_partition2`` at +108.5 ps, and the worst hold port ``re_data[24]`` of
``u_partition3`` at +14.4 ps at the fast corner. Each instance's own paths
meet at +11.29 ps setup and +6.04 ps hold. The whole design misses setup
by 82.1 ps on the top's own paths in the reference rotator, which are not
port paths. The full per-port reports are ``runs/04_flat_timing`` and
``runs/05_flat_timing``. The tables below are written by
``scripts/budget_tables.py`` from the two runs; ``scan_en`` and
``scan_mode`` are held by case analysis and have no path.

Slack of each bus of ``u_partition0``, in ps, worst of both modes and corners:

=============== ===== ========= ========= ========= =========
Bus             Dir   Setup v1  Setup v2  Hold v1   Hold v2
=============== ===== ========= ========= ========= =========
bc_clear        in        209.3     382.7     159.2      71.0
bc_in_data      in         79.6     289.8      87.8      43.9
bc_in_pass      in        210.9     396.1     150.4      66.4
bc_in_start     in        143.6     383.4     184.3      75.0
bc_in_valid     in        116.8     422.9     187.9      61.1
bc_out_data     in         74.2     289.5     112.8      64.0
bc_out_pass     in        198.4     358.3     177.3     111.9
bc_out_start    in        258.1     356.0     153.2      88.7
bc_out_valid    in        308.7     334.0      87.4      92.6
bc_ue           in        182.3     394.3     164.5      44.6
est_data        out       468.2     404.3      44.4      66.2
est_valid       out       519.3     395.1      74.8     126.8
prof_data       out       260.7     394.9      96.1      85.6
prof_valid      out       559.7     388.4      53.8     129.2
re_data         in        381.1     391.9      33.8      26.5
re_ready        out       401.0     370.1     111.0     132.4
re_valid        in        417.6     507.5     108.5      42.3
rst_n           in        282.7     445.6     118.8      48.9
scan_en         in           --        --        --        --
scan_in         in        185.3     212.5     123.9      84.8
scan_mode       in           --        --        --        --
scan_out        out       197.4     152.8     204.8     207.2
stat_overflow   out       385.4     421.6     162.8     128.6
stat_ready      out       518.1     517.5      70.3      66.5
=============== ===== ========= ========= ========= =========

Slack of each bus of ``u_partition1``, in ps, worst of both modes and corners:

=============== ===== ========= ========= ========= =========
Bus             Dir   Setup v1  Setup v2  Hold v1   Hold v2
=============== ===== ========= ========= ========= =========
bc_clear        in        197.1     377.4     170.5      76.0
bc_in_data      in         56.9     300.4      83.0      40.2
bc_in_pass      in        203.1     388.1     157.8      74.1
bc_in_start     in        129.1     376.0     197.4      82.0
bc_in_valid     in        101.7     401.3     201.5      80.9
bc_out_data     in         88.7     280.1     120.0      70.7
bc_out_pass     in        190.4     344.0     184.7     125.8
bc_out_start    in        250.6     348.0     160.9      96.3
bc_out_valid    in        297.9     331.5      97.6      94.6
bc_ue           in        168.3     374.2     170.7      46.9
est_data        out       463.2     421.4      44.8      73.6
est_valid       out       447.0     313.7     104.6     163.2
prof_data       out       223.6     340.4     119.4     105.2
prof_valid      out          --        --        --        --
re_data         in        243.8     344.2      69.3      53.9
re_ready        out       368.8     314.2     125.1     156.3
re_valid        in        482.9     496.2      84.7      46.7
rst_n           in        282.4     446.5     118.9      47.8
scan_en         in           --        --        --        --
scan_in         in        205.8     230.7      90.2      64.1
scan_mode       in           --        --        --        --
scan_out        out       160.8     172.7     207.4     200.7
stat_overflow   out       345.9     392.2     179.2     139.6
stat_ready      out       471.3     476.0      91.2      84.5
=============== ===== ========= ========= ========= =========

Slack of each bus of ``u_partition2``, in ps, worst of both modes and corners:

=============== ===== ========= ========= ========= =========
Bus             Dir   Setup v1  Setup v2  Hold v1   Hold v2
=============== ===== ========= ========= ========= =========
bc_clear        in        228.1     371.8     158.1      81.5
bc_in_data      in        152.9     345.6      43.0      30.1
bc_in_pass      in        204.9     382.8     155.9      79.4
bc_in_start     in        152.3     371.3     183.6      86.5
bc_in_valid     in        123.0     403.9     186.5      77.8
bc_out_data     in        218.7     328.1      74.3      48.6
bc_out_pass     in        209.5     345.4     166.7     124.5
bc_out_start    in        249.8     349.4     161.8      95.0
bc_out_valid    in        306.8     340.4      88.8      86.3
bc_ue           in        171.2     365.9     170.9      89.1
est_data        out       481.0     421.9      40.6      63.8
est_valid       out       476.6     321.9      97.8     177.0
prof_data       out       210.2     287.7     125.6     118.6
prof_valid      out          --        --        --        --
re_data         in        224.8     304.6      71.5      64.6
re_ready        out       395.0     355.9     119.2     141.1
re_valid        in        404.1     391.5     115.3      65.8
rst_n           in        300.7     453.9     102.6      40.9
scan_en         in           --        --        --        --
scan_in         in        138.9     222.1     115.3      84.4
scan_mode       in           --        --        --        --
scan_out        out       121.1     108.5     247.3     228.1
stat_overflow   out       341.2     371.8     191.8     161.9
stat_ready      out       441.2     447.6     116.5     114.2
=============== ===== ========= ========= ========= =========

Slack of each bus of ``u_partition3``, in ps, worst of both modes and corners:

=============== ===== ========= ========= ========= =========
Bus             Dir   Setup v1  Setup v2  Hold v1   Hold v2
=============== ===== ========= ========= ========= =========
bc_clear        in        239.8     383.3     147.4      70.4
bc_in_data      in        115.4     331.7      49.4      30.6
bc_in_pass      in        217.0     394.3     144.3      68.2
bc_in_start     in        158.3     383.1     178.2      75.3
bc_in_valid     in        134.6     424.9     176.2      58.4
bc_out_data     in        223.7     340.8      32.3      40.0
bc_out_pass     in        243.8     365.6     101.6      74.8
bc_out_start    in        264.0     361.0     147.0      83.6
bc_out_valid    in        319.9     344.1      76.7      83.3
bc_ue           in        186.8     371.3     160.0      84.0
est_data        out       478.9     396.3      53.9      78.5
est_valid       out       537.7     408.8      72.7     128.0
prof_data       out       286.1     368.0     101.3      99.7
prof_valid      out          --        --        --        --
re_data         in        363.7     380.4      33.2      14.4
re_ready        out       405.6     342.7     112.9     130.5
re_valid        in        461.4     494.5      92.1      42.8
rst_n           in        301.5     454.6     102.2      40.5
scan_en         in           --        --        --        --
scan_in         in        182.3     178.4     146.6      88.1
scan_mode       in           --        --        --        --
scan_out        out       145.0     117.8     249.7     236.5
stat_overflow   out       379.1     384.7     169.8     141.4
stat_ready      out       511.2     492.6      78.3      79.0
=============== ===== ========= ========= ========= =========

