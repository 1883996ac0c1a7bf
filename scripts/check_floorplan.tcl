# ---------------------------------------------------------------------------
# check_floorplan.tcl: placed design against the floorplan targets
# ---------------------------------------------------------------------------
# Run in openroad from the project's root. FLOORPLAN_DB (default
# build/auction_scheduler/floorplan.odb) gives the starting utilization,
# PLACED_DB (default build/auction_scheduler/place_global.odb) the rest.

set out          build/auction_scheduler
set floorplan_db [expr {[info exists ::env(FLOORPLAN_DB)] ? $::env(FLOORPLAN_DB) : "$out/floorplan.odb"}]
set placed_db    [expr {[info exists ::env(PLACED_DB)] ? $::env(PLACED_DB) : "$out/place_global.odb"}]

set failures 0
proc verdict {item ok detail} {
  global failures
  if {$ok} {
    puts [format "PASS  %-28s %s" $item $detail]
  } else {
    puts [format "FAIL  %-28s %s" $item $detail]
    incr failures
  }
}

proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

# ---------------------------------------------------------------------------
# Targets
# ---------------------------------------------------------------------------
set target_utilization 56.0
set target_aspect      1.5
set top_signal_layer   M7

# Macro, orientation, edges it must be flush with (um tolerance below)
set macro_plan {
  u_index_way0        MY   {top west}
  u_context_bank0_b   MY   {top}
  u_context_bank1_b   R0   {top}
  u_context_bank0_a   MY   {top}
  u_context_bank1_a   R0   {top}
  u_index_way1        MY   {bottom west}
  u_context_bank2_b   MY   {bottom}
  u_context_bank3_b   R0   {bottom}
  u_context_bank2_a   MY   {bottom}
  u_context_bank3_a   R0   {bottom}
  u_wheel             R0   {bottom east}
}
set flush_tolerance 0.1

# Port prefix and edge
set pin_plan {
  book_*    left
  gw_*      right
  pub_*     right
  ahb_*     top
  tbase_*   top
  hclk      top
  clk       bottom
  rst_n     bottom
  scan_*    bottom
}

