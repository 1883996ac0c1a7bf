#!/bin/sh
# ---------------------------------------------------------------------------
# stream_gds.sh: final DEF merged with the cell layouts into GDS
# ---------------------------------------------------------------------------
# Usage: scripts/stream_gds.sh OUT. Reads OUT/final.def and writes
# OUT/final.gds. The SRAMs have no layout in the kit and stay empty cells.
set -eu

out=${1:-build/auction_scheduler}
platform=${PLATFORM_DIR:-build/platform/asap7}
python=${PYTHON_EXE:-python3}

for file in "$out/final.def" "$platform/KLayout/asap7.lyt" "$FLOW_HOME/util/def2stream.py"; do
  [ -f "$file" ] || { echo "error: $file is missing"; exit 1; }
done

# Technology file, with LEF paths relative to the DEF's folder
cp "$platform/lef/asap7_tech_1x_201209.lef" "$out/klayout_tech.lef"
"$python" "$FLOW_HOME/util/generate_klayout_tech.py" \
  --template "$platform/KLayout/asap7.lyt" \
  --output "$out/klayout.lyt" \
  --lef-files "$out/klayout_tech.lef" \
              "$platform/lef/asap7sc7p5t_28_L_1x_220121a.lef" \
              "$platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef" \
              "$platform/lef/fakeram_256x64.lef" \
              "$platform/lef/fakeram7_256x32.lef" \
  --reference-dir "$out"

# Merge
GDS_ALLOW_EMPTY='fakeram.*' klayout -zz \
  -rd design_name=auction_scheduler \
  -rd in_def="$out/final.def" \
  -rd in_files="$platform/gds/asap7sc7p5t_28_L_220121a.gds $platform/gds/asap7sc7p5t_28_SL_220121a.gds" \
  -rd seal_file="" \
  -rd out_file="$out/final.gds" \
  -rd tech_file="$out/klayout.lyt" \
  -rd layer_map="" \
  -r "$FLOW_HOME/util/def2stream.py"

[ -s "$out/final.gds" ] || { echo "error: no GDS written"; exit 1; }
