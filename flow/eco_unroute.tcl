# ---------------------------------------------------------------------------
# eco_unroute.tcl: drop the wires of nets on pins without access
# ---------------------------------------------------------------------------
# ECO_PINS lists the pins that detailed routing reported (DRT-1231); their
# nets lose their wires and global route is run for them again.
source flow/auction_scheduler/setup.tcl
source flow/util.tcl
set_thread_count $threads
source flow/eco_pins.tcl

read_db $out_dir/eco_placed.odb
set block [ord::get_db_block]
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $min_clk_routing_layer-$max_routing_layer
foreach {layer adjustment} $routing_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental
set nets [pin_cell_nets $::env(ECO_PINS)]
foreach net $nets {
  odb::dbWire_destroy [$net getWire]
}
set count [llength $nets]
set pins [regexp -all -inline {\S+} $::env(ECO_PINS)]
global_route -end_incremental
utl::info FLW 98 "$count nets of [llength $pins] cells to route again"
write_db $out_dir/eco_placed.odb
