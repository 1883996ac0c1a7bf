# ---------------------------------------------------------------------------
# eco_unroute.tcl: drop the wires of nets on pins without access
# ---------------------------------------------------------------------------
# ECO_PINS lists the pins that detailed routing reported (DRT-1231); their
# nets lose their wires and global route is run for them again.
source flow/auction_scheduler/setup.tcl
source flow/util.tcl
set_thread_count $threads

read_db $out_dir/eco_placed.odb
set block [ord::get_db_block]
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $min_clk_routing_layer-$max_routing_layer
foreach {layer adjustment} $routing_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental
set count 0
set pins [split [string trim $::env(ECO_PINS)]]
foreach name $pins {
  regexp {^(.*)/([^/]+)$} $name -> inst_name term_name
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {\\ {}} $inst_name]]
  }
  if {$inst eq "NULL"} {
    utl::error FLW 97 "no instance $inst_name for pin $name"
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr count
    }
  }
}
global_route -end_incremental
utl::info FLW 98 "$count nets of [llength $pins] cells to route again"
write_db $out_dir/eco_placed.odb
