# chest: DMRS channel estimator subsystem

`chest` estimates the uplink channel of transform-precoded PUSCH from its DMRS symbols for 16 receive streams,
in ASAP7 at 1228.8 MHz. Four identical hardened partitions `chest_partition` each serve four streams; the top
level generates the Zadoff-Chu and table references, broadcasts them in lockstep, combines the four delay
profiles, refits the timing offset and re-centres the second windowing pass. The plan is in
`doc/specification.rst`, the ports, registers and arithmetic in `doc/interface.rst`, and what chip integration
needs in `doc/integration.rst`.

![routed subsystem](runs/pictures/chest_routed.png)

## Targets and results

The table gives each target of the specification against its measured figure and the run that gave it.
Timing is with extracted parasitics at the slow corner (setup) and fast corner (hold), 5% OCV. The SRAM
macros have typical-only timing views, so paths through them, and the power and IR figures, are estimates.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Setup, slow corner, 25 ps uncertainty | slack >= 0 | partition +12.0 ps; top +7.9 ps | `signoff`, run 06 |
| Hold, fast corner, 8 ps uncertainty | slack >= 0 | partition +6.0 ps; top +9.5 ps | `signoff`, run 06 |
| Flat setup and hold, every instance, budget version 2 | slack >= 0 | whole design +7.87 ps setup, +6.03 ps hold; each instance +12.05 / +6.03 ps; every port meets (worst +89.4 / +32.2 ps) | `scripts/flat_timing.sh`, run 06 |
| Subband interval | at most 640 cycles | 640 | bench `workload`, run 06 |
| Symbol, first RE to last estimate | at most 43,840 cycles | 34,293 | bench `workload`, run 06 |
| Broadcast to all four partitions | same cycle, at most 4 cycles | 4, skew 0 | `scripts/check_latency.sh`, run 06 |
| Refit loop | at most 24 cycles | 11 | `scripts/check_latency.sh`, run 06 |
| SLVT share | at most 32% of cells | partition 0.7%, top 0.6% | `scripts/check_vt.tcl`, run 06 |
| Partition utilization | 54% routed, within 2 points | 53.90% | `scripts/check_utilization.tcl`, run 06 |
| Partition outline | at most 18,300 um2 | 133.92 x 133.92 um, 17,935 um2 | `signoff` goals, run 06 |
| Subsystem outline | at most 94,800 um2, about 1.2:1, long side south | 334.80 x 278.64 um, 93,289 um2, 1.202 | `scripts/check_outline.tcl`, run 06 |
| Plain channel between partitions | at most 12 um | 10.78 um | `scripts/check_outline.tcl`, run 06 |
| Routing layers | partition M1-M5, top M1-M7, power M8-M9 | routed so, no marker at either level | `signoff` routing, run 06 |
| DRC and LVS | no class beyond a stock block's | partition pass; top pass (191 of 952 windows); LVS passes at both levels | `signoff` drc and lvs, run 06 |
| Static IR drop | 0.5% partition, 2.0% top | partition 0.45% VDD, 0.46% VSS; top 1.38% VDD, 1.83% VSS | `signoff` ir, run 06 (estimate) |
| Pin slew | at most 320 ps | partition 336 ps at FF on 18 pins of one net (miss); top passes | `signoff` electrical, run 06 |
| Clock-pin slew at TT | at most 60 ps | partition 29.4 ps; top passes | `signoff` clocks, run 06 |
| Port-register skew | within 40.7 ps of the mean | partition 29.0 ps at SS | `signoff` clocks, run 06 |
| Clock tree | partitions' registers with the top's | top registers 322.8 ps, partitions' registers 343.6 ps at SS (means); 205.9 against 228.0 ps at FF | `scripts/clock_report.tcl`, run 06 |
| Power on the workload | (reported) | partition 53.67 mW; top 263.3 mW (whole subsystem) | `signoff` power, run 06 (estimate) |
| Scan chains | every chain shifts | partition 4 of 4 (1,115 flip-flops each); top 20 of 20 (90 to 1,953 flip-flops) | `scripts/check_scan.sh`, run 06 |
| Four-state reset check | no control output unknown after reset | pass at both levels (11 of 11) | `scripts/check_xprop.sh`, run 06 |
| Cells after synthesis | 81,000 partition, 45,000 top (size check) | 65,026 and 41,241 | `signoff` size, run 06 |
| Testbench, coverage, mutants | pass | partition pass; top pass | `signoff`, run 06 |

## Status

