#!/usr/bin/env bash
# ============================================================================
# flat_timing.sh : flat timing of chest across both levels
# ============================================================================

# Usage: scripts/flat_timing.sh [options] [OUT_DIR]
# Exit status 0 means that every slack is met, 2 that a slack is negative,
# 3 a development run without parasitics and 1 a run that could not time.

set -euo pipefail

fail() {
  echo "FAIL flat_timing: $*" >&2
  exit 1
}

root=$(cd "$(dirname "$0")/.." && pwd)
script=$root/scripts/flat_timing.tcl

# Inputs
# CORNER in a SPEF path stands for the corner. Where the default SPEF of a
# corner is missing, the level's single SPEF (LEVEL.spef) serves both.
top_netlist=$root/build/flow/chest/final/chest.v
partition_netlist=$root/build/flow/chest_partition/final/chest_partition.v
top_spef=""
partition_spef=""
modes="func shift"
corners="slow fast"
jobs=4
no_spef=0
out=${OUT_DIR:-$root/build/flat_timing}

while [[ $# -gt 0 ]]; do
  case $1 in
    --top-netlist)       top_netlist=$2; shift 2 ;;
    --partition-netlist) partition_netlist=$2; shift 2 ;;
    --top-spef)          top_spef=$2; shift 2 ;;
    --partition-spef)    partition_spef=$2; shift 2 ;;
    --modes)             modes=$2; shift 2 ;;
    --corners)           corners=$2; shift 2 ;;
    --jobs)              jobs=$2; shift 2 ;;
    --no-spef)           no_spef=1; shift ;;
    -*)                  fail "unknown option $1" ;;
    *)                   out=$1; shift ;;
  esac
done

# Sessions run from the project's root, so every path is made absolute.
top_netlist=$(realpath -ms "$top_netlist")
partition_netlist=$(realpath -ms "$partition_netlist")
[[ -z $top_spef ]] || top_spef=$(realpath -ms "$top_spef")
[[ -z $partition_spef ]] || partition_spef=$(realpath -ms "$partition_spef")
out=$(realpath -ms "$out")

# ----------------------------------------------------------------------------
# Tools and files
# ----------------------------------------------------------------------------

command -v sta > /dev/null || fail "sta not found"
command -v timeout > /dev/null || fail "timeout not found"
[[ -n ${FLOW_HOME:-} ]] || fail "FLOW_HOME is not set"
[[ -f $script ]] || fail "missing $script"
[[ -f $top_netlist ]] || fail "missing top netlist $top_netlist"
[[ -f $partition_netlist ]] || fail "missing partition netlist $partition_netlist"

# SPEF of a level at a corner
spef_of() {
  local given=$1 level=$2 corner=$3 file
  if [[ -n $given ]]; then
    file=${given//CORNER/$corner}
  else
    file=$root/build/flow/$level/final/${level}_$corner.spef
    if [[ ! -f $file && -f $root/build/flow/$level/final/$level.spef ]]; then
      file=$root/build/flow/$level/final/$level.spef
    fi
  fi
  [[ -f $file ]] || fail "missing SPEF $file"
  echo "$file"
}

for mode in $modes; do
  [[ -f $root/constraints/chest_$mode.sdc ]] || fail "missing constraints/chest_$mode.sdc"
done
for corner in $corners; do
  case $corner in
    slow|fast) ;;
    *) fail "unknown corner $corner" ;;
  esac
  if [[ $no_spef == 0 ]]; then
    spef_of "$top_spef" chest "$corner" > /dev/null
    spef_of "$partition_spef" chest_partition "$corner" > /dev/null
  fi
done

# --no-spef times the netlists without parasitics and with ideal clocks,
# for work on the synthesized netlists only.
if [[ $no_spef == 1 ]]; then
  cat >&2 <<'EOF'
