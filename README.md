# chest: DMRS channel estimator subsystem

`chest` estimates the uplink channel of transform-precoded PUSCH from its DMRS symbols for 16 receive streams,
in ASAP7 at 1228.8 MHz. Four identical hardened partitions `chest_partition` each serve four streams; the top
level generates the Zadoff-Chu and table references, broadcasts them in lockstep, combines the four delay
profiles, refits the timing offset and re-centres the second windowing pass. The plan is in
`doc/specification.rst`, the ports, registers and arithmetic in `doc/interface.rst`, and what chip integration
needs in `doc/integration.rst`.

![routed subsystem](runs/pictures/chest_routed.png)

## Targets and results

The table gives each target of the specification against its measured figure and the run that gave it. Every
figure is from run 08, the release run of release 1.1, built by one `make -j2 signoff` from a clean checkout
(`runs/08_release.rst`). Timing is with extracted parasitics at the slow corner (setup) and fast corner (hold),
5% OCV. The SRAM macros have typical-only timing views, so paths through them, and the power and IR figures,
are estimates.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Setup, slow corner, 25 ps uncertainty | slack >= 0 | partition +12.2 ps; top +14.8 ps | `signoff`, run 08 |
| Hold, fast corner, 8 ps uncertainty | slack >= 0 | partition +6.0 ps; top +9.2 ps | `signoff`, run 08 |
| Flat setup and hold, every instance, budget version 2 | slack >= 0 | whole design and each instance +12.16 ps setup, +6.03 ps hold; every port meets (worst +86.0 / +35.0 ps) | `scripts/flat_timing.sh`, run 08 |
| Subband interval | at most 640 cycles | 640 | bench `workload`, run 08 |
| Symbol, first RE to last estimate | at most 43,840 cycles | 34,293 | bench `workload`, run 08 |
| Broadcast to all four partitions | same cycle, at most 4 cycles | 4, skew 0 | `scripts/check_latency.sh`, run 08 |
| Refit loop | at most 24 cycles | 11 | `scripts/check_latency.sh`, run 08 |
| SLVT share | at most 32% of cells | partition 0.7%, top 0.5% | `scripts/check_vt.tcl`, run 08 |
| Partition utilization | 54% routed, within 2 points | 53.91% | `scripts/check_utilization.tcl`, run 08 |
| Partition outline | at most 18,300 um2 | 133.92 x 133.92 um, 17,935 um2 | `signoff` goals, run 08 |
| Subsystem outline | at most 94,800 um2, about 1.2:1, long side south | 334.80 x 278.64 um, 93,289 um2, 1.202 | `scripts/check_outline.tcl`, run 08 |
| Plain channel between partitions | at most 12 um | 10.78 um | `scripts/check_outline.tcl`, run 08 |
| Routing layers | partition M1-M5, top M1-M7, power M8-M9 | routed so, no marker at either level | `signoff` routing, run 08 |
| DRC and LVS | no class beyond a stock block's | no marker at either level (partition 40 of 196 windows, top 191 of 952); LVS passes at both levels | `signoff` drc and lvs, run 08 |
| Static IR drop | 0.5% partition, 2.0% top | partition 0.45% VDD, 0.46% VSS; top 1.38% VDD, 1.83% VSS | `signoff` ir, run 08 (estimate) |
| Pin slew | at most 320 ps | partition 257 ps; top 284 ps (worst of all corners) | `signoff` electrical, run 08 |
| Clock-pin slew at TT | at most 60 ps | partition 29.4 ps; top 31.5 ps | `signoff` clocks, run 08 |
| Port-register skew, `clk` | within 40.7 ps of the mean, 30.7 ps with the flow's margin | partition 27.1 ps at SS, 25.2 ps at TT, 23.7 ps at FF; top 19.6 ps at SS, 13.8 ps at TT, 11.6 ps at FF | `signoff` clocks, run 08 |
| Port-register skew, `hclk` | within 101.7 ps of the mean | top 2.1 ps at SS, 2.1 ps at TT, 2.3 ps at FF | `signoff` clocks, run 08 |
| Clock tree | partitions' registers with the top's | top registers 315.1 ps, partitions' registers 336.5 ps at SS (means); 199.8 against 222.3 ps at FF | `scripts/clock_report.tcl`, run 08 |
| Power on the workload | (reported) | partition 53.67 mW; top 263.25 mW (whole subsystem) | `signoff` power, run 08 (estimate) |
| Scan chains | every chain shifts | partition 4 of 4 (1,115 flip-flops each); top 20 of 20 (90 to 1,953 flip-flops) | `scripts/check_scan.sh`, run 08 |
| Four-state reset check | no control output unknown after reset | pass at both levels (11 of 11) | `scripts/check_xprop.sh`, run 08 |
| Cells after synthesis | 81,000 partition, 45,000 top (size check) | 65,026 and 41,241 | `signoff` size, run 08 |
| Testbench, coverage, mutants | pass | partition pass; top pass; survivors listed in `runs/08_release.rst` | `signoff`, run 08 |

