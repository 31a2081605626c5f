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

Flat timing of run 04 used version 1, and flat timing of run 06, the
final run, version 2 on the rebuilt partition and top (both modes, slow
and fast corners, ``scripts/flat_timing.sh``). Every port of every instance
meets in both runs. The worst setup port of run 06 is ``scan_out[2]`` of
``u_partition3`` at +89.4 ps at the slow corner, and the worst hold port
``re_data[13]`` of ``u_partition3`` at +32.2 ps at the fast corner. Each
instance's own paths meet at +12.05 ps setup and +6.03 ps hold, and the
whole design at +7.87 ps setup and +6.03 ps hold. Run 05's flat timing,
also with version 2, is kept in ``runs/05_flat_timing``. The full per-port
reports are ``runs/04_flat_timing`` and ``runs/06_flat_timing``. The tables
below are written by ``scripts/budget_tables.py`` from the two runs;
``scan_en`` and ``scan_mode`` are held by case analysis and have no path.

Slack of each bus of ``u_partition0``, in ps, worst of both modes and corners:

=============== ===== ========= ========= ========= =========
Bus             Dir   Setup v1  Setup v2  Hold v1   Hold v2
=============== ===== ========= ========= ========= =========
bc_clear        in        209.3     383.8     159.2     103.4
bc_in_data      in         79.6     306.0      87.8      53.0
bc_in_pass      in        210.9     349.2     150.4     123.3
bc_in_start     in        143.6     430.6     184.3      75.3
bc_in_valid     in        116.8     447.8     187.9      82.6
bc_out_data     in         74.2     331.3     112.8      69.8
bc_out_pass     in        198.4     384.2     177.3     109.1
bc_out_start    in        258.1     331.4     153.2     140.7
bc_out_valid    in        308.7     444.3      87.4      90.2
bc_ue           in        182.3     406.3     164.5      96.8
est_data        out       468.2     402.1      44.4      73.7
est_valid       out       519.3     407.5      74.8     124.3
prof_data       out       260.7     385.0      96.1      90.3
prof_valid      out       559.7     420.0      53.8     115.6
re_data         in        381.1     449.4      33.8      37.2
re_ready        out       401.0     276.9     111.0     146.4
re_valid        in        417.6     557.3     108.5      40.7
rst_n           in        282.7     484.5     118.8      58.3
scan_en         in           --        --        --        --
scan_in         in        185.3     239.1     123.9      74.3
scan_mode       in           --        --        --        --
scan_out        out       197.4     132.4     204.8     228.6
stat_overflow   out       385.4     425.6     162.8     125.7
stat_ready      out       518.1     493.1      70.3      84.7
=============== ===== ========= ========= ========= =========

Slack of each bus of ``u_partition1``, in ps, worst of both modes and corners:

=============== ===== ========= ========= ========= =========
Bus             Dir   Setup v1  Setup v2  Hold v1   Hold v2
=============== ===== ========= ========= ========= =========
bc_clear        in        197.1     375.7     170.5     110.8
bc_in_data      in         56.9     307.4      83.0      48.5
bc_in_pass      in        203.1     350.7     157.8     121.6
bc_in_start     in        129.1     421.6     197.4      83.7
bc_in_valid     in        101.7     428.3     201.5     101.0
bc_out_data     in         88.7     318.4     120.0      75.8
bc_out_pass     in        190.4     384.6     184.7     108.4
bc_out_start    in        250.6     332.5     160.9     139.3
bc_out_valid    in        297.9     433.0      97.6     100.0
bc_ue           in        168.3     398.1     170.7     107.9
est_data        out       463.2     417.6      44.8      91.4
est_valid       out       447.0     328.6     104.6     155.3
prof_data       out       223.6     339.4     119.4     119.9
prof_valid      out          --        --        --        --
re_data         in        243.8     393.8      69.3      61.1
re_ready        out       368.8     243.9     125.1     158.6
re_valid        in        482.9     542.3      84.7      46.5
rst_n           in        282.4     485.5     118.9      57.1
scan_en         in           --        --        --        --
scan_in         in        205.8     267.2      90.2      67.3
scan_mode       in           --        --        --        --
scan_out        out       160.8     104.8     207.4     219.3
stat_overflow   out       345.9     376.7     179.2     150.7
stat_ready      out       471.3     438.6      91.2     107.3
=============== ===== ========= ========= ========= =========

