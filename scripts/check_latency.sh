#!/usr/bin/env bash
# ============================================================================
# check_latency.sh : broadcast and refit latencies of the workload run
# ============================================================================

# Usage: scripts/check_latency.sh [DESIGN_JSON]. The bench is built with the
# latency monitor of tb/latency, which is bound into chest, into LATENCY_WORK
# (build/latency by default). Its workload run is logged there, and
# scripts/check_latency.py judges the log.

set -uo pipefail

fail() {
  echo "FAIL: $*"
  exit 1
}

repo=$(cd "$(dirname "$0")/.." && pwd)
design=${1:-$repo/design.json}
work=${LATENCY_WORK:-$repo/build/latency}
python=${PYTHON_EXE:-python3}

# Tools and files
for tool in verilator timeout "$python"; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
[[ -f $design ]] || fail "no $design"
[[ -n ${FLOW_HOME:-} ]] || fail "FLOW_HOME is not set"
# Paths in a design JSON count from the project's root, as in signoff.
root=$repo
cd "$root" || fail "no $root"

# Sources, bench top, workload plusargs and clock period from design.json
read_design='
import json, sys
design = json.load(open(sys.argv[1]))
bench = design["bench"]
print(bench["top"])
print(bench["plusargs"]["workload"])
print(design["clocks"][0]["period_ns"])
print(" ".join(design["files"] + bench["files"]))
'
mapfile -t settings < <("$python" -c "$read_design" "$design" 2> /dev/null)
[[ ${#settings[@]} -eq 4 ]] || fail "$design has no bench top, workload run, clock or file list"
top=${settings[0]}
read -r -a plusargs <<< "${settings[1]}"
period=${settings[2]}
read -r -a sources <<< "${settings[3]}"

# The SRAMs run on their own models and the clock gate on the kit's.
models=(rtl/sim/*.v)
[[ -f ${models[0]} ]] || fail "no memory models in $root/rtl/sim"
kit_models=("$FLOW_HOME"/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_*.v)
[[ ${#kit_models[@]} -eq 1 && -f ${kit_models[0]} ]] || fail "no single sequential cell model in the kit"

# The monitor reaches the internal signals through its bind, so the bench
# itself never refers inside dut.
monitor=(tb/latency/chest_latency_monitor.sv tb/latency/chest_latency_bind.sv)
for file in "${monitor[@]}"; do
  [[ -f $file ]] || fail "no $root/$file"
done

rm -rf "$work"
mkdir -p "$work"

# Build
verilator --binary --timing -Wno-fatal -j "${THREADS:-4}" --top-module "$top" --Mdir "$work/obj" \
  "${sources[@]}" "${monitor[@]}" "${models[@]}" -v "${kit_models[0]}" \
  > "$work/build.log" 2>&1 || fail "bench does not build, see $work/build.log"

# Workload run
timeout 600 "$work/obj/V$top" "${plusargs[@]}" +period_ns="$period" > "$work/workload.log" 2>&1 \
  || fail "workload run ended with status $?, see $work/workload.log"

"$python" "$repo/scripts/check_latency.py" "$work/workload.log"
