#!/bin/sh
# ---------------------------------------------------------------------------
# metal_eco.sh: metal-only ECO from the released database to GDS
# ---------------------------------------------------------------------------
# Usage: flow/metal_eco.sh OPENROAD_COMMAND, with ECO_BASE, ECO_PATCH,
# ECO_OUT and ECO_THREADS in the environment. The ECO stage's own scripts
# route, retry pins without access points and write the final views; each
# runs with OUT set to ECO_OUT.
set -u
openroad=$1
ECO_BASE=${ECO_BASE:-build/auction_scheduler/final.odb}
ECO_PATCH=${ECO_PATCH:-eco/rehearsal.patch}
ECO_OUT=${ECO_OUT:-build/metal_eco}
ECO_THREADS=${ECO_THREADS:-4}
OUT=$ECO_OUT
export ECO_BASE ECO_PATCH ECO_OUT ECO_THREADS OUT
logs=$ECO_OUT/logs
report=$ECO_OUT/metal_eco.rpt
mkdir -p "$logs" "$ECO_OUT/reports"

# Results of an earlier run go first, so that the report counts only this
# run's attempts and markers.
rm -f "$logs"/edit.log "$logs"/route_*.log "$logs"/unroute_*.log "$logs"/markers_*.log \
      "$logs"/finish.log "$logs"/gds.log "$ECO_OUT"/reports/eco_drc*.rpt "$report" \
      "$ECO_OUT"/eco_placed.odb "$ECO_OUT"/eco.odb "$ECO_OUT"/metal_eco.odb "$ECO_OUT"/final.*

# The flow's scripts set setup.tcl's thread count; this wrapper holds them
# to ECO_THREADS.
cat > "$ECO_OUT/capped.tcl" <<'EOF'
# capped.tcl: a flow script held to ECO_THREADS (written by flow/metal_eco.sh)
rename set_thread_count flow_set_thread_count
proc set_thread_count {count} {
  flow_set_thread_count [expr {min($count, $::env(ECO_THREADS))}]
}
source $::env(ECO_SCRIPT)
EOF

# run NAME SCRIPT: one step in its own session, its time kept for the report
times=""
run() {
  start=$(date +%s)
  ECO_SCRIPT=$2 $openroad "$ECO_OUT/capped.tcl" > "$logs/$1.log" 2>&1
  status=$?
  times="$times$1 $(( $(date +%s) - start )) s\n"
  return $status
}

# access_pins LOG: pins left without an access point (DRT-1231) in LOG
access_pins() {
  sed -n 's/.*DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' "$1" | sort -u
}

# ---------------------------------------------------------------------------
# Patch on the spares
# ---------------------------------------------------------------------------
run edit flow/metal_eco.tcl || { grep -E "ERROR|Error" "$logs/edit.log"; exit 1; }
grep -E "FLW-02(0[35]|1[39]|23)" "$logs/edit.log" | cut -c1-240
cp "$ECO_PATCH" "$ECO_OUT/"

# ---------------------------------------------------------------------------
# Detailed route, pins without access points, markers
# ---------------------------------------------------------------------------
# As in flow/eco.sh: a pin left without an access point has its cell's nets
# routed again, three attempts for the route and five for the markers.
attempt=1
while :; do
  if run "route_$attempt" flow/eco_route.tcl; then
    grep -E "FLW-0094" "$logs/route_$attempt.log"
    break
  fi
  pins=$(access_pins "$logs/route_$attempt.log")
  if [ -z "$pins" ] || [ "$attempt" -ge 3 ]; then
    grep -E "ERROR|Error" "$logs/route_$attempt.log"
    exit 1
  fi
  echo "attempt $attempt: DRT-1231 on $pins, routing their cells' nets again"
  ECO_PINS=$pins
  export ECO_PINS
  run "unroute_$attempt" flow/eco_unroute.tcl ||
    { grep -E "ERROR|Error" "$logs/unroute_$attempt.log"; exit 1; }
  grep -E "FLW-0098" "$logs/unroute_$attempt.log"
  attempt=$((attempt + 1))
done

ECO_DRC_REPORT=$ECO_OUT/reports/eco_drc.rpt
ECO_DRC_PINS=""
export ECO_DRC_REPORT ECO_DRC_PINS
attempt=1
while :; do
  if run "markers_$attempt" flow/eco_drc.tcl; then
    grep -E "FLW-01(3[0-9])" "$logs/markers_$attempt.log" | cut -c1-200 | tail -4
    break
  fi
  pins=$(access_pins "$logs/markers_$attempt.log")
  if [ -z "$pins" ] || [ "$attempt" -ge 5 ]; then
    grep -E "ERROR|Error" "$logs/markers_$attempt.log"
    exit 1
  fi
  echo "marker attempt $attempt: DRT-1231 on $pins, routing their cells' nets again"
  ECO_DRC_PINS="$ECO_DRC_PINS $pins"
  attempt=$((attempt + 1))
done
cp "$ECO_OUT/eco.odb" "$ECO_OUT/metal_eco.odb"

# ---------------------------------------------------------------------------
# Final views
# ---------------------------------------------------------------------------
# finish.tcl renames the chain list's registers from reports/scan_chains.txt;
# the base's list already carries the final names.
cp "$(dirname "$ECO_BASE")/scan_chains.txt" "$ECO_OUT/reports/scan_chains.txt"
run finish flow/finish.tcl || { grep -E "ERROR|Error" "$logs/finish.log"; exit 1; }
start=$(date +%s)
scripts/stream_gds.sh "$ECO_OUT" > "$logs/gds.log" 2>&1 || { tail -20 "$logs/gds.log"; exit 1; }
times="${times}gds $(( $(date +%s) - start )) s\n"

# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------
{
  echo ""
  echo "## routing"
  grep -hE "FLW-0098" "$logs"/unroute_*.log 2>/dev/null
  for file in "$ECO_OUT"/reports/eco_drc.rpt "$ECO_OUT"/reports/eco_drc_drc_*.rpt; do
    [ -f "$file" ] && echo "$(grep -c '^violation type' "$file") markers in $file"
  done
  grep -hE "FLW-0094" "$logs"/route_*.log
  echo ""
  echo "## steps"
  printf "$times"
} >> "$report"
tail -n +1 "$report" | sed -n '/^## routing/,$p'
