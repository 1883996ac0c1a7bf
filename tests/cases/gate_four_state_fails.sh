#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# gate_four_state_fails.sh: reset check must reject an unreset valid
# ---------------------------------------------------------------------------
# Usage: tests/cases/gate_four_state_fails.sh [NETLIST]
# Passes only when scripts/four_state.sh fails on the edited copy, with
# unknowns on pub_res_valid alone.
set -uo pipefail

netlist=${1:-build/auction_scheduler/final.v}
check_dir=${CHECK_DIR:-build/auction_scheduler/checks/four_state_fails}
port=pub_res_valid

mkdir -p "$check_dir"
python3 tests/cases/gate_unreset_valid.py "$netlist" "$check_dir/unreset.v" $port \
  || { echo "four-state fails: FAIL, the edited netlist was not written"; exit 1; }

if CHECK_DIR=$check_dir/reset scripts/four_state.sh "$check_dir/unreset.v" > "$check_dir/reset.out" 2>&1; then
  cat "$check_dir/reset.out"
  echo "four-state fails: FAIL, the reset check passed an unreset $port"
  exit 1
fi

# The simulation must have run and found the edited output, and only that one
verdict=$(grep "^four-state reset: FAIL" "$check_dir/reset.out")
bad_controls=$(grep -E "^control " "$check_dir/reset.out" | grep -v " 0 unknown, 0 wrong" | cut -d: -f1)
if [ "$bad_controls" != "control $port" ] || ! grep -qE "^control $port: [0-9]+ samples, [1-9]" "$check_dir/reset.out"; then
  cat "$check_dir/reset.out"
  echo "four-state fails: FAIL, expected unknowns on $port alone, found: ${bad_controls:-none}"
  exit 1
fi
echo "four-state fails: PASS, $(grep "^control $port:" "$check_dir/reset.out" | cut -d, -f1-2); ${verdict#four-state reset: }"
