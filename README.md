# chest: DMRS channel estimator subsystem

`chest` estimates the uplink channel of transform-precoded PUSCH from its DMRS symbols for 16 receive streams,
in ASAP7 at 1228.8 MHz. Four identical hardened partitions `chest_partition` each serve four streams; the top
level generates the Zadoff-Chu and table references, broadcasts them in lockstep, combines the four delay
profiles, refits the timing offset and re-centres the second windowing pass. The plan is in
`doc/specification.rst`, the ports, registers and arithmetic in `doc/interface.rst`, and what chip integration
needs in `doc/integration.rst`.

![routed subsystem](runs/pictures/chest_routed.png)

## Status

The subsystem is **not signed off**. Run 05 rebuilt both levels with port budget version 2 and the new
outline, and `signoff run` ran in full at both levels from commit `365b699` with a clean tree; the figures
below come from that run (records in `runs/05_closure.rst`, excerpts in `runs/05_reports/`). It was started
as one `make -j2 signoff` and finished as `make signoff-partition` and `make signoff-top` from the same
commit, because the first invocation was stopped during the partition's run, when its clock-pin slew item had to join the pending list (sections 3 and 4 of the run record).

- `chest_partition`: **SIGNOFF OPEN**, 26 checks pass. Open are `ir` (static drop 0.99% on VDD and 1.14%
  on VSS against 0.5%, beside the macros' halos) and `clocks` (2 of 4,460 clock pins at 63.1 ps of slew at the
  typical corner against 60 ps). Setup +11.3 ps, hold +5.8 ps; side 133.92 um; routed utilization 53.83%.
- `chest`: **SIGNOFF FAIL**. `slack` fails at setup -82.1 ps on 28 endpoints of the reference rotator,
  because the top had one ECO round where the partition needed two, and `ir` at 3.87% on VDD and 4.68% on
  VSS against 2.0%; `levels` is open while the partition is. `drc` fails on 761 M6 width and 129 V7 enclosure markers at the via stacks from M5 to the M8 straps. The other 25 checks pass, among them crossings, structure, electrical, routing, gatesim, LVS and clocks. Hold +10.0 ps; die 334.80 x
  278.64 um.
- Flat timing across both levels with port budget version 2 (`scripts/flat_timing.sh`, both modes, slow
  and fast corners, all four instances): every partition port of every instance meets (worst setup port
  +108.5 ps on `u_partition2/scan_out[0]`, worst hold port +14.4 ps on `u_partition3/re_data[24]`), and
  each instance's own paths meet (+11.29 ps setup, +6.04 ps hold). The whole design misses setup by
  82.1 ps on the top's own rotator paths; whole-design hold is +6.04 ps. Report in `runs/05_flat_timing/`,
  before-and-after tables in `doc/budgets.rst`, section 6.

Within `make signoff-top`, the scan, four-state, SLVT and outline checks passed, and its latency step failed
because a copy of `scripts/check_latency.sh` started by hand beside it shared its build folder; that copy, at
the same commit, passed (broadcast 4 cycles with skew 0, refit 11 cycles). `make signoff-top`'s flat timing step ran and reported the whole-design setup miss above; a copy run beside it gave identical figures.

Every open item stands in `signoff/pending` with its figure and cause. The open work is a second ECO round at the top (setup),
the static drop at both levels (the partition's rails beside the macros' halos, the top's feed into each
partition), the width of the top's via stacks from M5 to M8 (DRC), and two clock pins of one partition leaf
that need a leaf buffer of their own.

## Targets and results

