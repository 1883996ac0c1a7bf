#!/bin/sh
# ---------------------------------------------------------------------------
# eco.sh: ECO repair, then detailed route with pin-access retries
# ---------------------------------------------------------------------------
# Usage: flow/eco.sh OPENROAD_COMMAND LOG_FOLDER. The router can stop with
# DRT-1231 on a pin whose cell did not change; that cell's nets are then
# routed again, up to three times. Last, flow/eco_drc.tcl routes again the
# nets at the markers that the router's last report of this run holds.
set -u
openroad=$1
logs=$2

# access_pins LOG: the pins that detailed routing left without an access
# point (DRT-1231) in LOG
access_pins() {
  sed -n 's/.*DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' "$1" | sort -u
}

$openroad flow/eco.tcl > "$logs/eco.log" 2>&1 || { grep -E "ERROR|Error" "$logs/eco.log"; exit 1; }
grep -E "FLW-00(9[0-3]|8[78]|50)" "$logs/eco.log"
if grep -q "FLW-0091" "$logs/eco.log"; then
  cp "$OUT/eco_flavour.odb" "$OUT/eco.odb"
  ECO_DRC_REPORT="$OUT/reports/route_drc.rpt"
else
  ECO_DRC_REPORT="$OUT/reports/eco_drc.rpt"
  attempt=1
  while :; do
    log="$logs/eco_route_$attempt.log"
    if $openroad flow/eco_route.tcl > "$log" 2>&1; then
      grep -E "FLW-0094" "$log"
      break
    fi
    pins=$(access_pins "$log")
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

# Nets at the markers of the router's last report, routed again; a pin
# left without an access point adds its cell's nets, up to five attempts
# (run eco-3 needed three: two scan-enable pins lost their access points
# in turn, on nets that were not routed again)
attempt=1
ECO_DRC_PINS=""
export ECO_DRC_PINS ECO_DRC_REPORT
while :; do
  log="$logs/eco_drc_$attempt.log"
  if $openroad flow/eco_drc.tcl > "$log" 2>&1; then
    grep -E "FLW-01(3[0-9])|DRT-0199.*violations" "$log" | cut -c1-200 | tail -8
    break
  fi
  pins=$(access_pins "$log")
  if [ -z "$pins" ] || [ "$attempt" -ge 5 ]; then
    grep -E "ERROR|Error" "$log"
    exit 1
  fi
  echo "check attempt $attempt: DRT-1231 on $pins, routing their cells' nets again"
  ECO_DRC_PINS="$ECO_DRC_PINS $pins"
  attempt=$((attempt + 1))
done
exit 0
