#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# stamp.sh: content stamp of a stage's inputs
# ---------------------------------------------------------------------------
# The stamp is rewritten only when the hashes differ, so make sees a new date
# exactly when some input's content has changed.
set -euo pipefail

stamp=${1:?usage: stamp.sh STAMP INPUT...}
shift

for input in "$@"; do
  if [ ! -f "$input" ]; then
    echo "stamp.sh: missing input $input" >&2
    exit 1
  fi
done

mkdir -p "$(dirname "$stamp")"
sha256sum "$@" > "$stamp.new"
if [ -f "$stamp" ] && cmp -s "$stamp" "$stamp.new"; then
  rm -f "$stamp.new"
else
  mv "$stamp.new" "$stamp"
fi
