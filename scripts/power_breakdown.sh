#!/usr/bin/env bash
# ============================================================================
# power_breakdown.sh : workload power of a level by group and unit
# ============================================================================

# Usage: scripts/power_breakdown.sh chest_partition|chest DATABASE SPEF|placement ACTIVITY
# ACTIVITY is a SAIF file of scripts/power_activity.sh. The tables and a TSV
# go into POWER_WORK (build/power by default). The top takes the power of
# each partition copy from the partition's table there, or from PARTITION_MW.

set -uo pipefail

fail() {
  echo "FAIL: $*"
  exit 1
}

[[ $# -eq 4 ]] || fail "usage: $0 chest_partition|chest DATABASE SPEF|placement ACTIVITY"
level=$1
database=$2
spef=$3
activity=$4
repo=$(cd "$(dirname "$0")/.." && pwd)
work=${POWER_WORK:-$repo/build/power}
python=${PYTHON_EXE:-python3}

# Tools and files
for tool in openroad "$python"; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
[[ -n ${FLOW_HOME:-} ]] || fail "FLOW_HOME is not set"
platform=$FLOW_HOME/platforms/asap7
case $level in
  chest_partition)
    macros="fakeram7_256x32 fakeregfile_64x64 fakeregfile_32x46"
    scope=chest_tb/dut/u_partition0
    ;;
  chest)
    macros="fakeram_256x64 fakeram7_256x32 fakeram7_64x28"
    scope=chest_tb/dut
    ;;
  *)
    fail "level $level is neither chest_partition nor chest"
    ;;
esac
for file in "$database" "$activity"; do
  [[ -f $file ]] || fail "no file $file"
done
[[ $spef == placement || -f $spef ]] || fail "no file $spef"
limits=$repo/signoff/$level.limits.toml
[[ -f $limits ]] || fail "no $limits"
mkdir -p "$work" || fail "cannot write $work"

# Typical corner
# Power is read at the typical corner, as in sign-off. The SRAM views are
# typical only.
libs=()
for vt in RVT LVT SLVT; do
  for group in AO INVBUF OA SEQ SIMPLE; do
    found=("$platform"/lib/NLDM/asap7sc7p5t_${group}_${vt}_TT_nldm_*.lib*)
    [[ ${#found[@]} -eq 1 && -f ${found[0]} ]] || fail "no single $group $vt TT Liberty in $platform/lib/NLDM"
    libs+=("${found[0]}")
  done
done
for macro in $macros; do
  [[ -f $platform/lib/NLDM/$macro.lib ]] || fail "no $platform/lib/NLDM/$macro.lib"
  libs+=("$platform/lib/NLDM/$macro.lib")
done

# Macro power that Liberty leaves out
# The SRAM figures of the limits are added to each instance, as in
# sign-off. Each partition copy at the top counts with the partition's own
# total, since its Liberty view states no internal power.
read_limits='
import sys, tomllib
table = tomllib.load(open(sys.argv[1], "rb")).get("power", {}).get("macro_mw", {})
print(" ".join(f"{name} {value}" for name, value in table.items()))
'
macro_mw=$("$python" -c "$read_limits" "$limits") || fail "cannot read $limits"
if [[ $level == chest ]]; then
  partition_lib=${PARTITION_LIB:-$repo/build/flow/chest_partition/final/chest_partition_typical.lib}
  [[ -f $partition_lib ]] || fail "no partition Liberty $partition_lib"
  libs+=("$partition_lib")
  if [[ -z ${PARTITION_MW:-} ]]; then
    [[ -f $work/chest_partition.tsv ]] || fail "no $work/chest_partition.tsv and no PARTITION_MW"
    PARTITION_MW=$(awk -F'\t' '$1 == "total" {print $NF}' "$work/chest_partition.tsv")
  fi
  [[ $PARTITION_MW =~ ^[0-9]+(\.[0-9]+)?$ ]] || fail "partition power '$PARTITION_MW' is not a number"
  macro_mw="$macro_mw chest_partition $PARTITION_MW"
fi

# Power
cd "$repo" || fail "no $repo"
LEVEL=$level DATABASE=$database SPEF=$spef ACTIVITY=$activity SCOPE=$scope SDC=constraints/${level}_func.sdc \
  LIBS="${libs[*]}" MACRO_MW="$macro_mw" TABLE=$work/$level.tsv PLATFORM_DIR=$platform \
  openroad -no_init -no_splash -exit -threads "${THREADS:-2}" scripts/power_breakdown.tcl > "$work/$level.log" 2>&1
status=$?
verdict=$(tail -n 1 "$work/$level.log")
if [[ $status -ne 0 || $verdict != PASS ]]; then
  [[ $verdict == FAIL* ]] || fail "power_breakdown.tcl stopped, see $work/$level.log"
  echo "$verdict"
  exit 1
fi
sed -n '/^Level/,/^TOTAL/p' "$work/$level.log"

# Sign-off figure
total=$(sed -n 's/^TOTAL \([0-9.]*\) mW$/\1/p' "$work/$level.log")
recorded=$(awk -F, -v level="$level" '$1 == level && $2 == "power_mw" {print $3}' runs/signoff.csv)
if [[ -n $recorded ]]; then
  awk -v total="$total" -v recorded="$recorded" 'BEGIN {
    printf "Sign-off     %.3f mW in runs/signoff.csv, difference %+.3f mW (%+.2f%%)\n",
      recorded, total - recorded, 100 * (total - recorded) / recorded }'
fi
echo "PASS"
