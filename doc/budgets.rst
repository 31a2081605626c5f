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

The clock trees keep a margin of 10 ps inside the offset, so every port
register must arrive within 30.7 ps of its clock's mean at every corner.
The top's clock-tree stage balances its port registers to 15 ps on
estimated wires, and the flow stops when a check after either ECO round
or on the final database reads more than 30.7 ps.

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

Flat timing of run 04 used version 1, and flat timing of run 08, the
release run, version 2 on the final partition and top (both modes, slow
and fast corners, ``scripts/flat_timing.sh``). Every port of every
instance meets in both runs. The worst setup port of run 08 is
``scan_out[3]`` of ``u_partition1`` at +86.0 ps at the slow corner, and
the worst hold port ``re_data[15]`` of ``u_partition0`` at +35.0 ps at the
fast corner. Each instance's own paths and the whole design meet at
+12.16 ps setup and +6.03 ps hold. The full per-port reports are
``runs/04_flat_timing`` and ``runs/08_flat_timing``, and the flat timing
of runs 05 to 07, also with version 2, is kept beside them. The tables
below are written by ``scripts/budget_tables.py`` from runs 04 and 08.
``scan_en`` and ``scan_mode`` are held by case analysis and have no path.

Slack of each bus of ``u_partition0``, in ps, worst of both modes and corners:

=============== ===== ========= ========= ========= =========
Bus             Dir   Setup v1  Setup v2  Hold v1   Hold v2
=============== ===== ========= ========= ========= =========
bc_clear        in        209.3     418.6     159.2      86.2
bc_in_data      in         79.6     303.8      87.8      49.0
bc_in_pass      in        210.9     329.0     150.4     157.8
bc_in_start     in        143.6     414.0     184.3      83.4
bc_in_valid     in        116.8     418.3     187.9      97.0
bc_out_data     in         74.2     342.9     112.8      73.8
bc_out_pass     in        198.4     344.4     177.3     143.8
bc_out_start    in        258.1     318.2     153.2     141.5
bc_out_valid    in        308.7     443.4      87.4      87.5
bc_ue           in        182.3     420.5     164.5      80.8
est_data        out       468.2     401.7      44.4      87.5
est_valid       out       519.3     407.9      74.8     124.7
prof_data       out       260.7     397.4      96.1     104.2
prof_valid      out       559.7     402.8      53.8     130.9
re_data         in        381.1     436.8      33.8      35.0
re_ready        out       401.0     271.2     111.0     146.2
re_valid        in        417.6     557.7     108.5      40.2
rst_n           in        282.7     493.3     118.8      52.7
scan_en         in           --        --        --        --
scan_in         in        185.3     210.3     123.9      71.7
scan_mode       in           --        --        --        --
scan_out        out       197.4     121.3     204.8     232.6
stat_overflow   out       385.4     412.6     162.8     138.1
stat_ready      out       518.1     489.7      70.3      86.1
=============== ===== ========= ========= ========= =========

Slack of each bus of ``u_partition1``, in ps, worst of both modes and corners:

=============== ===== ========= ========= ========= =========
Bus             Dir   Setup v1  Setup v2  Hold v1   Hold v2
=============== ===== ========= ========= ========= =========
bc_clear        in        197.1     413.2     170.5      91.1
bc_in_data      in         56.9     309.0      83.0      43.8
bc_in_pass      in        203.1     331.5     157.8     155.5
bc_in_start     in        129.1     409.2     197.4      87.7
bc_in_valid     in        101.7     406.5     201.5     108.5
bc_out_data     in         88.7     334.5     120.0      76.2
bc_out_pass     in        190.4     347.3     184.7     141.2
bc_out_start    in        250.6     318.8     160.9     140.6
bc_out_valid    in        297.9     435.2      97.6      94.6
bc_ue           in        168.3     413.1     170.7      87.9
est_data        out       463.2     413.1      44.8      91.4
est_valid       out       447.0     328.1     104.6     156.6
prof_data       out       223.6     336.8     119.4     124.6
prof_valid      out          --        --        --        --
re_data         in        243.8     410.7      69.3      58.8
re_ready        out       368.8     251.9     125.1     160.9
re_valid        in        482.9     551.1      84.7      42.0
rst_n           in        282.4     494.8     118.9      51.0
scan_en         in           --        --        --        --
scan_in         in        205.8     268.9      90.2      60.2
scan_mode       in           --        --        --        --
scan_out        out       160.8      86.0     207.4     230.9
stat_overflow   out       345.9     372.3     179.2     153.5
stat_ready      out       471.3     435.8      91.2     109.6
=============== ===== ========= ========= ========= =========

