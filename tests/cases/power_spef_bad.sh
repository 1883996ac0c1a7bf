#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# power_spef_bad.sh: SPEF copy with one net's parasitics deleted
# ---------------------------------------------------------------------------
# Usage: tests/cases/power_spef_bad.sh SPEF NET COPY
# Copies SPEF to COPY without the *D_NET section of NET, which then has a
# driver and loads and no parasitics. check_annotation.tcl must reject it.
set -euo pipefail

spef=${1:?usage: power_spef_bad.sh SPEF NET COPY}
net=${2:?usage: power_spef_bad.sh SPEF NET COPY}
copy=${3:?usage: power_spef_bad.sh SPEF NET COPY}

# The net's index in the name map, or its own name without one
index=$(awk -v net="$net" '$2 == net && $1 ~ /^\*[0-9]+$/ { print $1; exit }' "$spef")
index=${index:-$net}

mkdir -p "$(dirname "$copy")"
awk -v net="$index" '
  $1 == "*D_NET" && $2 == net { skip = 1; deleted++ }
  !skip { print }
  skip && $1 == "*END" { skip = 0 }
  END { if (deleted != 1) exit 1 }
' "$spef" > "$copy" || { echo "error: no single *D_NET section for $net in $spef" >&2; exit 1; }
echo "deleted the parasitics of $net ($index) in $copy"
