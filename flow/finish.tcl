# ---------------------------------------------------------------------------
# finish.tcl: final database, DEF, netlist and picture
# ---------------------------------------------------------------------------
source flow/auction_scheduler/setup.tcl
source flow/util.tcl
set_thread_count $threads

read_db $out_dir/eco.odb
check_supplies
check_placement -verbose

# A net named exactly as its bus port bit (ahb_hrdata[0]) has its SPEF nodes
# read back as pins of that port (STA-1652), which leaves it without
# parasitics. Such nets take a name of their own; wires stay as they are.
set block [ord::get_db_block]
set renamed 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getName] ne [$bterm getName] || ![string match {*\[*\]} [$net getName]]} continue
  set name [regsub -all {\[([0-9]+)\]} [$net getName] {_\1}]_port
  if {[$block findNet $name] ne "NULL"} {
    utl::error FLW 95 "net $name exists already"
  }
  $net rename $name
  incr renamed
}
utl::info FLW 96 "$renamed port nets renamed"

write_db $out_dir/final.odb
write_def $out_dir/final.def

# Fill and taps have no logic view.
set physical {}
foreach master [concat $fill_cells $tap_cell] {
  lappend physical $master
}
write_verilog -remove_cells $physical $out_dir/final.v
file copy -force $out_dir/reports/scan_chains.txt $out_dir/scan_chains.txt

# ---------------------------------------------------------------------------
# Extraction for the project's own checks
# ---------------------------------------------------------------------------
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/final.spef