## Status

**The current design** is release 1.1 with one mend in the top's sequencer: at the end of a symbol
`STATUS.BUSY` falls and `STATUS.SYMBOLS` counts up in the same `clk` cycle (interface specification,
section 5.2). Before the mend one cycle read BUSY 0 with the count of the symbol before. The testbench run
`symbol_end` reads `STATUS` in every `clk` cycle across a symbol end and fails on release 1.1's RTL. The
partition's RTL is unchanged, and the top was laid out again from the mended RTL in run 10
(`runs/10_symbol_end.rst`). Run 11 (`runs/11_route_retry.rst`) built both levels again with one
`make -j2 signoff` at commit `9d57c7c` into an empty build folder, with the routing stages' retry below.

| Run 11 | Partition | Top |
|---|---|---|
| `signoff run --record` | **SIGNOFF PASS**, 28 checks | **SIGNOFF PASS**, 29 checks |
| Setup, slow corner | +12.2 ps | +6.1 ps |
| Hold, fast corner | +6.0 ps | +6.7 ps |
| Standard-cell area | 8,202.9 um2 | 5,780.0 um2 |
| Power on the workload (estimate) | 53.67 mW | 263.21 mW |

Run 11 gave run 10's sign-off figures at both levels, every top stage's own timing equalled run 10's, and
the routed pictures of both levels are byte for byte run 10's. The mutants checks left the same survivors.
The other figures of the table above are run 08's, and runs 10 and 11 did not measure them again apart from
what their sign-off checks passed. The project's own checks passed on run 11's databases: scan (4 and 20 chains), four-state reset, SLVT share,
utilization, outline, latency, and flat timing with every instance met (whole design +6.09 ps setup,
+6.03 ps hold). The top's were first run by hand with the Makefile's commands beside the top's
sign-off, and the same `make` then ran them all again and ended with "every step passed".
`signoff run --release` and `make views` were not run on runs 10 or 11.

**Routing stages that end with violations.** From a clean checkout of `7f636cf`, `make -j2 signoff`
stopped on two other machines in the top's load split: detailed routing left one violation after its 64
iterations, and the stage retried only a stop on a pin without an access point. Since `9d57c7c` the ECO
rounds and load splits of both levels run through `flow/route_retry.sh`, which also starts a stage again
from its input when routing leaves violations. `flow/drc_nets.tcl` then lists the nets at or within 1 um
of each violation, and the next attempt routes them again, up to three attempts. In run 11 this machine
routed every stage as run 10 did, the load splits with 0 violations at the first attempt, so the new path
did not run in the build. It ran only in the trials of `runs/11_route_retry.rst`, section 3: on the
partition's real load split, with the first attempt cut to one iteration, 20 violations led to 609 nets
routed again and a clean second attempt. Why the other
machines' routes departed from run 10's is not known, since their logs were not available here.

