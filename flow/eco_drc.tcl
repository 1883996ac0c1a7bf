# ---------------------------------------------------------------------------
# eco_drc.tcl: nets routed again at the router's last markers
# ---------------------------------------------------------------------------
# Detailed routing ends after a fixed number of passes (flow/route.tcl) and
# can leave a few markers in one spot (run release-1.2: three shorts from
# its 21st pass to its 48th). The markers are read from the router's own
# report of this run, named by flow/eco.sh in ECO_DRC_REPORT (the route
# stage's, or the ECO round's when one ran), each with its nets, layer and
# place. Every signal net that a marker names loses its wire and is routed
# again; where the other party is a supply net, a small obstruction over
# the marker keeps the new wire off it and is taken out afterwards. The
# router's report of that route gives the next round's markers, at most
# $eco_drc_rounds rounds; a later round also routes again the signal nets
# whose pins span a marker's surroundings. A named net that is missing or
# has no wire stops the stage, and what the last report holds is printed
# and left to sign-off. Where routing stops on a pin without an access
# point (DRT-1231), flow/eco.sh runs this script again from the routed
# database with that pin's cell's nets added to the first round.
#
# The router's checker run afresh on a routed database in this session
# (drt::check_drc) is not used: on run release-1.2's database after 22
# passes it reported 365 markers, 360 of them on single nets, where the
# router's report and sign-off's routing check both gave the same 5 (run
# eco-3).
source flow/auction_scheduler/setup.tcl
source flow/util.tcl
set_thread_count $threads
set reports $out_dir/reports
set supply_nets {VDD VSS}
set eco_drc_rounds 3
source flow/eco_pins.tcl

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
      # Names keep the report's escapes (read_data\[44\]), as the
      # database stores them, so the sources are not read as a Tcl list.
      set nets [lmap {- name} [regexp -all -inline {net:(\S+)} $sources] { set name }]
    } elseif {[regexp {^\s+bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)$} \
                 $line -> x1 y1 x2 y2 layer]} {
      lappend markers [list $type $nets $layer [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]]
    } elseif {[string trim $line] ne ""} {
      close $channel
      utl::error FLW 133 "unread line in $file: $line"
    }
  }
  close $channel
  return $markers
}

# marker_nets MARKER: {signal_nets supply_nets} of one marker
proc marker_nets {marker} {
  global supply_nets
  set nets [lindex $marker 1]
  set supply  [lmap net $nets { expr {$net in $supply_nets ? $net : [continue]} }]
  set signals [lmap net $nets { expr {$net in $supply_nets ? [continue] : $net} }]
  return [list [lsort -unique $signals] [lsort -unique $supply]]
}

# find_net NAME: the net as the check report names it
proc find_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {\\ {}} $name]]
  }
  return $net
}

# nets_near MARKERS MARGIN: signal nets whose pins' box covers a marker's
# place widened by MARGIN um
proc nets_near {markers margin} {
  global supply_nets
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set boxes {}
  foreach marker $markers {
    lassign $marker type nets layer x y
    lappend boxes [list [expr {int(($x - $margin) * $dbu)}] [expr {int(($y - $margin) * $dbu)}] \
                        [expr {int(($x + $margin) * $dbu)}] [expr {int(($y + $margin) * $dbu)}]]
  }
  set near {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
    set box [$net getTermBBox]
    foreach b $boxes {
      lassign $b x1 y1 x2 y2
      if {[$box xMin] <= $x2 && [$box xMax] >= $x1 && [$box yMin] <= $y2 && [$box yMax] >= $y1} {
        lappend near [$net getName]
        break
      }
    }
  }
  return $near
}

if {![info exists ::env(ECO_DRC_REPORT)] || ![file exists $::env(ECO_DRC_REPORT)]} {
  utl::error FLW 129 "no router report in ECO_DRC_REPORT"
}
read_db $out_dir/eco.odb
set markers [check_report $::env(ECO_DRC_REPORT)]
utl::info FLW 136 "router's report $::env(ECO_DRC_REPORT): [llength $markers] markers"
if {[llength $markers] == 0} {
  utl::info FLW 130 "no marker, database unchanged"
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

for {set round 1} {$round <= $eco_drc_rounds && [llength $markers]} {incr round} {
  # -------------------------------------------------------------------------
  # Unroute and block
  # -------------------------------------------------------------------------
  global_route -start_incremental
  set blocks {}
  set names {}
  foreach marker $markers {
    lassign $marker type nets layer_name x y
    lassign [marker_nets $marker] signals supply
    foreach name $signals {
      if {$name ni $names} {
        lappend names $name
      }
    }
    if {[llength $supply] && [llength $signals] == 1} {
      set half [expr {int(0.05 * $dbu)}]
      set cx [expr {int($x * $dbu)}]
      set cy [expr {int($y * $dbu)}]
      lappend blocks [odb::dbObstruction_create $block [$tech findLayer $layer_name] \
        [expr {$cx - $half}] [expr {$cy - $half}] [expr {$cx + $half}] [expr {$cy + $half}]]
      utl::info FLW 132 "round $round: [lindex $signals 0] kept clear of $supply on $layer_name at $x $y"
    }
  }
  foreach name $names {
    set net [find_net $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} {
      utl::error FLW 131 "no routed net $name named by the check"
    }
  }
  # Pins that an earlier attempt's routing left without an access point
  # (DRT-1231), as flow/eco.sh passes them in ECO_DRC_PINS
  if {$round == 1 && [info exists ::env(ECO_DRC_PINS)]} {
    foreach name [lmap net [pin_cell_nets $::env(ECO_DRC_PINS)] { $net getName }] {
      if {$name ni $names} {
        lappend names $name
      }
    }
  }
  if {$round > 1} {
    foreach name [nets_near $markers [expr {1.0 * $round}]] {
      if {$name ni $names} {
        lappend names $name
      }
    }
  }
  foreach name $names {
    odb::dbWire_destroy [[find_net $name] getWire]
  }
  utl::info FLW 137 "round $round: [llength $markers] markers, [llength $names] nets routed again: [lrange $names 0 19]"
  global_route -end_incremental

  # -------------------------------------------------------------------------
  # Route, clear and check again
  # -------------------------------------------------------------------------
  detailed_route -output_drc $reports/eco_drc_drc_$round.rpt -droute_end_iter 64 -verbose 1
  foreach obstruction $blocks {
    odb::dbObstruction_destroy $obstruction
  }
  set markers [check_report $reports/eco_drc_drc_$round.rpt]
  utl::info FLW 134 "router's report after round $round: [llength $markers] markers"
}
write_db $out_dir/eco.odb
if {[llength $markers]} {
  utl::warn FLW 135 "markers remain after $eco_drc_rounds rounds: [lrange $markers 0 9]"
}