Slack of each bus of ``u_partition2``, in ps, worst of both modes and corners:

=============== ===== ========= ========= ========= =========
Bus             Dir   Setup v1  Setup v2  Hold v1   Hold v2
=============== ===== ========= ========= ========= =========
bc_clear        in        228.1     366.2     158.1     114.1
bc_in_data      in        152.9     354.6      43.0      52.9
bc_in_pass      in        204.9     406.0     155.9      99.1
bc_in_start     in        152.3     364.6     183.6     125.1
bc_in_valid     in        123.0     399.3     186.5     101.3
bc_out_data     in        218.7     307.4      74.3      55.9
bc_out_pass     in        209.5     417.3     166.7      87.7
bc_out_start    in        249.8     378.3     161.8     113.1
bc_out_valid    in        306.8     391.9      88.8     110.2
bc_ue           in        171.2     359.6     170.9     105.9
est_data        out       481.0     461.8      40.6      67.2
est_valid       out       476.6     399.8      97.8     112.7
prof_data       out       210.2     344.2     125.6     110.1
prof_valid      out          --        --        --        --
re_data         in        224.8     304.8      71.5      81.4
re_ready        out       395.0     262.6     119.2     141.7
re_valid        in        404.1     482.6     115.3      65.6
rst_n           in        300.7     466.6     102.6      56.5
scan_en         in           --        --        --        --
scan_in         in        138.9     198.5     115.3      68.6
scan_mode       in           --        --        --        --
scan_out        out       121.1     150.6     247.3     223.8
stat_overflow   out       341.2     391.6     191.8     149.2
stat_ready      out       441.2     454.9     116.5     108.7
=============== ===== ========= ========= ========= =========

Slack of each bus of ``u_partition3``, in ps, worst of both modes and corners:

=============== ===== ========= ========= ========= =========
Bus             Dir   Setup v1  Setup v2  Hold v1   Hold v2
=============== ===== ========= ========= ========= =========
bc_clear        in        239.8     373.9     147.4     106.9
bc_in_data      in        115.4     291.8      49.4      49.4
bc_in_pass      in        217.0     417.0     144.3      88.1
bc_in_start     in        158.3     377.1     178.2     113.1
bc_in_valid     in        134.6     410.6     176.2      90.3
bc_out_data     in        223.7     307.6      32.3      51.0
bc_out_pass     in        243.8     428.4     101.6      76.9
bc_out_start    in        264.0     391.3     147.0     100.4
bc_out_valid    in        319.9     413.7      76.7      90.6
bc_ue           in        186.8     368.7     160.0      90.7
est_data        out       478.9     425.6      53.9      67.6
est_valid       out       537.7     471.4      72.7      92.7
prof_data       out       286.1     383.5     101.3      96.0
prof_valid      out          --        --        --        --
re_data         in        363.7     368.3      33.2      39.6
re_ready        out       405.6     298.8     112.9     119.3
re_valid        in        461.4     513.4      92.1      56.1
rst_n           in        301.5     467.1     102.2      56.1
scan_en         in           --        --        --        --
scan_in         in        182.3     193.8     146.6     100.9
scan_mode       in           --        --        --        --
scan_out        out       145.0      93.4     249.7     250.8
stat_overflow   out       379.1     386.5     169.8     134.0
stat_ready      out       511.2     489.7      78.3      76.6
=============== ===== ========= ========= ========= =========
