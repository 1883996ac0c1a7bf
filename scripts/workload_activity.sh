#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# workload_activity.sh: gate-level workload run that writes pin activity
# ---------------------------------------------------------------------------
# Usage: scripts/workload_activity.sh NETLIST ACTIVITY_DIR
# Runs the testbench's workload test on NETLIST in Verilator and writes
# ACTIVITY_DIR/workload.saif with the toggle counts of every net and cell
# pin. PLATFORM_DIR names the kit copy, SIM_TIMEOUT the limit in seconds.
set -uo pipefail

netlist=${1:?usage: workload_activity.sh NETLIST ACTIVITY_DIR}
activity_dir=${2:?usage: workload_activity.sh NETLIST ACTIVITY_DIR}
platform_dir=${PLATFORM_DIR:-build/platform/asap7}
sim_timeout=${SIM_TIMEOUT:-1800}
jobs=${THREADS:-4}
period_ns=1.25

fail() {
  echo "workload activity: FAIL, $*"
  exit 1
}

# ---------------------------------------------------------------------------
# Tools and inputs
# ---------------------------------------------------------------------------
for tool in yosys verilator make timeout; do
  command -v $tool > /dev/null || fail "no $tool on the path"
done
bench_files="model/auction_model.sv tb/auction_scheduler_tb.sv sim/fakeram_256x64.v sim/fakeram7_256x32.v"
for file in "$netlist" $bench_files; do
  [ -f "$file" ] || fail "no file $file"
done
libs=$(ls "$platform_dir"/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_{LVT,SLVT}_TT_nldm_*.lib* 2> /dev/null)
[ "$(echo "$libs" | grep -c .)" -eq 10 ] || fail "expected 10 LVT and SLVT TT views in $platform_dir/lib/NLDM"

rm -rf "$activity_dir"
mkdir -p "$activity_dir" || fail "cannot write $activity_dir"

# ---------------------------------------------------------------------------
# Cell models from the Liberty functions
# ---------------------------------------------------------------------------
# Yosys skips cells described by a state table, which are the clock gates.
# Their model is written here: a latch open while CLK is low, ANDed with CLK.
{
  for lib in $libs; do
    echo "read_liberty -ignore_miss_func $lib"
  done
  echo "write_verilog -noattr $activity_dir/cells.v"
} > "$activity_dir/cells.ys"
yosys -q -s "$activity_dir/cells.ys" > "$activity_dir/cells.log" 2>&1 \
  || { tail -5 "$activity_dir/cells.log"; fail "no cell models"; }

for gate in $(grep -oE '^\s*ICG[A-Za-z0-9]*_ASAP7_75t_[A-Z]+' "$netlist" | sort -u); do
  cat >> "$activity_dir/clock_gates.v" << EOF
module $gate (output GCLK, input CLK, input ENA, input SE);
  reg enable;
  always @* if (!CLK) enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule
EOF
done
touch "$activity_dir/clock_gates.v"

# Every cell of the netlist needs a model.
missing=$(grep -oE '^\s*[A-Za-z0-9]+_ASAP7_75t_[A-Z]+' "$netlist" | sort -u | while read -r cell; do
  grep -qE "^module $cell ?\(" "$activity_dir/cells.v" "$activity_dir/clock_gates.v" || echo "$cell"
done)
[ -z "$missing" ] || fail "no model for $(echo $missing)"

# ---------------------------------------------------------------------------
# Bench
# ---------------------------------------------------------------------------
# The testbench dumps nothing itself, so a top of its own opens the dump.
cat > "$activity_dir/activity_top.sv" << EOF
module activity_top;
  auction_scheduler_tb bench ();
  initial begin
    \$dumpfile("$activity_dir/workload.saif");
    \$dumpvars(0, bench.dut);
  end
endmodule
EOF

# The model's package is not traced, because it would make a second top
# instance in the dump, which the timer's SAIF reader refuses. Tracing off
# in the testbench would hide the design below it too.
cat > "$activity_dir/trace.vlt" << EOF
\`verilator_config
tracing_off -file "*auction_model.sv"
EOF

start=$(date +%s)
verilator --cc --exe --main --timing --timescale 1ns/1ps --trace-saif --trace-underscore \
    -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MULTITOP \
    --x-initial unique --x-assign unique --output-split-cfuncs 1000 \
    --Mdir "$activity_dir/obj" --top-module activity_top -o bench \
    -Imodel -Itb "$activity_dir/trace.vlt" $bench_files "$netlist" "$activity_dir/cells.v" \
    "$activity_dir/clock_gates.v" "$activity_dir/activity_top.sv" > "$activity_dir/build.log" 2>&1 \
  || { grep -m10 -E "%Error|error:" "$activity_dir/build.log"; fail "verilator error, see $activity_dir/build.log"; }

# The testbench's stimulus is one coroutine of some 150,000 lines, which GCC
# takes over ten minutes to optimize. Files that large are compiled without
# optimization and without the precompiled header, whose flags must match.
for file in $(find "$activity_dir/obj" -name '*.cpp' ! -name '*Slow*' ! -name '*Trace*' -size +5M -printf '%f\n'); do
  echo "${file%.cpp}.o: override OPT_FAST := -O0"
  echo "${file%.cpp}.o: override VK_PCH_I_FAST := -include Vactivity_top__pch.h"
done > "$activity_dir/obj/large.mk"
make -C "$activity_dir/obj" -f Vactivity_top.mk -f large.mk -j "$jobs" OPT_FAST=-O1 OPT_GLOBAL=-O1 \
    >> "$activity_dir/build.log" 2>&1 \
  || { grep -m10 -E "error" "$activity_dir/build.log"; fail "compile error, see $activity_dir/build.log"; }
built=$(date +%s)

# ---------------------------------------------------------------------------
# Workload
# ---------------------------------------------------------------------------
timeout "$sim_timeout" "$activity_dir/obj/bench" +verilator+seed+1 +test=workload +period_ns=$period_ns \
    > "$activity_dir/run.log" 2>&1
status=$?
finished=$(date +%s)
[ $status -eq 124 ] && fail "simulation timed out after $sim_timeout s"
[ $status -ne 0 ] && { tail -5 "$activity_dir/run.log"; fail "simulator exit code $status"; }
grep -q "^BENCH PASS" "$activity_dir/run.log" \
  || { grep -m5 "BENCH" "$activity_dir/run.log"; fail "the workload did not pass on the gate netlist"; }
[ -s "$activity_dir/workload.saif" ] || fail "no activity file"
grep -q "^ *(DURATION [0-9]" "$activity_dir/workload.saif" || fail "no duration in the activity file"
[ "$(grep -c "^ (INSTANCE " "$activity_dir/workload.saif")" -eq 1 ] || fail "the activity file has more than one top instance"
instances=$(grep -c "(INSTANCE " "$activity_dir/workload.saif")

echo "workload activity: PASS, test workload at ${period_ns} ns on $(basename "$netlist"), build $((built - start)) s, run $((finished - built)) s, $instances instances in $(du -m "$activity_dir/workload.saif" | cut -f1) MB of SAIF"
