#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# gate_scan_fails.sh: scan flush must reject a bypassed scan flop
# ---------------------------------------------------------------------------
# Usage: tests/cases/gate_scan_fails.sh [NETLIST [CHAIN_LIST]]
# Passes only when scripts/scan_flush.sh fails on the edited copy, on the
# edited chain alone.
set -uo pipefail

netlist=${1:-build/auction_scheduler/final.v}
chain_list=${2:-build/auction_scheduler/reports/scan_chains.txt}
check_dir=${CHECK_DIR:-build/auction_scheduler/checks/scan_flush_fails}
broken_chain=3

mkdir -p "$check_dir"
python3 tests/cases/gate_broken_chain.py "$netlist" "$chain_list" "$check_dir/broken.v" $broken_chain 500 \
  || { echo "scan flush fails: FAIL, the broken netlist was not written"; exit 1; }

if CHECK_DIR=$check_dir/flush scripts/scan_flush.sh "$check_dir/broken.v" "$chain_list" > "$check_dir/flush.out" 2>&1; then
  cat "$check_dir/flush.out"
  echo "scan flush fails: FAIL, the flush passed a broken chain"
  exit 1
fi

# The flush must have run and found the edited chain, and only that one
verdict=$(grep "^scan flush: FAIL" "$check_dir/flush.out")
bad_chains=$(grep -E "^chain [0-9]+: " "$check_dir/flush.out" | grep -v " 0 mismatches, 0 defined before" | cut -d: -f1)
if [ "$bad_chains" != "chain $broken_chain" ]; then
  cat "$check_dir/flush.out"
  echo "scan flush fails: FAIL, expected errors on chain $broken_chain alone, found: ${bad_chains:-none}"
  exit 1
fi
echo "scan flush fails: PASS, $(grep "^chain $broken_chain:" "$check_dir/flush.out"); ${verdict#scan flush: }"