The table gives each target of the specification against its measured figure and the run that gave it.
Timing is with extracted parasitics at the slow corner (setup) and fast corner (hold), 5% OCV. The SRAM
macros have typical-only timing views, so paths through them, and the power and IR figures, are estimates.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Setup, slow corner, 25 ps uncertainty | slack >= 0 | partition +11.3 ps; top -82.1 ps (miss, 28 endpoints) | `signoff`, run 05b |
| Hold, fast corner, 8 ps uncertainty | slack >= 0 | partition +5.8 ps; top +10.0 ps | `signoff`, run 05b |
| Flat setup and hold, every instance, budget version 2 | slack >= 0 | whole design -82.14 ps setup (miss, top's own paths), +6.04 ps hold; each instance +11.29 / +6.04 ps; every port meets (worst +108.5 / +14.4 ps) | `scripts/flat_timing.sh`, run 05b |
| Subband interval | at most 640 cycles | 640 | bench `workload`, run 05b |
| Symbol, first RE to last estimate | at most 43,840 cycles | 34,293 | bench `workload`, run 05b |
| Broadcast to all four partitions | same cycle, at most 4 cycles | 4, skew 0 | `scripts/check_latency.sh`, run 05b (beside `make signoff-top`, see below) |
| Refit loop | at most 24 cycles | 11 | `scripts/check_latency.sh`, run 05b (beside `make signoff-top`) |
| SLVT share | at most 32% of cells | partition 0.6%, top 0.4% | `scripts/check_vt.tcl`, run 05b |
| Partition utilization | 54% routed, within 2 points | 53.83% | `scripts/check_utilization.tcl`, run 05b |
| Partition outline | at most 18,300 um2 | 133.92 x 133.92 um, 17,935 um2 | `signoff` goals, run 05b |
| Subsystem outline | at most 94,800 um2, about 1.2:1, long side south | 334.80 x 278.64 um, 93,289 um2, 1.202 | `scripts/check_outline.tcl`, run 05b |
| Plain channel between partitions | at most 12 um | 10.78 um | `scripts/check_outline.tcl`, run 05b |
| Routing layers | partition M1-M5, top M1-M7, power M8-M9 | routed so, no marker at either level | `signoff` routing, run 05b |
| DRC and LVS | no class beyond a stock block's | partition pass; top DRC fails (M6.W.2, V7.M7.EN.1), LVS passes | `signoff` drc and lvs, run 05b |
| Static IR drop | 0.5% partition, 2.0% top | partition 0.99% VDD, 1.14% VSS (miss); top 3.87%, 4.68% (miss) | `signoff` ir, run 05b (estimate) |
| Clock-pin slew at TT | at most 60 ps | partition 63.1 ps on 2 pins (miss); top passes | `signoff` clocks, run 05b |
| Clock tree | partitions' registers with the top's | top registers 354.1 ps, partitions' registers 366.2 ps at SS; 212.6 against 237.2 ps at FF | `scripts/clock_report.tcl`, run 05b |
| Power on the workload | (reported) | partition 53.2 mW; top 261.5 mW (whole subsystem) | `signoff` power, run 05b (estimate) |
| Scan chains | every chain shifts | partition 4 of 4 (1,115 flip-flops each); top 20 of 20 (1,115 to 1,953 flip-flops) | `scripts/check_scan.sh`, run 05b |
| Four-state reset check | no control output unknown after reset | pass at both levels (11 of 11) | `scripts/check_xprop.sh`, run 05b |
| Cells after synthesis | 81,000 partition, 45,000 top (size check) | 65,026 and 41,241 | `signoff` size, run 05b |
| Testbench, coverage, mutants | pass | partition pass; top pass | `signoff`, run 05b |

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

Stages rerun only when the content of their inputs changes. Runs use 8 threads (`THREADS=8`); the flow
repeats exactly at a fixed thread count.

## Views

`make views` gathers the hand-off set: the subsystem GDS, the partition's LEF abstract, its Liberty views at
the slow, typical and fast corners (each written in a session of its own), the netlists and SPEF of both
levels, the written SDC of both levels and modes, and `constraints/` with both budget versions.
`doc/integration.rst`, section 8, describes each. `make views` read every view of run 05 back and passed.