The subsystem is **not signed off**. Run 06 rebuilt the partition from its power grid and the top from its
floorplan; the figures above come from its final databases, built from commit `f69414a` (records in
`runs/06_closure.rst`, excerpts in `runs/06_reports/`). Release 1.0 is commit `99c2a83`, tagged `v1.0`: the
design as it stands, with the pending list of its release runs.

- `chest_partition`: **SIGNOFF OPEN**, 27 checks pass (commit `c8409e2`). Open is `electrical`: the 80 loads
  of one net in the stage-5 multiplier reach 322 ps of slew at SS and 336 ps at FF against 320 ps, because
  the ECO rounds repair slew without the routed wires. Setup +12.0 ps, hold +6.0 ps, static drop 0.45% and
  0.46%, clock-pin slew 29.4 ps.
- `chest`: **SIGNOFF FAIL** on `record` alone, with `levels` open (commit `99c2a83`, 28 checks pass). The top's
  own checks all pass: setup +7.9 ps, hold +9.5 ps, static drop 1.38% on VDD and 1.83% on VSS, DRC on 191 of
  952 windows, LVS, electrical, clocks and crossings. `levels` waits for the partition. `record` fails because
  the make's top run, which was to write run 06's figures to `runs/signoff.csv`, was stopped, so later runs
  compare their setup slack with run 05's recorded -82.1 ps.
- Flat timing across both levels with port budget version 2 (`scripts/flat_timing.sh`, both modes, slow and
  fast corners, all four instances): **met**. Whole design +7.87 ps setup and +6.03 ps hold; each instance's own
  paths +12.05 / +6.03 ps; worst ports +89.4 ps setup (`u_partition3/scan_out[2]`) and +32.2 ps hold
  (`u_partition3/re_data[13]`). Report in `runs/06_flat_timing/`, tables in `doc/budgets.rst`, section 6.
- `signoff run --release`: partition SIGNOFF FAIL on `electrical`; top SIGNOFF FAIL on `levels` and `record`
  (section 5 of the run record).

Every open item stands in `signoff/pending` with its figure and cause. The make's sign-off runs of run 06
read the pending list of run 05 and failed on its stale rows; each level was run again with the list brought
up to date, and the top's make run was stopped in its DRC check (run record, section 5).

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `rtl/sim/` own models of the SRAM macros |
| `model/` | bit-exact reference model in Python |
| `tests/cases/` | generated testbench cases, target-check cases and the bad inputs of the project's checks |
| `tb/` | self-checking testbench; `tb/latency/` latency monitor; `tb/scan/` scan shift; `tb/xprop/` four-state reset check; `tb/unit/` engine unit test |
| `constraints/` | SDC for each level and mode; the partition's budget version 1 in the `_v1` files, version 2 in the others |
| `flow/` | synthesis settings and the Tcl stages from floorplan to ECO, extraction and views |
| `scripts/` | the project's own checks (scan, four-state reset, targets, latencies, clock report, flat timing, view read-back) and the budget derivation |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `doc/` | specification, interface, budgets, design review, integration notes |
| `runs/` | table of runs, records of runs that decided something, pictures, `signoff.csv` |

## Tools

The project needs the installed `signoff` command (the project's sign-off), OpenROAD and OpenSTA, OpenROAD-flow-scripts
in `$FLOW_HOME`, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout and Python 3. `.ci/run` installs
what is missing.

## Commands

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: lock, design, bench, mutants and coverage at both levels, the partition flow through global placement with its early sign-off and floorplan check, the top's synthesis with its early sign-off, and the project's checks on their own good and bad inputs |
| `make views-partition` | partition from synthesis to GDS, LEF, Liberty of each corner, netlist, SPEF and SDC |
| `make views-top` | top level to GDS, netlist, SPEF and SDC, on the routed partition's views |
| `make views` | both levels, the hand-off set gathered in `build/views` and each view read back by `scripts/check_views.sh` |
| `make -j2 signoff` | both levels, `signoff run` at each level with `--record`, and the project's own checks; `signoff-partition` and `signoff-top` run one level's steps |

Stages rerun only when the content of their inputs changes. Run 06 used 10 threads (`THREADS=10`) for the
partition and the top's routing and 4 for the top's placement; the thread count is left out of the stage keys,
and a rebuild at another count is not compared.

## Views

`make views` gathers the hand-off set: the subsystem GDS, the partition's LEF abstract, its Liberty views at
the slow, typical and fast corners (each written in a session of its own), the netlists and SPEF of both
levels, the written SDC of both levels and modes, and `constraints/` with both budget versions.
`doc/integration.rst`, section 8, describes each. `make views` read every view of run 06 back and passed.
