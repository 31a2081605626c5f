#!/usr/bin/env bash
# ============================================================================
# route_retry.sh : a routing stage, run again where routing did not finish
# ============================================================================

# Usage: IN=... OUT=... ROUTE_SCRIPT=name.tcl flow/route_retry.sh, with the
# environment of that script. It serves the stages that change a routed
# database and route it again: the ECO rounds (eco.tcl) and the load split
# (split_loads.tcl). Each such script routes again the net of every pin
# listed in RETRY_PINS, besides the nets that it changed.
#
# An attempt that fails starts the stage again from its input, up to three
# attempts, in two cases:
# - Detailed routing stopped with DRT-1231 on a pin that had no access
#   point (run 06: a scan enable pin of a net that the round had not
#   touched). Going on in the same session left over a thousand
#   violations. That pin is listed.
# - Detailed routing ended with violations that it could not repair.
#   flow/drc_nets.tcl reads the attempt's report and lists a pin of each
#   net that the input routes at or near a violation, so that the next
#   attempt routes those nets again instead of meeting the same problem.
# Any other failure, or an attempt that leaves nothing new to route again,
# stops the stage. Each attempt's log and report are kept beside the
# stage's.

set -uo pipefail
script=$FLOW_DIR/${ROUTE_SCRIPT:?ROUTE_SCRIPT is not set}
stem=${OUT%.tmp}
report=${stem}_drc.rpt
pins=""
for attempt in 1 2 3; do
  log=$stem.attempt$attempt.log
  rm -f "$report"
  if RETRY_PINS="$pins" openroad -no_init -no_splash -exit "$script" > "$log" 2>&1; then
    cat "$log"
    exit 0
  fi
  new=$(grep -o 'DRT-1231\] Pin [^ ]* does not have access point' "$log" | awk '{print $3}')
  if [[ -n $new ]]; then
    echo "route_retry.sh: attempt $attempt stopped on pin access: $new"
    pins="$pins $new"
    continue
  fi
  left=$(grep -o 'detailed routing left [0-9]* violations' "$log" | awk '{print $4}')
  if [[ -z $left ]]; then
    tail -n 20 "$log"
    echo "route_retry.sh: attempt $attempt failed, neither on pin access nor with violations left"
    exit 1
  fi
  grep -E '^\[INFO DRT-0199\]|Number of violations|Detailed-route violations' "$log" | tail -n 4
  kept=$stem.attempt${attempt}_drc.rpt
  nets_log=$stem.attempt${attempt}_nets.log
  if [[ ! -f $report ]]; then
    echo "route_retry.sh: attempt $attempt left $left violations and wrote no report"
    exit 1
  fi
  mv "$report" "$kept"
  if ! DRC_REPORT=$kept openroad -no_init -no_splash -exit "$FLOW_DIR/drc_nets.tcl" > "$nets_log" 2>&1; then
    tail -n 20 "$nets_log"
    echo "route_retry.sh: attempt $attempt left $left violations, and drc_nets.tcl failed on its report"
    exit 1
  fi
  grep -E '^Violation [0-9]+:' "$nets_log"
  new=$(sed -n 's/^Route again: //p' "$nets_log")
  fresh=""
  for pin in $new; do
    case " $pins " in
      *" $pin "*) ;;
      *) fresh="$fresh $pin" ;;
    esac
  done
  if [[ -z $fresh ]]; then
    echo "route_retry.sh: attempt $attempt left $left violations, with no net around them left to route again"
    exit 1
  fi
  echo "route_retry.sh: attempt $attempt left $left violations; the nets of$fresh are routed again"
  pins="$pins$fresh"
done
echo "route_retry.sh: three attempts failed"
exit 1
