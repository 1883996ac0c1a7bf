#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# four_state.sh: four-state reset simulation of the gate netlist
# ---------------------------------------------------------------------------
# Usage: scripts/four_state.sh [NETLIST]
# CHECK_DIR names the build folder, SIM_TIMEOUT the limit in seconds.
set -uo pipefail

netlist=${1:-build/auction_scheduler/final.v}
check_dir=${CHECK_DIR:-build/auction_scheduler/checks/four_state}
sim_timeout=${SIM_TIMEOUT:-3600}
testbench=tb/gate_four_state.sv

fail() {
  echo "four-state reset: FAIL, $*"
  exit 1
}

# Tools and inputs
for tool in iverilog vvp timeout; do
  command -v $tool > /dev/null || fail "no $tool on the path"
done
for file in "$netlist" "$testbench"; do
  [ -f "$file" ] || fail "no file $file"
done
mkdir -p "$check_dir" || fail "cannot write $check_dir"

# Cell models
scripts/gate_models.sh "$netlist" "$check_dir/models" > "$check_dir/models.log" 2>&1 \
  || { cat "$check_dir/models.log"; fail "no cell models"; }

# Compile
start=$(date +%s)
iverilog -g2012 -o "$check_dir/reset.vvp" -s gate_four_state \
    "$testbench" "$netlist" -f "$check_dir/models/models.f" > "$check_dir/compile.log" 2>&1 \
  || { grep -m10 -i error "$check_dir/compile.log"; fail "compile error, see $check_dir/compile.log"; }
compiled=$(date +%s)

# Reset, clear and idle
timeout "$sim_timeout" vvp -n "$check_dir/reset.vvp" > "$check_dir/reset.log" 2>&1
status=$?
finished=$(date +%s)
[ $status -eq 124 ] && fail "simulation timed out after $sim_timeout s"
[ $status -ne 0 ] && { tail -5 "$check_dir/reset.log"; fail "simulator exit code $status"; }
grep -E "^(control|INFO) " "$check_dir/reset.log"

# Verdict
result=$(grep "^RESULT " "$check_dir/reset.log")
[[ $result =~ ^RESULT\ cycles=([0-9]+)\ samples=([0-9]+)\ unknown=([0-9]+)\ wrong=([0-9]+)$ ]] \
  || fail "no result line in $check_dir/reset.log"
cycles=${BASH_REMATCH[1]}
samples=${BASH_REMATCH[2]}
unknown=${BASH_REMATCH[3]}
wrong=${BASH_REMATCH[4]}
controls=$(grep -c "^control .* 0 unknown, 0 wrong" "$check_dir/reset.log")
figures="$controls of 6 control outputs clean, $samples samples over $cycles cycles after reset, $unknown unknown, $wrong wrong values, compile $((compiled - start)) s, run $((finished - compiled)) s"

if [ "$unknown" -ne 0 ] || [ "$wrong" -ne 0 ] || [ "$controls" -ne 6 ] || [ "$cycles" -lt 700 ]; then
  fail "$figures"
fi
echo "four-state reset: PASS, $figures"
