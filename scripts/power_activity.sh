#!/usr/bin/env bash
# ============================================================================
# power_activity.sh : workload activity of a gate-level netlist
# ============================================================================

# Usage: scripts/power_activity.sh chest_partition|chest NETLIST SAIF
# NETLIST is a database (.odb) or a netlist (.v) of the level. The bench of
# design.json runs its workload with the netlist in place of the level's
# RTL, and the activity of the level alone is written to SAIF. For the
# partition only u_partition0 is traced, as in the sign-off power check.

set -uo pipefail

fail() {
  echo "FAIL: $*"
  exit 1
}

[[ $# -eq 3 ]] || fail "usage: $0 chest_partition|chest NETLIST SAIF"
level=$1
design=$2
saif=$3
repo=$(cd "$(dirname "$0")/.." && pwd)
work=${ACTIVITY_WORK:-$repo/build/power/activity_$level}
python=${PYTHON_EXE:-python3}

# Tools and files
for tool in verilator timeout "$python"; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
[[ -n ${FLOW_HOME:-} ]] || fail "FLOW_HOME is not set"
[[ -f $design ]] || fail "no netlist $design"
case $level in
  chest_partition)
    replaced=rtl/chest_partition.sv
    scope=chest_tb.dut.u_partition0
    ;;
  chest)
    replaced=rtl/chest.sv
    scope=chest_tb.dut
    ;;
  *)
    fail "level $level is neither chest_partition nor chest"
    ;;
esac
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
kit_models=()
for group in AO INVBUF OA SEQ SIMPLE; do
  found=("$cells"/asap7sc7p5t_${group}_RVT_TT_*.v)
  [[ ${#found[@]} -eq 1 && -f ${found[0]} ]] || fail "no single $group model in $cells"
  kit_models+=("${found[0]}")
done
memories=("$repo"/rtl/sim/*.v)
[[ -f ${memories[0]} ]] || fail "no memory models in $repo/rtl/sim"
trace=$repo/tb/power/chest_power_trace.sv
flops=$repo/tb/power/chest_flop_models.sv
for file in "$trace" "$flops"; do
  [[ -f $file ]] || fail "no $file"
done
design=$(cd "$(dirname "$design")" && pwd)/$(basename "$design")
mkdir -p "$(dirname "$saif")" || fail "cannot write $saif"
saif=$(cd "$(dirname "$saif")" && pwd)/$(basename "$saif")
rm -rf "$work"
mkdir -p "$work"

# Sources, workload and clock period from design.json
read_design='
import json, sys
design = json.load(open(sys.argv[1]))
bench = design["bench"]
print(bench["top"])
print(bench["plusargs"]["workload"])
print(design["clocks"][0]["period_ns"])
print(" ".join(design["files"] + bench["files"]))
'
mapfile -t settings < <("$python" -c "$read_design" "$repo/design.json" 2> /dev/null)
[[ ${#settings[@]} -eq 4 ]] || fail "design.json has no bench top, workload run, clock or file list"
top=${settings[0]}
read -r -a plusargs <<< "${settings[1]}"
period=${settings[2]}
sources=()
for file in ${settings[3]}; do
  [[ $file == "$replaced" ]] || sources+=("$repo/$file")
done
[[ ${#sources[@]} -gt 0 ]] || fail "design.json lists no sources"

# Netlist
# The kit's models come in RVT only. The other flavours have the same
# function, so their cells are renamed for the simulation.
case $design in
  *.odb)
    command -v openroad > /dev/null || fail "openroad not found"
    printf 'read_db %s\nwrite_verilog %s\n' "$design" "$work/netlist.v" > "$work/netlist.tcl"
    openroad -no_init -no_splash -exit -threads 1 "$work/netlist.tcl" > "$work/netlist.log" 2>&1 \
      || fail "cannot write the netlist of $design, see $work/netlist.log"
    netlist=$work/netlist.v
    ;;
  *.v)
    netlist=$design
    ;;
  *)
    fail "$design is neither .odb nor .v"
    ;;
esac
sed -E 's/_ASAP7_75t_(L|SL)\b/_ASAP7_75t_R/g' "$netlist" > "$work/netlist_rvt.v"

# Cell models
# The flip-flops of tb/power replace the kit's, whose other cells stay.
replaced_cells=$(sed -n 's/^module \([A-Za-z0-9_]*\).*/\1/p' "$flops" | tr '\n' ' ')
libraries=()
for model in "${kit_models[@]}"; do
  awk -v replaced=" $replaced_cells" '
    /^module / { name = $2; sub(/[ (].*/, "", name); skip = index(replaced, " " name " ") > 0 }
    !skip { print }
    /^endmodule/ { skip = 0 }' "$model" > "$work/$(basename "$model")"
  libraries+=(-v "$work/$(basename "$model")")
done
grep -q "^module $level\b" "$work/netlist_rvt.v" || fail "$design holds no module $level"

# Traced scope
{
  echo '`verilator_config'
  echo "tracing_off -scope \"$top*\""
  echo "tracing_on -scope \"$scope.*\""
  if [[ $level == chest ]]; then
    echo "tracing_off -scope \"$scope.u_partition*\""
  fi
} > "$work/trace.vlt"

# Build
# The netlist gives several hundred MB of C++, which the compiler takes
# hours to optimize, so it is compiled without optimization. Synthesis
# names its nets and cells with a leading underscore, which the simulator
# leaves out of the trace unless told.
verilator --binary --timing --trace-saif --trace-underscore -Wno-fatal -j "${THREADS:-2}" --top-module "$top" --Mdir "$work/obj" \
  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
  "$work/trace.vlt" "${sources[@]}" "$work/netlist_rvt.v" "$trace" "$flops" "${memories[@]}" "${libraries[@]}" \
  > "$work/build.log" 2>&1 || fail "bench does not build, see $work/build.log"

# Workload run
cd "$repo" || fail "no $repo"
timeout 3600 "$work/obj/V$top" "${plusargs[@]}" +power_saif="$saif" +period_ns="$period" > "$work/workload.log" 2>&1 \
  || fail "workload run ended with status $?, see $work/workload.log"
grep -q "^BENCH PASS" "$work/workload.log" || fail "workload run did not pass, see $work/workload.log"
[[ -s $saif ]] || fail "the workload run wrote no $saif"
grep "^FIGURE\|^run " "$work/workload.log"
echo "PASS power_activity: $level, $(basename "$design"), $saif"
