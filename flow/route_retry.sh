#!/usr/bin/env bash
# ============================================================================
# route_retry.sh : a routing stage, run again where a pin had no access point
# ============================================================================

# Usage: IN=... OUT=... ROUTE_SCRIPT=name.tcl flow/route_retry.sh, with the
# environment of that script. It serves stages that change a routed
# database and route it again (split_loads.tcl), in the same way as eco.sh
# serves the ECO rounds of eco.tcl: when detailed routing stops with
# DRT-1231 on a pin, the stage starts again from its input with each such
# pin's net routed again as well (RETRY_PINS), up to three attempts. Each
# attempt's log is kept beside the stage's.

set -uo pipefail
script=$FLOW_DIR/${ROUTE_SCRIPT:?ROUTE_SCRIPT is not set}
pins=""
for attempt in 1 2 3; do
  log=${OUT%.tmp}.attempt$attempt.log
  if RETRY_PINS="$pins" openroad -no_init -no_splash -exit "$script" > "$log" 2>&1; then
    cat "$log"
    exit 0
  fi
  new=$(grep -o 'DRT-1231\] Pin [^ ]* does not have access point' "$log" | awk '{print $3}')
  if [[ -z $new ]]; then
    tail -n 20 "$log"
    echo "route_retry.sh: attempt $attempt failed, and not on pin access"
    exit 1
  fi
  echo "route_retry.sh: attempt $attempt stopped on pin access: $new"
  pins="$pins $new"
done
echo "route_retry.sh: three attempts failed"
exit 1
