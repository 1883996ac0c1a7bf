#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# power_activity_bad.sh: workload SAIF stretched to twice its duration
# ---------------------------------------------------------------------------
# Usage: tests/cases/power_activity_bad.sh SAIF COPY
# Doubles the DURATION and every state time, keeping the toggle counts, as
# a run at half the clock rate would give. power.tcl must reject the copy,
# since clk then toggles at half the SDC's rate.
set -euo pipefail

saif=${1:?usage: power_activity_bad.sh SAIF COPY}
copy=${2:?usage: power_activity_bad.sh SAIF COPY}

mkdir -p "$(dirname "$copy")"
awk '
  /\(DURATION [0-9]+\)/ { match($0, /[0-9]+/); $0 = substr($0, 1, RSTART - 1) 2 * substr($0, RSTART, RLENGTH) substr($0, RSTART + RLENGTH); stretched++ }
  /\(T0 [0-9]+\)/ {
    line = ""
    while (match($0, /\((T0|T1|TX|TZ|TB) [0-9]+\)/)) {
      field = substr($0, RSTART, RLENGTH)
      split(substr(field, 2, length(field) - 2), part, " ")
      line = line substr($0, 1, RSTART - 1) "(" part[1] " " 2 * part[2] ")"
      $0 = substr($0, RSTART + RLENGTH)
    }
    $0 = line $0
  }
  { print }
  END { if (stretched != 1) exit 1 }
' "$saif" > "$copy" || { echo "error: no single DURATION in $saif" >&2; exit 1; }
echo "stretched $saif to twice its duration in $copy"
