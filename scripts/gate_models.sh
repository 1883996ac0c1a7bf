#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# gate_models.sh: ASAP7 cell models for gate-level simulation
# ---------------------------------------------------------------------------
# Usage: scripts/gate_models.sh NETLIST TARGET_DIR
# Writes TARGET_DIR/models.f, the model files for every threshold flavour
# that NETLIST uses, and the two SRAM models.
#
# The kit ships Verilog for the RVT (_R) cells only. The LVT (_L) and SLVT
# (_SL) models are the RVT ones with the module suffix renamed, because the
# flavours differ in timing only.
#
# Every flip-flop and latch output gets a 20 ps delay in these copies. The
# clock trees and gates are zero-delay, so without it a flop behind a clock
# gate or a clock buffer can sample its neighbour's new value in the same
# edge.
set -euo pipefail

netlist=${1:?usage: gate_models.sh NETLIST TARGET_DIR}
target_dir=${2:?usage: gate_models.sh NETLIST TARGET_DIR}
kit_dir=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell
output_delay=0.02

if [ ! -f "$netlist" ]; then
  echo "error: no netlist $netlist" >&2
  exit 1
fi
kit_files=$(ls "$kit_dir"/asap7sc7p5t_*_RVT_*.v "$kit_dir"/empty.v 2>/dev/null || true)
if [ "$(echo "$kit_files" | grep -c 'asap7sc7p5t_SEQ_RVT')" -ne 1 ]; then
  echo "error: no RVT sequential models in $kit_dir" >&2
  exit 1
fi
for model in sim/fakeram_256x64.v sim/fakeram7_256x32.v; do
  if [ ! -f "$model" ]; then
    echo "error: no SRAM model $model" >&2
    exit 1
  fi
done

rm -rf "$target_dir"
mkdir -p "$target_dir"

# Flavours named in the netlist
flavours=$(grep -oE '_ASAP7_75t_[A-Z]+\b' "$netlist" | sort -u | sed 's/_ASAP7_75t_//')
if [ -z "$flavours" ]; then
  echo "error: $netlist names no ASAP7 cell" >&2
  exit 1
fi

# Renamed copies
for flavour in $flavours; do
  for file in $kit_files; do
    copy=$target_dir/$(basename "$file" .v | sed "s/_RVT_/_${flavour}VT_/")_$flavour.v
    sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" \
        -e "s/^\([ \t]*buf\)[ \t]*(\(QN\?\), \(int_fwire_IQN\?\));/\1 #($output_delay) (\2, \3);/" \
        "$file" > "$copy"
    echo "$copy" >> "$target_dir/models.f"
  done
  delayed=$(grep -c "buf #($output_delay)" "$target_dir"/asap7sc7p5t_SEQ_*_"$flavour".v)
  if [ "$delayed" -lt 4 ]; then
    echo "error: flop output delay added to $delayed $flavour models only" >&2
    exit 1
  fi
done

echo sim/fakeram_256x64.v >> "$target_dir/models.f"
echo sim/fakeram7_256x32.v >> "$target_dir/models.f"
echo "models: flavours $(echo $flavours), $(wc -l < "$target_dir/models.f") files in $target_dir"
