# chest: DMRS channel estimator subsystem

`chest` estimates the uplink channel of transform-precoded PUSCH from its DMRS symbols for 16 receive streams,
in ASAP7 at 1228.8 MHz. Four identical hardened partitions `chest_partition` each serve four streams; the top
level generates the Zadoff-Chu and table references, broadcasts them in lockstep, combines the four delay
profiles, refits the timing offset and re-centres the second windowing pass. The plan is in
`doc/specification.rst`, the ports, registers and arithmetic in `doc/interface.rst`.

![routed subsystem](runs/pictures/chest_routed.png)

## Status

The subsystem is **not signed off**. Both levels are built at full size from RTL to GDS and hand-off views
by `make`, and `signoff run` was run in full at both levels (run 04 in `runs/`, whose figures landed
at commit `0f396ff`). `make signoff` has not yet been run end to end from a clean checkout; run 04 ran
its stages and checks one by one.

- `chest_partition`: **SIGNOFF OPEN**, 26 checks pass; open are `ir` (static drop 1.41% against 0.5%)
  and `electrical` (13 pins at SS and 27 at FF over the 320 ps slew limit, worst 0.348 ns).
- `chest`: the whole run gave **SIGNOFF FAIL**. Its misses are listed in `signoff/pending`: hold -0.3 ps
  at FF on two endpoints, 56 pins over the slew limit, 60 unbuffered ports and one M5 short at
  `scan_in[12]` (the top's ECO stage stopped on that net, so the top is its detailed-route database
  without ECO), two structure and one reset crossing item, the bump points of the IR run, gate-level
  runs stopped by partition assertions, and the partition's open run. Checks such as equiv, lvs,
  clocks, sdc, constrained, corners, power, bench, coverage and mutants pass. The top's drc and record
  had not finished when these figures were written.
- Flat timing across both levels (`scripts/flat_timing.sh`, both modes, both corners, all four
  instances): setup +5.56 ps, hold -0.31 ps at FF on the top's own path into the profile SRAM. Each
  instance's own paths meet (+10.15 ps setup, +6.04 ps hold), and every partition port meets (worst
  port setup +56.9 ps on `u_partition1/bc_in_data[15]`, worst hold +32.3 ps on
  `u_partition3/bc_out_data[19]`). The report is kept in `runs/04_flat_timing/` for the single rebudget.
- The RTL is **frozen at commit `0919ad6`**. From here on an RTL change needs a reason from a report, a
  review or a failing test.

Every open item stands in `signoff/pending` with its figure. The main open work is the partition's
grid over its macros (IR drop), slew margin in the ECO, the partition outline (44.86% routed
utilization against 54%), the partition's two RTL assertions that fire on random register contents in
the top's gate-level run, and the single rebudget from the first flat result, whose report is kept in
`runs/04_flat_timing/`.

## Targets and results

The table gives each target of the specification against its measured figure and the run that gave it.
All timing is with extracted parasitics at the slow corner (setup) and fast corner (hold), 5% OCV. The
SRAM macros have typical-only timing views, so paths through them, and power and IR figures, are
estimates.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Setup, slow corner, 25 ps uncertainty | slack >= 0 | partition +3.9 ps; top +5.6 ps | `signoff`, run 04 |
| Hold, fast corner, 8 ps uncertainty | slack >= 0 | partition +6.0 ps; top -0.3 ps (miss, 2 endpoints) | `signoff`, run 04 |
| Flat setup and hold, every instance | slack >= 0 | setup +5.56 ps, hold -0.31 ps (miss); instances +10.15 / +6.04 ps | `scripts/flat_timing.sh`, run 04 |
| Subband interval | at most 640 cycles | 640 | bench `workload` |
| Symbol, first RE to last estimate | at most 43,840 cycles | 34,293 | bench `workload` |
| Broadcast to all four partitions | same cycle, at most 4 cycles | 4, skew 0 | `scripts/check_latency.sh` |
| Refit loop | at most 24 cycles | 11 | `scripts/check_latency.sh` |
| SLVT share | at most 32% of cells | partition 0.5%, top 0.4% | `scripts/check_vt.tcl`, run 04 |
| Partition utilization | 54% routed | 44.86% (miss) | `scripts/check_utilization.tcl`, run 04 |
| Subsystem outline | about 1.2:1, long side south | 365.04 x 304.56 um, 1.199 | `scripts/check_outline.tcl`, run 04 |
| Plain channel between partitions | at most 12 um | 10.80 um | `scripts/check_outline.tcl`, run 04 |
| Routing layers | partition M1-M5, top M1-M7, power M8-M9 | routed so; partition clean, top 1 M5 short (miss) | `signoff` routing, run 04 |
| Static IR drop | 0.5% partition, 2.0% top | partition 1.41% (miss); top not measured (bump points off the straps) | `signoff` ir, run 04 |
| Clock tree, partition | skew at port registers | insertion 266 ps SS, skew 43.7 ps | `scripts/clock_report.tcl`, run 04 |
| Clock tree, top | partitions' registers with the top's | top registers 379.8 ps, partitions' registers 385.6 ps at SS (+5.8), 248.2 against 225.7 ps at FF | `scripts/clock_report.tcl`, run 04 |
| Scan chains | every chain shifts | partition 4 of 4, top 20 of 20 (PASS) | `scripts/check_scan.sh`, run 04 |
| Cells after synthesis | 81,000 partition, 45,000 top (size check) | 65,205 and 41,112 | run 04 |
| Testbench, coverage, mutants | BENCH PASS, 90% | pass at both levels | `signoff` |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `rtl/sim/` own models of the SRAM macros |
| `model/` | bit-exact reference model in Python |
| `tests/cases/` | generated testbench cases, target-check cases and the flat-timing bad input |
| `tb/` | self-checking testbench; `tb/latency/` latency monitor; `tb/scan/` scan shift; `tb/xprop/` four-state reset check; `tb/unit/` engine unit test |
| `constraints/` | SDC for each level and mode |
| `flow/` | synthesis settings and the Tcl stages from floorplan to ECO, extraction and views |
| `scripts/` | the project's own checks: scan, four-state reset, targets, latencies, clock report, flat timing |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `doc/` | specification, interface, budgets, design review, integration notes |
| `runs/` | table of runs, records of runs that decided something, pictures, `signoff.csv` |

## Tools

The project needs the installed `signoff` command (the project's sign-off), OpenROAD, OpenROAD-flow-scripts in
`$FLOW_HOME`, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout and Python 3. `.ci/run` installs
what is missing.

## Commands

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: lock, design, bench, mutants and coverage at both levels, the partition flow through global placement with its early sign-off and floorplan check, the top's synthesis with its early sign-off, and the target checks on their own cases |
| `make views-partition` | partition from synthesis to GDS, LEF, Liberty of each corner, netlist, SPEF and SDC |
| `make views-top` | top level to GDS, netlist, SPEF and SDC, on the routed partition's views |
| `make signoff` | every level from a clean checkout, `signoff run` at both levels and the project's own checks |

Stages rerun only when the content of their inputs changes. Runs use 8 threads (`THREADS=8`); the flow
repeats exactly at a fixed thread count.
