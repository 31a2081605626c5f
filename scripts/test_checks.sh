#!/usr/bin/env bash
# =====================================================================# test_checks.sh : target checks against their good and bad cases
# =====================================================================
# Usage: scripts/test_checks.sh. The case databases and view sets are
# written into CHECKS_WORK, build/checks by default.

set -uo pipefail

fail() {
  echo "FAIL test_checks: $*"
  exit 1
}

repo=$(cd "$(dirname "$0")/.." && pwd)
cd "$repo" || fail "no $repo"
work=${CHECKS_WORK:-$repo/build/checks}
cases=tests/cases/checks
python=${PYTHON_EXE:-python3}
openroad=(openroad -no_init -no_splash -exit)

# Tools
for tool in openroad sta verilator "$python"; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
[[ -n ${FLOW_HOME:-} ]] || fail "FLOW_HOME is not set"

# Cases
rm -rf "$work"
mkdir -p "$work"
CASES=$work "${openroad[@]}" $cases/make_cases.tcl > "$work/make_cases.log" 2>&1 \
  || fail "cases not written, see $work/make_cases.log"
echo "not a database" > "$work/corrupt.odb"
printf '(SAIFILE\n(SAIFVERSION "2.0")\n(TIMESCALE 1 ps)\n(DURATION 1000)\nrst_n toggled\n' > "$work/activity_garbled.saif"

# View sets
# The views check needs no built flow. make_views.tcl and make_top_views.tcl
# write a small set under the hand-off names, the repository's constraint
# set is added, and each copy breaks one view.
VIEWS=$work/views_good "${openroad[@]}" $cases/make_views.tcl > "$work/make_views.log" 2>&1 \
  || fail "view set not written, see $work/make_views.log"
VIEWS=$work/views_good "${openroad[@]}" $cases/make_top_views.tcl > "$work/make_top_views.log" 2>&1 \
  || fail "top views not written, see $work/make_top_views.log"
