# ---------------------------------------------------------------------------
# synth.tcl: flat synthesis to ASAP7 LVT cells
# ---------------------------------------------------------------------------
yosys -import
source flow/auction_scheduler/setup.tcl
file mkdir $out_dir/reports

# Sources from the design description
set sources [exec python3 -c {
import json, sys
design = json.load(open(sys.argv[1]))
print(design["top"])
print(" ".join(design["files"]))
print(" ".join("-I" + path for path in design.get("inc", [])))
} $design_json]
lassign [split $sources \n] top files includes

# Cells and macros as black boxes
foreach lib $libs_synth {
  read_liberty -lib -overwrite -setattr liberty_cell $lib
}
foreach lib $macro_libs {
  read_liberty -lib -overwrite -setattr liberty_cell $lib
}

# Elaboration
read_slang -D SYNTHESIS --ignore-assertions --top $top {*}$includes {*}$files
setattr -unset init
hierarchy -check -top $top

# Generic synthesis, no adder cells
synth -top $top -flatten -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
chformal -remove
delete {t:$print}
opt -purge

# Registers keep their RTL names
splitnets
yosys rename -wire -move-to-cell {t:$_*DFF*}

# Flip-flops
set dont_use {}
foreach pattern $dont_use_synth {
  lappend dont_use -dont_use $pattern
}
dfflibmap -liberty [lsearch -inline $libs_synth *SEQ*] {*}$dont_use
opt
setundef -zero

# Timing-driven mapping at the core period
set liberty {}
foreach lib $libs_synth {
  lappend liberty -liberty $lib
}
set constraints $out_dir/abc.constr
set channel [open $constraints w]
puts $channel "set_driving_cell $abc_driver"
puts $channel "set_load $abc_load_ff"
close $channel

set channel [open $abc_script]
set commands [join [split [string trim [read $channel]] \n] {; }]
close $channel
abc -script "+$commands" -D $abc_period_ps -constr $constraints {*}$liberty {*}$dont_use

# Clean-up and ties
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf BUFx2_ASAP7_75t_L A Y
opt_clean -purge

# Reports
tee -o $out_dir/reports/synth_check.txt check -mapped
tee -o $out_dir/reports/synth_stat.txt stat {*}$liberty -liberty [lindex $macro_libs 0] -liberty [lindex $macro_libs 1]
check -assert -mapped

write_verilog -noattr -noexpr -nohex -nodec $out_dir/synth.v