Slack of each bus of ``u_partition2``, in ps, worst of both modes and corners:

=============== ===== ========= ========= ========= =========
Bus             Dir   Setup v1  Setup v2  Hold v1   Hold v2
=============== ===== ========= ========= ========= =========
bc_clear        in        228.1     328.6     158.1     147.7
bc_in_data      in        152.9     355.9      43.0      51.8
bc_in_pass      in        204.9     410.4     155.9      94.4
bc_in_start     in        152.3     390.0     183.6      91.4
bc_in_valid     in        123.0     409.4     186.5      95.1
bc_out_data     in        218.7     362.7      74.3      45.6
bc_out_pass     in        209.5     375.6     166.7      94.7
bc_out_start    in        249.8     422.7     161.8      99.4
bc_out_valid    in        306.8     403.2      88.8     103.3
bc_ue           in        171.2     352.8     170.9     113.6
est_data        out       481.0     458.5      40.6      68.9
est_valid       out       476.6     425.9      97.8     116.0
prof_data       out       210.2     334.4     125.6      95.4
prof_valid      out          --        --        --        --
re_data         in        224.8     317.6      71.5      70.6
re_ready        out       395.0     273.1     119.2     146.2
re_valid        in        404.1     513.4     115.3      50.1
rst_n           in        300.7     470.1     102.6      50.2
scan_en         in           --        --        --        --
scan_in         in        138.9     229.6     115.3      73.8
scan_mode       in           --        --        --        --
scan_out        out       121.1     109.6     247.3     221.7
stat_overflow   out       341.2     370.9     191.8     160.8
stat_ready      out       441.2     442.3     116.5     115.5
=============== ===== ========= ========= ========= =========

Slack of each bus of ``u_partition3``, in ps, worst of both modes and corners:

=============== ===== ========= ========= ========= =========
Bus             Dir   Setup v1  Setup v2  Hold v1   Hold v2
=============== ===== ========= ========= ========= =========
bc_clear        in        239.8     338.0     147.4     124.2
bc_in_data      in        115.4     291.9      49.4      49.3
bc_in_pass      in        217.0     422.2     144.3      82.6
bc_in_start     in        158.3     400.2     178.2      81.4
bc_in_valid     in        134.6     428.4     176.2      76.4
bc_out_data     in        223.7     372.3      32.3      41.2
bc_out_pass     in        243.8     397.8     101.6      72.6
bc_out_start    in        264.0     435.4     147.0      87.2
bc_out_valid    in        319.9     432.5      76.7      77.8
bc_ue           in        186.8     363.7     160.0     100.5
est_data        out       478.9     439.3      53.9      70.1
est_valid       out       537.7     471.4      72.7      94.1
prof_data       out       286.1     388.9     101.3     102.2
prof_valid      out          --        --        --        --
re_data         in        363.7     371.4      33.2      32.2
re_ready        out       405.6     300.9     112.9     119.6
re_valid        in        461.4     502.8      92.1      57.2
rst_n           in        301.5     471.6     102.2      48.7
scan_en         in           --        --        --        --
scan_in         in        182.3     206.2     146.6     105.0
scan_mode       in           --        --        --        --
scan_out        out       145.0      89.4     249.7     250.1
stat_overflow   out       379.1     359.8     169.8     152.9
stat_ready      out       511.2     462.5      78.3      95.2
=============== ===== ========= ========= ========= =========