################################################################
##  DEVELOPMENT RUN (--no-spef): no parasitics are read and   ##
##  clocks are ideal. These figures are no flat timing result ##
##  and the run exits with status 3.                           ##
################################################################
EOF
fi

# Only this script's own results are removed from the folder.
mkdir -p "$out"
rm -f "$out"/figures.csv "$out"/ports.csv "$out"/buses.csv "$out"/summary.txt
for mode in $modes; do
  rm -rf "${out:?}/$mode"
done

# ----------------------------------------------------------------------------
# Sessions
# ----------------------------------------------------------------------------

# One session for each mode and corner. A generated clock's latency would
# mix corners in a session with several.
declare -A pids
run_session() {
  local mode=$1 corner=$2 dir=$out/$1/$2
  mkdir -p "$dir"
  local spefs=()
  if [[ $no_spef == 0 ]]; then
    spefs=(TOP_SPEF="$(spef_of "$top_spef" chest "$corner")"
           PARTITION_SPEF="$(spef_of "$partition_spef" chest_partition "$corner")")
  fi
  (
    cd "$root"
    SECONDS=0
    set +e
    env FLAT_MODE="$mode" FLAT_CORNER="$corner" FLAT_SDC="$root/constraints/chest_$mode.sdc" \
      FLAT_OUT="$dir" FLAT_NO_SPEF=$no_spef TOP_NETLIST="$top_netlist" \
      PARTITION_NETLIST="$partition_netlist" "${spefs[@]}" \
      timeout "${FLAT_TIMEOUT:-3600}" sta -no_init -no_splash -exit "$script" > "$dir/session.log" 2>&1
    status=$?
    echo "session time $SECONDS s, status $status" >> "$dir/session.log"
    exit $status
  ) &
  pids[$mode/$corner]=$!
}

sessions=()
for mode in $modes; do
  for corner in $corners; do
    while [[ $(jobs -rp | wc -l) -ge $jobs ]]; do
      wait -n || true
    done
    echo "== flat timing $mode $corner"
    run_session "$mode" "$corner"
    sessions+=("$mode/$corner")
  done
done

failed=0
for session in "${sessions[@]}"; do
  status=0
  wait "${pids[$session]}" || status=$?
  log=$out/$session/session.log
  if [[ $status -ne 0 || ! -f $out/$session/session.done ]]; then
    echo "flat timing $session failed with status $status:" >&2
    tail -n 15 "$log" >&2
    failed=1
  else
    echo "   $session: $(tail -n 1 "$log")"
  fi
done
[[ $failed == 0 ]] || fail "a session failed, see $out/*/*/session.log"

# ----------------------------------------------------------------------------
# Merged tables
# ----------------------------------------------------------------------------

for table in figures ports buses; do
  first=1
  for session in "${sessions[@]}"; do
    file=$out/$session/$table.csv
    [[ -f $file ]] || fail "missing $file"
    if [[ $first == 1 ]]; then
      head -n 1 "$file" > "$out/$table.csv"
      first=0
    fi
    tail -n +2 "$file" >> "$out/$table.csv"
  done
done

# Each session must give both checks for the whole design and every
# instance, and one row for each port pin that it found.
for session in "${sessions[@]}"; do
  done_file=$out/$session/session.done
  instances=$(awk '$1 == "instances" {print $2}' "$done_file")
  port_rows=$(awk '$1 == "port_rows" {print $2}' "$done_file")
  [[ -n $instances && -n $port_rows ]] || fail "unreadable $done_file"
  rows=$(tail -n +2 "$out/$session/figures.csv" | grep -c . || true)
  [[ $rows -eq $((2 * (instances + 1))) ]] || fail "$session/figures.csv has $rows rows, not $((2 * (instances + 1)))"
  rows=$(tail -n +2 "$out/$session/ports.csv" | grep -c . || true)
  [[ $rows -eq $port_rows ]] || fail "$session/ports.csv has $rows rows, not $port_rows"
  if grep -q ',,' "$out/$session/figures.csv" "$out/$session/ports.csv"; then
    fail "$session has an empty figure"
  fi
