#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# make_platform.sh: run-time ASAP7 copy without the 256x128 SRAM
# ---------------------------------------------------------------------------
set -euo pipefail

source_dir=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7
target_dir=${1:?usage: make_platform.sh TARGET_DIR MANIFEST}
manifest=${2:?usage: make_platform.sh TARGET_DIR MANIFEST}
withdrawn=fakeram_256x128

# Fresh copy
rm -rf "$target_dir" "$target_dir.partial"
mkdir -p "$(dirname "$target_dir")"
cp -a "$source_dir" "$target_dir.partial"
chmod -R u+w "$target_dir.partial"

# Every view of the withdrawn macro
find "$target_dir.partial" -name "*$withdrawn*" -print -delete

# Configuration lines that name it
{ grep -rlI --null "$withdrawn" "$target_dir.partial" || true; } | while IFS= read -r -d '' file; do
  echo "removing $withdrawn lines from ${file#"$target_dir.partial"/}"
  sed -i "/$withdrawn/d" "$file"
done

# Nothing may name it any more, compressed and binary files included
left=$( { grep -rl "$withdrawn" "$target_dir.partial" || true
          find "$target_dir.partial" -name '*.gz' -exec zgrep -l "$withdrawn" {} + || true; } )
if [ -n "$left" ]; then
  echo "error: $withdrawn is still named in:" >&2
  echo "$left" >&2
  exit 1
fi

mv "$target_dir.partial" "$target_dir"

# Content manifest, the stamp of every later stage
(cd "$target_dir" && find . -type f -print0 | sort -z | xargs -0 sha256sum) > "$manifest"
echo "platform: $(wc -l < "$manifest") files in $target_dir, $withdrawn removed"