# ---------------------------------------------------------------------------
# Utilization at the floorplan
# ---------------------------------------------------------------------------
set floorplan [odb::dbDatabase_create]
odb::read_db $floorplan $floorplan_db
set block [[$floorplan getChip] getBlock]
set core  [$block getCoreArea]
set dbu   [$floorplan getDbuPerMicron]
set area  0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_WELLTAP"} continue
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set core_area   [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set utilization [expr {100.0 * $area / $core_area}]
verdict utilization [expr {abs($utilization - $target_utilization) <= 1.0}] \
  [format "%.2f%% of %.1f um2 (target %.0f%% within 1 point)" $utilization $core_area $target_utilization]
odb::dbDatabase_destroy $floorplan

# ---------------------------------------------------------------------------
# Outline
# ---------------------------------------------------------------------------
read_db $placed_db
set block [ord::get_db_block]
set core  [$block getCoreArea]
set die   [$block getDieArea]
set core_aspect [expr {double([$core dx]) / [$core dy]}]
set die_aspect  [expr {double([$die dx]) / [$die dy]}]
verdict aspect [expr {abs($core_aspect / $target_aspect - 1) <= 0.01 && abs($die_aspect / $target_aspect - 1) <= 0.01}] \
  [format "core %.3f x %.3f um (%.3f), die %.3f x %.3f um (%.3f)" \
    [um [$core dx]] [um [$core dy]] $core_aspect [um [$die dx]] [um [$die dy]] $die_aspect]

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
verdict macro_count [expr {[llength $macros] == [llength $macro_plan] / 3}] "[llength $macros] macros"

foreach {name orient edges} $macro_plan {
  set found {}
  foreach inst $macros {
    if {[string match "$name\[./\]*" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    verdict "macro $name" 0 "[llength $found] instances found"
    continue
  }
  set inst [lindex $found 0]
  set box  [$inst getBBox]
  verdict "orientation $name" [expr {[$inst getOrient] eq $orient}] "[$inst getOrient], planned $orient"

  foreach edge $edges {
    switch $edge {
      top    { set gap [um [expr {[$core yMax] - [$box yMax]}]] }
      bottom { set gap [um [expr {[$box yMin] - [$core yMin]}]] }
      west   { set gap [um [expr {[$box xMin] - [$core xMin]}]] }
      east   { set gap [um [expr {[$core xMax] - [$box xMax]}]] }
    }
    verdict "edge $name $edge" [expr {$gap >= 0 && $gap <= $flush_tolerance}] [format "%.3f um from the core's %s edge" $gap $edge]
  }

  # The pin edge is the left edge, or the right one when mirrored.
  set pins_east [expr {[$inst getOrient] in {MY R180}}]
  set front_x0  [expr {$pins_east ? [$box xMax] : [$box xMin] - [ord::microns_to_dbu 5]}]
  set front_x1  [expr {$pins_east ? [$box xMax] + [ord::microns_to_dbu 5] : [$box xMin]}]
  set blocked   {}
  foreach other $macros {
    if {$other eq $inst} continue
    set other_box [$other getBBox]
    if {[$other_box xMin] < $front_x1 && $front_x0 < [$other_box xMax] &&
        [$other_box yMin] < [$box yMax] && [$box yMin] < [$other_box yMax]} {
      lappend blocked [$other getName]
    }
  }
  verdict "pin edge $name" [expr {![llength $blocked]}] \
    [expr {[llength $blocked] ? "faces $blocked within 5 um" : "faces [expr {$pins_east ? "east" : "west"}], 5 um clear"}]
}

# North-east corner: the east 40 um of the upper half hold no macro
set corner_x [expr {[$core xMax] - [ord::microns_to_dbu 40]}]
set corner_y [expr {[$core yMin] + [$core dy] / 2}]
set intruders {}
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMax] > $corner_x && [$box yMax] > $corner_y} {
    lappend intruders [$inst getName]
  }
}
verdict north_east_corner [expr {![llength $intruders]}] \
  [expr {[llength $intruders] ? "holds $intruders" : "free of macros"}]

# ---------------------------------------------------------------------------
# Keep-outs
# ---------------------------------------------------------------------------
# Rows stop 2 um short of every macro, and soft blockages cover the channels.
set halo [ord::microns_to_dbu 2]
set rows_in_halo 0
foreach row [$block getRows] {
  set row_box [$row getBBox]
  foreach inst $macros {
    set box [$inst getBBox]
    if {[$row_box xMin] < [$box xMax] + $halo && [$box xMin] - $halo < [$row_box xMax] &&
        [$row_box yMin] < [$box yMax] + $halo && [$box yMin] - $halo < [$row_box yMax]} {
      incr rows_in_halo
    }
  }
}
verdict row_keepout [expr {$rows_in_halo == 0}] "$rows_in_halo rows within 2 um of a macro"

set soft 0
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    incr soft
  }
}
verdict channel_blockages [expr {$soft >= 6}] "$soft soft placement blockages over the channels"

# ---------------------------------------------------------------------------
# Pins
# ---------------------------------------------------------------------------
set misplaced {}
set unplanned {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set edge ""
  foreach {pattern side} $pin_plan {
    if {[string match $pattern $name]} {
      set edge $side
      break
    }
  }
  if {$edge eq ""} {
    lappend unplanned $name
    continue
  }
  set box [$bterm getBBox]
  switch $edge {
    left   { set ok [expr {[$box xMin] == [$die xMin]}] }
    right  { set ok [expr {[$box xMax] == [$die xMax]}] }
    top    { set ok [expr {[$box yMax] == [$die yMax]}] }
    bottom { set ok [expr {[$box yMin] == [$die yMin]}] }
  }
  if {!$ok} {
    lappend misplaced "$name (not $edge)"
  }
}
verdict pin_sides [expr {![llength $misplaced] && ![llength $unplanned]}] \
  [expr {[llength $misplaced] || [llength $unplanned] ? "[lrange $misplaced 0 4] [lrange $unplanned 0 4]" : "every port on its interface's edge"}]

