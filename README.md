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
| Setup, slow corner, 25 ps uncertainty | slack >= 0 | partition +12.2 ps; top +7.4 ps | `signoff`, run 07 |
| Hold, fast corner, 8 ps uncertainty | slack >= 0 | partition +6.0 ps; top +10.0 ps | `signoff`, run 07 |
| Flat setup and hold, every instance, budget version 2 | slack >= 0 | whole design +7.42 ps setup, +6.03 ps hold; each instance +12.16 / +6.03 ps; every port meets (worst +85.9 / +31.4 ps) | `scripts/flat_timing.sh`, run 07 |
| Subband interval | at most 640 cycles | 640 | bench `workload`, run 07 |
| Symbol, first RE to last estimate | at most 43,840 cycles | 34,293 | bench `workload`, run 07 |
| Broadcast to all four partitions | same cycle, at most 4 cycles | 4, skew 0 | `scripts/check_latency.sh`, run 07 |
| Refit loop | at most 24 cycles | 11 | `scripts/check_latency.sh`, run 07 |
| SLVT share | at most 32% of cells | partition 0.7%, top 0.6% | `scripts/check_vt.tcl`, run 07 |
| Partition utilization | 54% routed, within 2 points | 53.91% | `scripts/check_utilization.tcl`, run 07 |
| Partition outline | at most 18,300 um2 | 133.92 x 133.92 um, 17,935 um2 | `signoff` goals, run 07 |
| Subsystem outline | at most 94,800 um2, about 1.2:1, long side south | 334.80 x 278.64 um, 93,289 um2, 1.202 | `scripts/check_outline.tcl`, run 07 |
| Plain channel between partitions | at most 12 um | 10.78 um | `scripts/check_outline.tcl`, run 07 |
| Routing layers | partition M1-M5, top M1-M7, power M8-M9 | routed so, no marker at either level | `signoff` routing, run 07 |
| DRC and LVS | no class beyond a stock block's | partition pass; top pass (191 of 952 windows); LVS passes at both levels | `signoff` drc and lvs, run 07 |
| Static IR drop | 0.5% partition, 2.0% top | partition 0.45% VDD, 0.46% VSS; top 1.38% VDD, 1.83% VSS | `signoff` ir, run 07 (estimate) |
| Pin slew | at most 320 ps | partition 257 ps; top 269 ps (worst of all corners) | `signoff` electrical, run 07 |
| Clock-pin slew at TT | at most 60 ps | partition 29.4 ps; top passes | `signoff` clocks, run 07 |
| Port-register skew | within 40.7 ps of the mean, 30.7 ps with the flow's margin | partition 27.1 ps at SS, 25.2 ps at TT, 23.7 ps at FF (runs 07 and 08); top of run 08 14.5 ps at SS and 10.0 ps at FF on estimated wires, routed figure not yet measured | `signoff` clocks, run 08; top from its clock-tree stage (estimate) |
| Clock tree | partitions' registers with the top's | top registers 323.7 ps, partitions' registers 344.6 ps at SS (means); 206.2 against 228.8 ps at FF | `scripts/clock_report.tcl`, run 07 |
| Power on the workload | (reported) | partition 53.67 mW; top 263.3 mW (whole subsystem) | `signoff` power, run 07 (estimate) |
| Scan chains | every chain shifts | partition 4 of 4 (1,115 flip-flops each); top 20 of 20 (90 to 1,953 flip-flops) | `scripts/check_scan.sh`, run 07 |
| Four-state reset check | no control output unknown after reset | pass at both levels (11 of 11) | `scripts/check_xprop.sh`, run 07 |
| Cells after synthesis | 81,000 partition, 45,000 top (size check) | 65,026 and 41,241 | `signoff` size, run 07 |
| Testbench, coverage, mutants | pass | partition pass; top pass | `signoff`, run 07 |

## Status

The figures in the table above are those of run 07 (commit `0028b50`), in which both levels gave **SIGNOFF
PASS**. Run 07 is not yet a release. A clean rebuild of `56b8b45` with `make -j2 signoff THREADS=10
SIGNOFF_JOBS=5` gave the partition again with run 07's figures exactly, but placed the top at 10 threads
where run 07 had placed it at 4, and that top failed sign-off on one port register 49.1 ps from the mean at
SS (limit 40.7 ps). Run 08 (`runs/08_release.rst`) answers it:

- Every stage's thread count is fixed in the Makefile and keyed.
- The top's clock-tree stage balances the port registers to 15 ps of the mean and sizes the trunk buffer
  that the ECO rounds used to upsize. A check after each ECO round and on the final database stops the flow
  above 30.7 ps.
- `make views` also writes the subsystem's own LEF abstract and Liberty models.
- The testbench checks that `est_data` holds between estimates and has a full-scale run.

State of run 08, built on an empty build folder with the flow of commit `3f58ed1`:

- `chest_partition`: rebuilt with run 07's figures exactly (setup +12.162 ps, hold +6.034 ps, 53.668 mW,
  8,202.9 um2). `signoff run` with `--record` gave **SIGNOFF PASS** (28 checks), and `signoff run --release`
  gave **SIGNOFF PASS** (29 checks, `record` among them). Scan, SLVT and utilization passed.
- `chest`: the clock tree holds the port registers within 14.5 ps of the mean at SS and 10.0 ps at FF on
  estimated wires. Before balancing, the tree builder left `g_lane[3].u_lane/pin_est_data[10]`, the register
  of the rebuild's failure, 48.6 ps early. Routing was still running when
  this commit was made, so the top of the current flow has no final database and no sign-off run.
- Release 1.1 is not made. Release 1.0 (commit `99c2a83`, tag `v1.0`) is run 06's design and is not signed
  off. `signoff run --release` has not been run at the top, and `bash .ci/run` was not run on a clean clone
  of this commit.

Known weaknesses: the ECO rounds' design repair runs without a parasitics estimate (EST-0027), the split
stage's 150 ps wire rule has no margin study, the top's ECO rounds lose part of their repair in legalization
and routing, and the mutants check leaves survivors that the run record lists with their analysis.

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
| `make views-top` | top level to GDS, netlist, SPEF and SDC, on the routed partition's views, and the subsystem's own LEF abstract and Liberty timing model at each corner |
| `make views` | both levels, the hand-off set gathered in `build/views` and each view read back by `scripts/check_views.sh` |
| `make -j2 signoff` | both levels, `signoff run` at each level with `--record`, and the project's own checks; `signoff-partition` and `signoff-top` run one level's steps |

Stages rerun only when the content of their inputs changes. Each stage's thread count is fixed in the
Makefile and is part of its key: 10 for the partition and for the top from its clock tree on, and 4 for the
top's three placement stages, which gave another database at 10. Sign-off runs at 5 jobs. A count given on
the command line changes nothing, so `make -j2 signoff` from a clean checkout builds the same databases.

## Views

`make views` gathers the hand-off set: the subsystem GDS, the LEF abstract and the Liberty timing views of
both levels at the slow, typical and fast corners (each written in a session of its own), the netlists, DEF
and SPEF of both levels, the written SDC of both levels and modes, and `constraints/` with both budget
versions. The subsystem's abstract gives its M8 and M9 grid as the supply pins and obstructs M1 to M7 only,
so the SoC can route over it between the straps. Its timing models rest on the SRAMs' typical-only views, so
their figures are estimates. `doc/integration.rst`, section 8, describes each view. `make views` read every
view of run 07 back and passed (commit `77c47b1`). The subsystem's abstract and timing models were added
after run 07 and have not yet been written from a final database.