done

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

negative=$(awk -F, 'NR > 1 && $3 == "chest" && $5 < 0' "$out/figures.csv" | wc -l)
if [[ $no_spef == 1 ]]; then
  verdict="NOT A RESULT: timed without parasitics and with ideal clocks (development run)"
  status=3
elif [[ $negative -gt 0 ]]; then
  verdict="VIOLATED: $negative of $(awk -F, 'NR > 1 && $3 == "chest"' "$out/figures.csv" | wc -l) whole-design figures are negative"
  status=2
else
  verdict="MET: every setup and hold slack of the flat design is positive or zero"
  status=0
fi

{
  echo "Flat timing of chest"
  echo
  printf '%-20s %s\n' "Top netlist" "$top_netlist" "Partition netlist" "$partition_netlist"
  for corner in $corners; do
    if [[ $no_spef == 1 ]]; then
      printf '%-20s %s\n' "Parasitics $corner" "none (development run)"
    else
      printf '%-20s %s\n' "Top SPEF $corner" "$(spef_of "$top_spef" chest "$corner")" \
        "Partition SPEF $corner" "$(spef_of "$partition_spef" chest_partition "$corner")"
    fi
  done
  printf '%-20s %s\n' "Modes" "$modes" "Corners" "$corners" "Verdict" "$verdict"
  echo
  echo "Whole design and internal paths of each instance (ps)"
  awk -F, 'NR > 1 {
      key = $3 "," $1 "," $2
      if (!(key in seen)) { order[++count] = key; seen[key] = 1 }
      wns[key "," $4] = $5; tns[key "," $4] = $6; failing[key "," $4] = $7
    }
    END {
      printf "%-14s %-6s %-6s %10s %12s %7s %10s %12s %7s\n", "scope", "mode", "corner",
        "setup_wns", "setup_tns", "failing", "hold_wns", "hold_tns", "failing"
      for (i = 1; i <= count; i++) {
        split(order[i], part, ",")
        printf "%-14s %-6s %-6s %10s %12s %7s %10s %12s %7s\n", part[1], part[2], part[3],
          wns[order[i] ",setup"], tns[order[i] ",setup"], failing[order[i] ",setup"],
          wns[order[i] ",hold"], tns[order[i] ",hold"], failing[order[i] ",hold"]
      }
    }' "$out/figures.csv"
  echo
  echo "Partition ports, worst bit of each instance (ps)"
  awk -F, 'NR > 1 {
      key = $1 "," $4 "," $5
      if (!(key in seen)) { order[++count] = key; seen[key] = 1 }
      if ($6 != "none" && (!(key in setup) || $6 + 0 < setup[key] + 0)) { setup[key] = $6; setup_port[key] = $2 }
      if ($7 != "none" && (!(key in hold) || $7 + 0 < hold[key] + 0)) { hold[key] = $7; hold_port[key] = $2 }
      if ($6 == "none" && $7 == "none") { open[key]++ }
    }
    END {
      printf "%-14s %-6s %-6s %10s %-22s %10s %-22s %7s\n", "instance", "mode", "corner",
        "setup", "port", "hold", "port", "no_path"
      for (i = 1; i <= count; i++) {
        key = order[i]
        split(key, part, ",")
        printf "%-14s %-6s %-6s %10s %-22s %10s %-22s %7d\n", part[1], part[2], part[3],
          (key in setup) ? setup[key] : "none", setup_port[key],
          (key in hold) ? hold[key] : "none", hold_port[key], open[key]
      }
    }' "$out/ports.csv"
  echo
  echo "Session times"
  for session in "${sessions[@]}"; do
    printf '%-14s %s\n' "$session" "$(grep '^session time' "$out/$session/session.log")"
  done
} > "$out/summary.txt"

cat "$out/summary.txt"
echo "FLAT TIMING $verdict"
exit $status