# ---------------------------------------------------------------------------
# Routing layers
# ---------------------------------------------------------------------------
source flow/auction_scheduler/setup.tcl
verdict routing_layer_setting [expr {$max_routing_layer eq $top_signal_layer}] "flow routes signals up to $max_routing_layer"

set channel [open signoff/auction_scheduler.limits.toml]
set limits [read $channel]
close $channel
set locked [regexp -line {^top_layer\s*=\s*"(\w+)"} $limits -> locked_layer]
verdict routing_layer_limit [expr {$locked && $locked_layer eq $top_signal_layer}] \
  [expr {$locked ? "sign-off limit $locked_layer" : "no top_layer in the limits"}]

set top_level [[[ord::get_db_tech] findLayer $top_signal_layer] getRoutingLevel]
set high_pins {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        lappend high_pins [$bterm getName]
      }
    }
  }
}
verdict pin_layers [expr {![llength $high_pins]}] \
  [expr {[llength $high_pins] ? "above $top_signal_layer: [lrange $high_pins 0 4]" : "no signal pin above $top_signal_layer"}]

# ---------------------------------------------------------------------------
# Scan chains
# ---------------------------------------------------------------------------
# Once the chains are stitched: eight of them, each from scan_in[N] through
# buffers and scan flops to scan_out[N], every scan flop on exactly one,
# chains 0 to 6 on clk and chain 7 on hclk, none ending on a synchronizer's
# first stage.
proc is_scan_flop {inst} {
  return [string match SDFH* [[$inst getMaster] getName]]
}

proc is_buffer {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

# Scan inputs and ports reached from a net through buffers and inverters
proc scan_loads {net} {
  set found {}
  set nets [list $net]
  set seen {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[is_scan_flop $inst] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[is_buffer $inst]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

# Clock port behind a clock pin, through buffers and clock gates
proc clock_port {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set input [$driver findITerm [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

set scan_flops 0
set stitched 0
foreach inst [$block getInsts] {
  if {[is_scan_flop $inst]} {
    incr scan_flops
    if {[[$inst findITerm SI] getNet] ne "NULL"} {
      incr stitched
    }
  }
}

if {$stitched == 0} {
  puts [format "note  %-28s %s" scan_chains "not stitched in this database"]
} else {
  set on_chain 0
  set problems {}
  for {set chain 0} {$chain < 8} {incr chain} {
    set expected [expr {$chain == 7 ? "hclk" : "clk"}]
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    set loads [scan_loads [$bterm getNet]]
    set length 0
    set last ""
    while {1} {
      if {[llength $loads] != 1} {
        lappend problems "chain $chain breaks after [expr {$last eq "" ? "scan_in" : [$last getName]}] ([llength $loads] successors)"
        break
      }
      lassign [lindex $loads 0] kind next
      if {$kind eq "port"} {
        if {$next ne "scan_out\[$chain\]"} {
          lappend problems "chain $chain reaches $next"
        }
        break
      }
      incr length
      set clock [clock_port [[$next findITerm CLK] getNet]]
      if {$clock ne $expected} {
        lappend problems "chain $chain holds [$next getName] on '$clock'"
      }
      set last $next
      set loads [scan_loads [[$next findITerm QN] getNet]]
      if {$length > $scan_flops} {
        lappend problems "chain $chain loops"
        break
      }
    }
    if {$last ne "" && [string match *_sync.stage1* [$last getName]]} {
      lappend problems "chain $chain ends on [$last getName]"
    }
    incr on_chain $length
    puts [format "      chain %d: %d flops" $chain $length]
  }
  if {$on_chain != $scan_flops} {
    lappend problems "$on_chain of $scan_flops scan flops on the chains"
  }
  verdict scan_chains [expr {![llength $problems]}] \
    [expr {[llength $problems] ? [join [lrange $problems 0 4] "; "] : "8 chains, $on_chain scan flops, one clock each"}]
}

# ---------------------------------------------------------------------------
# Verdict
# ---------------------------------------------------------------------------
if {$failures} {
  puts "check_floorplan: $failures FAILED"
  exit 1
}
puts "check_floorplan: all passed"
