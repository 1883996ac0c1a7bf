# ---------------------------------------------------------------------------
# finish.tcl: final database, DEF, netlist and picture
# ---------------------------------------------------------------------------
source flow/auction_scheduler/setup.tcl
source flow/util.tcl
set_thread_count $threads

read_db $out_dir/eco.odb
check_supplies
check_placement -verbose

# The ECO stage renamed the port nets for its own extraction (STA-1652).
# They take their ports' names again, since the netlist views join a port
# to its net by name.
set block [ord::get_db_block]
set restored 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL"} continue
  if {[$net getName] eq "[regsub -all {\[([0-9]+)\]} [$bterm getName] {_\1}]_port"} {
    $net rename [$bterm getName]
    incr restored
  }
}
utl::info FLW 96 "$restored port nets take their ports' names again"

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
