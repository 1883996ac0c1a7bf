#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# scan_flush.sh: scan shift flush of the gate netlist in Icarus
# ---------------------------------------------------------------------------
# Usage: scripts/scan_flush.sh [NETLIST [CHAIN_LIST]]
# CHECK_DIR names the build folder, SIM_TIMEOUT the limit in seconds.
set -uo pipefail

netlist=${1:-build/auction_scheduler/final.v}
chain_list=${2:-build/auction_scheduler/reports/scan_chains.txt}
check_dir=${CHECK_DIR:-build/auction_scheduler/checks/scan_flush}
sim_timeout=${SIM_TIMEOUT:-3600}
testbench=tb/gate_scan_flush.sv

fail() {
  echo "scan flush: FAIL, $*"
  exit 1
}

# Tools and inputs
for tool in iverilog vvp python3 timeout; do
  command -v $tool > /dev/null || fail "no $tool on the path"
done
for file in "$netlist" "$chain_list" "$testbench"; do
  [ -f "$file" ] || fail "no file $file"
done
mkdir -p "$check_dir" || fail "cannot write $check_dir"

# Chain list against the netlist
lengths=$(python3 scripts/scan_chains.py "$netlist" "$chain_list" 2> "$check_dir/chains.log") \
  || { cat "$check_dir/chains.log"; fail "chain list does not match $netlist"; }
cat "$check_dir/chains.log"

# Cell models
scripts/gate_models.sh "$netlist" "$check_dir/models" > "$check_dir/models.log" 2>&1 \
  || { cat "$check_dir/models.log"; fail "no cell models"; }

# Compile
start=$(date +%s)
iverilog -g2012 -o "$check_dir/flush.vvp" -s gate_scan_flush \
    "$testbench" "$netlist" -f "$check_dir/models/models.f" > "$check_dir/compile.log" 2>&1 \
  || { grep -m10 -i error "$check_dir/compile.log"; fail "compile error, see $check_dir/compile.log"; }
compiled=$(date +%s)

# Shift
timeout "$sim_timeout" vvp -n "$check_dir/flush.vvp" $lengths > "$check_dir/flush.log" 2>&1
status=$?
finished=$(date +%s)
[ $status -eq 124 ] && fail "simulation timed out after $sim_timeout s"
[ $status -ne 0 ] && { tail -5 "$check_dir/flush.log"; fail "simulator exit code $status"; }
grep "^chain " "$check_dir/flush.log"

# Verdict
result=$(grep "^RESULT " "$check_dir/flush.log")
[[ $result =~ ^RESULT\ steps=([0-9]+)\ checked=([0-9]+)\ mismatches=([0-9]+)\ early=([0-9]+)$ ]] \
  || { grep -m5 ERROR "$check_dir/flush.log"; fail "no result line in $check_dir/flush.log"; }
steps=${BASH_REMATCH[1]}
checked=${BASH_REMATCH[2]}
mismatches=${BASH_REMATCH[3]}
early=${BASH_REMATCH[4]}
chains=$(grep -c "^chain .* 0 mismatches, 0 defined before" "$check_dir/flush.log")
figures="$chains of 8 chains clean, $checked bits checked, $mismatches mismatches, $early defined early, $steps shift cycles, compile $((compiled - start)) s, run $((finished - compiled)) s"

if [ "$mismatches" -ne 0 ] || [ "$early" -ne 0 ] || [ "$chains" -ne 8 ] || [ "$checked" -lt $((8 * 512)) ]; then
  fail "$figures"
fi
echo "scan flush: PASS, $figures"
