#!/bin/sh
# ---------------------------------------------------------------------------
# eco.sh: ECO repair, then detailed route with pin-access retries
# ---------------------------------------------------------------------------
# Usage: flow/eco.sh OPENROAD_COMMAND LOG_FOLDER. The router can stop with
# DRT-1231 on a pin whose cell did not change; that cell's nets are then
# routed again, up to three times. Last, flow/eco_drc.tcl routes again the
# nets that the router's checker finds too close to the supply grid.
set -u
openroad=$1
logs=$2

$openroad flow/eco.tcl > "$logs/eco.log" 2>&1 || { grep -E "ERROR|Error" "$logs/eco.log"; exit 1; }
grep -E "FLW-009[0-3]" "$logs/eco.log"
if grep -q "FLW-0091" "$logs/eco.log"; then
  cp "$OUT/route.odb" "$OUT/eco.odb"
else
  attempt=1
  while :; do
    log="$logs/eco_route_$attempt.log"
    if $openroad flow/eco_route.tcl > "$log" 2>&1; then
      grep -E "FLW-0094" "$log"
      break
    fi
    pins=$(sed -n 's/.*DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' "$log" | sort -u)
    if [ -z "$pins" ] || [ "$attempt" -ge 3 ]; then
      grep -E "ERROR|Error" "$log"
      exit 1
    fi
    echo "attempt $attempt: DRT-1231 on $pins, routing their cells' nets again"
    ECO_PINS="$pins" $openroad flow/eco_unroute.tcl > "$logs/eco_unroute_$attempt.log" 2>&1 ||
      { grep -E "ERROR|Error" "$logs/eco_unroute_$attempt.log"; exit 1; }
    attempt=$((attempt + 1))
  done
fi

# Spacing misses to the grid, from this run's own check
$openroad flow/eco_drc.tcl > "$logs/eco_drc.log" 2>&1 || { grep -E "ERROR|Error" "$logs/eco_drc.log"; exit 1; }
grep -E "FLW-01(1[6-9]|2[01])|DRT-0199.*violations" "$logs/eco_drc.log" | tail -6
exit 0
