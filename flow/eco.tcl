# ---------------------------------------------------------------------------
# eco.tcl: timing ECO stage on the routed database
# ---------------------------------------------------------------------------
source flow/auction_scheduler/setup.tcl
source flow/util.tcl
set_thread_count $threads

read_db $out_dir/route.odb
source flow/libraries.tcl
set ::clock_tree_built 1
read_constraints $sdc_flow
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $dont_use_place
set reports $out_dir/reports
set block [ord::get_db_block]

# ---------------------------------------------------------------------------
# Port net names
# ---------------------------------------------------------------------------
# A net named exactly as its bus port bit (ahb_hrdata[0]) has its SPEF nodes
# read back as pins of that port (STA-1652), which leaves it without
# parasitics. Such nets take a name of their own; wires stay as they are.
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

# Extraction drops the router's patches, so the database is written first.
write_db $out_dir/eco.odb

# ---------------------------------------------------------------------------
# Extracted timing
# ---------------------------------------------------------------------------
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/route_renamed.spef
read_spef -corner ss $out_dir/route_renamed.spef
read_spef -corner ff $out_dir/route_renamed.spef
utl::info FLW 90 [format "routed: setup %.1f ps, hold %.1f ps" \
  [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]

# ---------------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------------
# No repair runs yet. Threshold swaps (63 to 77 LVT to SLVT twins) met setup
# on this database, but the twins' M1 pins differ, so 212 nets were open in
# LVS; a buffering round stopped in its incremental route with DRT-1231.
# The routed database passes on unchanged.

lassign [slvt_share] slvt cells
utl::info FLW 50 [format "SLVT cells %d of %d (%.1f%%)" $slvt $cells [expr {100.0 * $slvt / $cells}]]

# ---------------------------------------------------------------------------
# Reports and database
# ---------------------------------------------------------------------------
report_checks -path_delay max -corner ss -group_path_count 5 -digits 1 > $reports/eco_setup_ss.rpt
report_checks -path_delay min -corner ff -group_path_count 5 -digits 1 > $reports/eco_hold_ff.rpt
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
