# ---------------------------------------------------------------------------
# eco.tcl: timing ECO round on the routed database
# ---------------------------------------------------------------------------
# With extracted parasitics, setup at SS and hold at FF are checked against
# zero. A database that meets both is passed on unchanged; otherwise one
# repair round runs with the router open and only new or resized cells move.
source flow/auction_scheduler/setup.tcl
source flow/util.tcl
set_thread_count $threads

read_db $out_dir/route.odb
source flow/libraries.tcl
set ::clock_tree_built 1
read_constraints $sdc_flow
read_spef -corner ss $out_dir/route.spef
read_spef -corner ff $out_dir/route.spef
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $dont_use_place

set reports $out_dir/reports
set setup_slack [expr {[sta::worst_slack_cmd max] * 1e12}]
set hold_slack  [expr {[sta::worst_slack_cmd min] * 1e12}]
utl::info FLW 90 [format "routed: setup %.1f ps, hold %.1f ps" $setup_slack $hold_slack]

if {$setup_slack >= 0 && $hold_slack >= 0} {
  utl::info FLW 91 "timing met on the routed database, no ECO round"
  write_db $out_dir/eco.odb
  exit
}

# ---------------------------------------------------------------------------
# Repair with the router open
# ---------------------------------------------------------------------------
# Unchanged cells are locked, so that only new and resized cells move. Pin
# swaps and buffer removal are left out, since they rewire cells that stay.
remove_fillers
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $min_clk_routing_layer-$max_routing_layer
foreach {layer adjustment} $routing_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental
set unchanged {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    lappend unchanged $inst
    $inst setPlacementStatus LOCKED
  }
}
repair_design
repair_timing -setup -setup_margin $setup_margin_ps -skip_pin_swap -skip_buffer_removal
repair_timing -hold -hold_margin $hold_margin_ps

# A resized cell may now overlap its neighbours, so it moves too.
foreach inst $unchanged {
  if {[[$inst getMaster] getName] ne [lindex [dict get $before [$inst getName]] 0]} {
    $inst setPlacementStatus PLACED
  }
}
detailed_placement
foreach inst $unchanged {
  $inst setPlacementStatus PLACED
}

# Every net of a new, resized or moved cell loses its wires and is routed
# again.
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [dict values $touched] {
  odb::dbWire_destroy [$net getWire]
}
utl::info FLW 92 "[dict size $touched] nets to route again"
global_route -end_incremental

# ---------------------------------------------------------------------------
# Fill and route
# ---------------------------------------------------------------------------
# Rows beside SLVT cells take the fill of their own implant.
set fill_masters {}
foreach cell $fill_cells {
  lappend fill_masters $cell [regsub {_L$} $cell _SL]
}
filler_placement $fill_masters
global_connect
check_placement -verbose
detailed_route -output_drc $reports/eco_drc.rpt \
  -droute_end_iter 64 -verbose 1
check_antennas -report_file $reports/eco_antenna.rpt
write_db $out_dir/eco.odb

# ---------------------------------------------------------------------------
# Extracted timing after the round
# ---------------------------------------------------------------------------
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/eco.spef
read_spef -corner ss $out_dir/eco.spef
read_spef -corner ff $out_dir/eco.spef
report_checks -path_delay max -corner ss -group_path_count 5 -digits 1 > $reports/eco_setup_ss.rpt
report_checks -path_delay min -corner ff -group_path_count 5 -digits 1 > $reports/eco_hold_ff.rpt
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
