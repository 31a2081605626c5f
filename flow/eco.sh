#!/usr/bin/env bash
# ============================================================================
# eco.sh : one ECO round, routed again where a pin had no access point
# ============================================================================

# Usage: IN=... OUT=... flow/eco.sh, with the environment of flow/eco.tcl.
# Detailed routing in an ECO round can stop with DRT-1231 on a pin of a net
# that the round did not touch (run 06, a scan enable pin beside the
# stage-5 delay buffer). Going on in the same session left over a thousand
# violations, so the round starts again from its input, with each such
# pin's net routed again as well (RETRY_PINS), up to three attempts. Each
# attempt's log is kept beside the stage's.

set -uo pipefail
pins=""
for attempt in 1 2 3; do
  log=${OUT%.tmp}.attempt$attempt.log
  if RETRY_PINS="$pins" openroad -no_init -no_splash -exit "$FLOW_DIR/eco.tcl" > "$log" 2>&1; then
    cat "$log"
    exit 0
  fi
  new=$(grep -o 'DRT-1231\] Pin [^ ]* does not have access point' "$log" | awk '{print $3}')
  if [[ -z $new ]]; then
    tail -n 20 "$log"
    echo "eco.sh: attempt $attempt failed, and not on pin access"
    exit 1
  fi
  echo "eco.sh: attempt $attempt stopped on pin access: $new"
  pins="$pins $new"
done
echo "eco.sh: three attempts failed"
exit 1
