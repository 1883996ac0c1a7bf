# ---------------------------------------------------------------------------
# eco_drc.tcl: signal wires rerouted around spacing misses to the grid
# ---------------------------------------------------------------------------
# The router's checker, run afresh on the whole routed database as the
# sign-off command runs it, can find a signal wire too close to a supply
# shape that the router passed while routing tile by tile (run route-3: one
# M4 miss of 1 nm against a VSS via-stack landing pad). The misses are read
# from this run's own check report ($out_dir/reports/eco_check_drc.rpt):
# each marker between a supply net and one signal net names the net, the
# layer and the place. Each such net loses its wire and is routed again
# with a small obstruction over the miss, which is taken out afterwards. A
# second check reports what is left. A named net that is missing or has no
# wire stops the stage. Markers between two signal nets are counted and
# left to sign-off.
source flow/auction_scheduler/setup.tcl
source flow/util.tcl
set_thread_count $threads
set reports $out_dir/reports
set supply_nets {VDD VSS}

# check_report FILE: the markers of FILE as {type nets layer x y}, the
# centre of each marker's box in um. Any line not read stops the stage.
proc check_report {file} {
  set markers {}
  set channel [open $file]
  set type ""
  set nets {}
  while {[gets $channel line] >= 0} {
    if {[regexp {^violation type: (.*)$} $line -> type]} {
      set nets {}
    } elseif {[regexp {^\s+srcs:(.*)$} $line -> sources]} {
      set nets {}
      foreach source $sources {
        if {[regexp {^net:(.*)$} $source -> name]} {
          lappend nets $name
        }
      }
    } elseif {[regexp {^\s+bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)$} \
                 $line -> x1 y1 x2 y2 layer]} {
      lappend markers [list $type $nets $layer [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]]
    } elseif {[string trim $line] ne ""} {
      close $channel
      utl::error FLW 119 "unread line in $file: $line"
    }
  }
  close $channel
  return $markers
}

# supply_misses MARKERS: {net layer x y} for each marker between a supply
# net and one signal net
proc supply_misses {markers} {
  global supply_nets
  set misses {}
  foreach marker $markers {
    lassign $marker type nets layer x y
    set supply  [lmap net $nets { expr {$net in $supply_nets ? $net : [continue]} }]
    set signals [lmap net $nets { expr {$net in $supply_nets ? [continue] : $net} }]
    if {[llength $supply] == 1 && [llength [lsort -unique $signals]] == 1} {
      lappend misses [list [lindex $signals 0] $layer $x $y]
    }
  }
  return $misses
}

read_db $out_dir/eco.odb
drt::check_drc -output_file $reports/eco_check_drc.rpt
set markers [check_report $reports/eco_check_drc.rpt]
set drc_fixes [supply_misses $markers]
utl::info FLW 122 "check: [llength $markers] markers, [llength $drc_fixes] between a signal net and the grid"
if {[llength $drc_fixes] == 0} {
  utl::info FLW 116 "no spacing miss to the grid, database unchanged"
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
set unrouted {}
foreach fix $drc_fixes {
  lassign $fix net_name layer_name x y
  set net [$block findNet $net_name]
  if {$net eq "NULL" || ([$net getWire] eq "NULL" && $net_name ni $unrouted)} {
    utl::error FLW 117 "no routed net $net_name for the miss at $x $y on $layer_name"
  }
  if {$net_name ni $unrouted} {
    odb::dbWire_destroy [$net getWire]
    lappend unrouted $net_name
  }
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
detailed_route -output_drc $reports/eco_drc_drc.rpt -droute_end_iter 64 -verbose 1
foreach obstruction $blocks {
  odb::dbObstruction_destroy $obstruction
}
write_db $out_dir/eco.odb

drt::check_drc -output_file $reports/eco_check_drc_after.rpt
set markers [check_report $reports/eco_check_drc_after.rpt]
set left [supply_misses $markers]
utl::info FLW 120 "check after: [llength $markers] markers, [llength $left] between a signal net and the grid"
if {[llength $left]} {
  utl::warn FLW 121 "spacing misses to the grid remain: $left"
}
