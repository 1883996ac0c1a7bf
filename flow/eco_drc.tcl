# ---------------------------------------------------------------------------
# eco_drc.tcl: signal wires rerouted around listed spacing misses
# ---------------------------------------------------------------------------
# Sign-off reads the via stacks of the supply grid back from DEF, and there
# an M4 landing pad can stand a nanometre closer to a signal wire than the
# router saw. Each listed net loses its wire and is routed again with a
# small obstruction over the miss, which is taken out again afterwards.
source flow/auction_scheduler/setup.tcl
source flow/util.tcl
set_thread_count $threads

read_db $out_dir/eco.odb
source flow/auction_scheduler/drc_fixes.tcl
if {[llength $drc_fixes] == 0} {
  utl::info FLW 116 "no spacing miss listed, database unchanged"
  exit 0
}

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$tech getDbUnitsPerMicron]
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $min_clk_routing_layer-$max_routing_layer
foreach {layer adjustment} $routing_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}

# ---------------------------------------------------------------------------
# Unroute and block
# ---------------------------------------------------------------------------
global_route -start_incremental
set blocks {}
foreach fix $drc_fixes {
  lassign $fix net_name layer_name x y
  set net [$block findNet $net_name]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} {
    utl::error FLW 117 "no routed net $net_name for the miss at $x $y on $layer_name"
  }
  odb::dbWire_destroy [$net getWire]
  set half [expr {int(0.05 * $dbu)}]
  set cx [expr {int($x * $dbu)}]
  set cy [expr {int($y * $dbu)}]
  lappend blocks [odb::dbObstruction_create $block [$tech findLayer $layer_name] \
    [expr {$cx - $half}] [expr {$cy - $half}] [expr {$cx + $half}] [expr {$cy + $half}]]
  utl::info FLW 118 "$net_name routed again clear of $layer_name at $x $y"
}
global_route -end_incremental

# ---------------------------------------------------------------------------
# Route and clear
# ---------------------------------------------------------------------------
set reports $out_dir/reports
detailed_route -output_drc $reports/eco_drc_drc.rpt -droute_end_iter 64 -verbose 1
foreach obstruction $blocks {
  odb::dbObstruction_destroy $obstruction
}
write_db $out_dir/eco.odb