On commit `9d57c7c`, `bash .ci/run` passed on a clean clone with an empty HOME (11 of 11 steps, about 24
minutes beside the top's detailed routing): lock, design, bench, mutants and coverage at both levels and
for revision 2, the partition's flow to global placement with its early sign-off and floorplan check, and
the top's synthesis with its early sign-off. The later commits change only records and documents.

**Revision 2 has no layout.** It adds `OVERFLOW_LANE` to `STATUS` bits 5:2 and reads `0x43480002` in `ID`
(interface specification, section 7.6), as patches in `eco/` that `make eco-src` applies to a copy of
`rtl/`, `model/` and `tb/`. The copy takes the sequencer mend from `rtl/`, and CI runs its function checks.
Its gate patch (`eco/netlist_revision2.tcl`, placed by `flow/eco_patch.tcl` and drawn by
`flow/eco_picture.tcl`) names nets of the top netlist of release 1.1. It fits only that layout and is not
part of the build or CI. Its stages are those of commit `70d19ca` (`make views-eco`, `make -j2 signoff`).
Run 09 placed and routed it on run 08's top as a trial at `68c9500` (`runs/09_rebuild_and_revision2.rst`).
The trial's netlist gave a new cell and net one name, which `5847fc8` mends, and the mended patch has not
been routed.

**Release 1.1 was not rebuilt.** Run 09 rebuilt its partition from an empty folder byte for byte, with
SIGNOFF PASS and run 08's figures, but the top's clock-tree stage came out another way. It took the macros
in the order of their database handles, which hold memory addresses. Since `818ab09` it takes them in name
order, and two builds of the stage gave the same database. Run 10 is the first top built to the end with it.

Release 1.1's sign-off, as recorded at commit `5e47d42` for run 08's design:

- `make -j2 signoff` from a clean checkout (commit `c2c71b1`, whose stages `5e47d42` shares) gave **SIGNOFF
  PASS** at both levels (partition 28 checks, top 29 checks), and every project check passed (scan, four-state reset, SLVT, utilization, outline, latency and flat timing).
- `signoff run --release`, each level with its own `--out`, gave **SIGNOFF PASS** for `chest_partition`
  (29 checks) and **SIGNOFF PASS** (30 checks, `record` among them) for `chest`.
- `bash .ci/run` passed on a clean clone of `c2c71b1` with an empty HOME (8 of 8 steps, 1,900 s).
- `make views` wrote every view from the final databases and read each one back, the subsystem's own LEF
  abstract and Liberty models among them.

Release 1.0 (commit `99c2a83`) is run 06's design and is not signed off. Run 07 was signed off but
did not rebuild: a clean rebuild of its flow placed the top at another thread count and failed on one port
register 49.1 ps from the mean at SS. Every stage's thread count is now fixed in the Makefile and keyed, and
the top's clock-tree stage balances its port registers to 15 ps of the mean, with a check at 30.7 ps after
each ECO round and on the final database.

Known weaknesses of release 1.1:

- For one `clk` cycle at the end of each symbol, `STATUS` reads BUSY 0 with the count of the symbol before.
  The current design mends it (run 10).
- The ECO rounds' design repair runs without a parasitics estimate (EST-0027), so it sees no wires.
- The split stage's 150 ps wire rule has no margin study.
- The routing stages' retry around leftover violations has not run on a build that needed it: run 11 did
  not, and the failing builds on other machines were not run again. Its 1 um reach has no study, and it
  can take clock nets that pass near a violation. A violation with no net of the stage's input near it
  still stops the stage.
- The top's first ECO round loses about 43 ps of setup in legalization and routing, which the second round
  repairs.
- The ECO rounds still report the trunk buffer `clkbuf_2_3_0_clk_regs` as upsized. The clock-tree stage
  already made it a BUFx16f, and its routed clock-gate pin stays at 104 ps of slew at SS from its wire, so
  the rounds replace it with the same cell and change nothing.
- The mutants check leaves survivors: 19, 103, 104 and 108 at the top and 22 and 102 in the partition.
  Mutant 102 changes the partition's `stat_ready` port, which the top's testbench cannot see at the pins. A
  monitor of the port (`tb/probes/stat_ready_probe.patch`) catches it. It reaches inside `dut`, which the
  main bench must not, so sign-off runs it as an extra bench, which does not count at a release.
- No traffic at the pins can set `STATUS.OVERFLOW` or revision 2's `OVERFLOW_LANE`, since every word that
  the top passes has a free place. Revision 2's bench checks only that they stay 0. A probe that forces words
  into the partitions (`tb/probes/overflow_probe.patch`) checks the rest, run by hand only, since sign-off's
  mutants check cannot build it at the top. The others are argued in `runs/08_release.rst` to change no port, from logs and reasoning, not by proof.
- The workload power split comes from the synthesized netlists' activity with the testbench's own flip-flop
  models, and reads 3.7% (partition) and 6.4% (top) above sign-off's figure.
- The clock-tree stage read the rebuild's failing register 48.6 ps early in one build and 20.8 ps in another,
  on the same placement. The handle order that run 09 found is the likely cause. It is not proved for those
  two builds, whose first log was not kept.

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
| `signoff/` | sign-off configuration, locked limits and the pending list; `chest_common.toml` holds the top's settings that `chest.toml` and `chest_eco.toml` share |
| `eco/` | revision 2 as patches of the RTL, model and testbench, and its hand-written gate patch, which runs at `70d19ca` only |
| `doc/` | specification, interface, budgets, design review, integration notes |
| `runs/` | table of runs, records of runs that decided something, pictures, `signoff.csv` |

## Tools

The project needs the installed `signoff` command (the project's sign-off), OpenROAD and OpenSTA, OpenROAD-flow-scripts
in `$FLOW_HOME`, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout and Python 3. `.ci/run` installs
what is missing.

## Commands

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: lock, design, bench, mutants and coverage at both levels and for revision 2 on the copy that `make eco-src` patches, the partition flow through global placement with its early sign-off and floorplan check, the top's synthesis with its early sign-off, and the project's checks on their own good and bad inputs |
| `make views-partition` | partition from synthesis to GDS, LEF, Liberty of each corner, netlist, SPEF and SDC |
| `make views-top` | top level to GDS, netlist, SPEF and SDC, on the routed partition's views, and the subsystem's own LEF abstract and Liberty timing model at each corner |
| `make views` | both levels, the hand-off set gathered in `build/views` and each view read back by `scripts/check_views.sh` |
| `make eco-src` | applies revision 2's patches of `eco/` to a copy of `rtl/`, `model/` and `tb/` in `build/eco/src` |
| `make -j2 signoff` | both levels from an empty folder, `signoff run` for `chest_partition` and `chest` with `--record`, and the project's own checks; `signoff-partition` and `signoff-top` run one level's steps |

Stages rerun only when the content of their inputs changes. Each stage's thread count is fixed in the
Makefile and is part of its key: 10 for the partition and for the top from its clock tree on, and 4 for
the top's three placement stages, which gave another database at 10. Sign-off runs at 5 jobs. A count given on
the command line changes nothing. Run 09 showed the partition and the top to its clock tree equal byte for
byte from an empty folder; the top's clock-tree stage repeats since `818ab09`.

## Views

`make views` gathers the hand-off set: the subsystem GDS, the LEF abstract and the Liberty timing views of
both levels at the slow, typical and fast corners (each written in a session of its own), the netlists, DEF
and SPEF of both levels, the written SDC of both levels and modes, and `constraints/` with both budget
versions. The subsystem's abstract gives its M8 and M9 grid as the supply pins and obstructs M1 to M7 only,
so the SoC can route over it between the straps. Its timing models rest on the SRAMs' typical-only views, so
their figures are estimates. `doc/integration.rst`, section 8, describes each view. The views of release 1.1
come from run 08's final databases, and `make views` read every one of them back and passed
(`runs/08_reports/views.txt`). The subsystem's abstract is 334.80 x 278.64 um with 437 signal pins, and each of
its three timing models has setup, hold and clock-to-output arcs at both `clk` and `hclk`.