mkdir -p "$work/views_good/constraints"
cp constraints/*.sdc "$work/views_good/constraints/"
for broken in pin_outside sourced_sdc unknown_port missing_lib top_obstruction top_supply top_arcs top_truncated; do
  cp -r "$work/views_good" "$work/views_$broken"
done
awk '/^  PIN clk$/ {inside = 1} inside && $1 == "RECT" {$2 += 20; $4 += 20} /^  END clk$/ {inside = 0} {print}' \
  "$work/views_good/chest_partition.lef" > "$work/views_pin_outside/chest_partition.lef"
sed -i '1i source /opt/signoff/sdc.tcl' "$work/views_sourced_sdc/chest_partition_func.sdc"
echo 'set_false_path -from [get_ports {d_in[2]}]' >> "$work/views_unknown_port/chest_func.sdc"
rm "$work/views_missing_lib/chest_partition_fast.lib"
sed -i '/^  OBS$/a\    LAYER M8 ;\n      RECT  0 0 25.92 21.6 ;' "$work/views_top_obstruction/chest.lef"
sed -i '/^  PIN VSS$/,/^  END VSS$/s/LAYER M9 ;/LAYER M7 ;/' "$work/views_top_supply/chest.lef"
sed -i 's/related_pin : "hclk"/related_pin : "clk"/' "$work/views_top_arcs/chest_fast.lib"
head -c 4000 "$work/views_good/chest_slow.lib" > "$work/views_top_truncated/chest_slow.lib"

# Each row gives the check, its input and the verdict expected, which is
# PASS or the start of the FAIL line. An input of - leaves DATABASE unset.
# The latency check builds and runs the bench of the design itself, which
# takes about a minute, and each full run of the views check about 25 s.
# The power cases stop on their activity file, before any design is read.
expectations=(
  "check_vt.tcl          vt_good.odb             PASS"
  "check_vt.tcl          vt_slvt40.odb           FAIL: SLVT share 40.0% above 32.0%"
  "check_vt.tcl          vt_empty.odb            FAIL: no logic cells"
  "check_vt.tcl          vt_unknown.odb          FAIL: no Vt in the name of 1 standard cell"
  "check_vt.tcl          missing.odb             FAIL: no database"
  "check_vt.tcl          corrupt.odb             FAIL: cannot read"
  "check_vt.tcl          -                       FAIL: DATABASE is not set"
  "check_utilization.tcl utilization_good.odb    PASS"
  "check_utilization.tcl utilization_low.odb     FAIL: utilization 44.00% outside 52.0% to 56.0%"
  "check_utilization.tcl utilization_oblong.odb  FAIL: outline 38.000 x 42.000 um is not square"
  "check_utilization.tcl outline_good.odb        FAIL: block chest is not chest_partition"
  "check_utilization.tcl missing.odb             FAIL: no database"
  "check_outline.tcl     outline_good.odb        PASS"
  "check_outline.tcl     outline_wide.odb        FAIL: ratio 1.500 outside 1.15 to 1.25"
  "check_outline.tcl     outline_tall.odb        FAIL: long side is west"
  "check_outline.tcl     outline_channel.odb     FAIL: west channel 15.000 um wider than 12.0 um"
  "check_outline.tcl     outline_empty.odb       FAIL: 0 instances of chest_partition"
  "check_outline.tcl     corrupt.odb             FAIL: cannot read"
  "check_latency.py      latency_good.log        PASS"
  "check_latency.py      latency_slow.log        FAIL: broadcast_cycles 5 above 4; refit_cycles 25 above 24"
  "check_latency.py      latency_skew.log        FAIL: broadcast_skew_cycles 1 above 0"
  "check_latency.py      latency_unmatched.log   FAIL: broadcast_unmatched 2 above 0"
  "check_latency.py      latency_no_refit.log    FAIL: no FIGURE refit_cycles"
  "check_latency.py      latency_old_bench.log   FAIL: no FIGURE broadcast_cycles"
  "check_latency.py      latency_garbled.log     FAIL: line 8 cannot be read"
  "check_latency.py      latency_bench_fail.log  FAIL: the bench failed"
  "check_latency.py      missing.log             FAIL: cannot read"
  "check_latency.sh      design.json             PASS"
  "check_latency.sh      missing.json            FAIL: no"
  "check_views.sh        views_good              PASS"
  "check_views.sh        views_pin_outside       FAIL: chest_partition.lef"
  "check_views.sh        views_sourced_sdc       FAIL: chest_partition_func.sdc"
  "check_views.sh        views_unknown_port      FAIL: chest_func.sdc"
  "check_views.sh        views_missing_lib       FAIL: missing or empty in"
  "check_views.sh        views_top_obstruction   FAIL: chest.lef"
  "check_views.sh        views_top_supply        FAIL: chest.lef"
  "check_views.sh        views_top_arcs          FAIL: chest_fast.lib"
  "check_views.sh        views_top_truncated     FAIL: chest_slow.lib"
  "power_breakdown.sh    activity_garbled.saif   FAIL: line 5 of"
  "power_breakdown.sh    missing.saif            FAIL: no file"
)

# Runs
wrong=0
for row in "${expectations[@]}"; do
  read -r script input expected <<< "$row"
  log=$work/${script%.*}_${input%.*}.log
  case $script in
    *.tcl)
      if [[ $input == - ]]; then
        env -u DATABASE "${openroad[@]}" scripts/$script > "$log" 2>&1
      else
        DATABASE=$work/$input "${openroad[@]}" scripts/$script > "$log" 2>&1
      fi
      ;;
    *.py)
      "$python" scripts/$script $cases/$input > "$log" 2>&1
      ;;
    check_latency.sh)
      [[ $input == design.json ]] && design=$repo/design.json || design=$work/$input
      LATENCY_WORK=$work/latency scripts/$script "$design" > "$log" 2>&1
      ;;
    check_views.sh)
      VIEWS_WORK=$work/${input}_check scripts/$script "$work/$input" > "$log" 2>&1
      ;;
    power_breakdown.sh)
      POWER_WORK=$work/power_${input%.*} scripts/$script chest_partition "$work/utilization_good.odb" placement \
        "$work/$input" > "$log" 2>&1
      ;;
  esac
  status=$?
  verdict=$(tail -n 1 "$log")
  if [[ $expected == PASS ]]; then
    [[ $status -eq 0 && $verdict == PASS ]]
  else
    [[ $status -ne 0 && $verdict == "$expected"* ]]
  fi
  if [[ $? -eq 0 ]]; then
    printf 'ok     %-22s %-24s %s (exit %d)\n' "$script" "$input" "$verdict" "$status"
  else
    printf 'WRONG  %-22s %-24s %s (exit %d), expected %s\n' "$script" "$input" "$verdict" "$status" "$expected"
    wrong=$((wrong + 1))
  fi
done

[[ $wrong -eq 0 ]] || fail "$wrong of ${#expectations[@]} cases wrong, logs in $work"
echo "PASS test_checks: ${#expectations[@]} cases"
