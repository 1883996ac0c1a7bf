# ---------------------------------------------------------------------------
# bump_sources.tcl: IR feed points on the M9 straps at bump pitch
# ---------------------------------------------------------------------------
# Run in openroad from the project's root on DB. Bumps of each rail stand on
# a square grid of PITCH um (default 50) from a quarter pitch inside the
# die's lower left corner, and the VSS grid is offset by half a pitch along
# x, so that the rails alternate every 25 um in each row. Each bump feeds
# the nearest M9 strap of its net, at the bump's height. Prints the [power]
# sources for the sign-off configuration.

set database [expr {[info exists ::env(DB)] ? $::env(DB) : "build/auction_scheduler/floorplan.odb"}]
set pitch    [expr {[info exists ::env(PITCH)] ? $::env(PITCH) : 50.0}]

read_db $database
set block [ord::get_db_block]
set unit  [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set width  [expr {double([$die dx]) / $unit}]
set height [expr {double([$die dy]) / $unit}]

# M9 straps of a net as {x_low x_high y_low y_high} in um
proc straps {net_name} {
  global block unit
  set found {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
      lappend found [list [expr {double([$box xMin]) / $unit}] [expr {double([$box xMax]) / $unit}] \
                          [expr {double([$box yMin]) / $unit}] [expr {double([$box yMax]) / $unit}]]
    }
  }
  if {![llength $found]} {
    error "$net_name has no M9 straps"
  }
  return $found
}

proc feed_points {net_name offset} {
  global pitch width height
  set wires [straps $net_name]
  set points {}
  for {set x [expr {$pitch / 4 + $offset}]} {$x < $width} {set x [expr {$x + $pitch}]} {
    for {set y [expr {$pitch / 4}]} {$y < $height} {set y [expr {$y + $pitch}]} {
      set best ""
      foreach wire $wires {
        lassign $wire xl xh yl yh
        set cx [expr {($xl + $xh) / 2}]
        set cy [expr {min(max($y, $yl + 0.8), $yh - 0.8)}]
        set distance [expr {abs($cx - $x) + abs($cy - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
          set best [list $distance $cx $cy]
        }
      }
      lappend points [format {["M9", %.3f, %.3f]} [lindex $best 1] [lindex $best 2]]
    }
  }
  return $points
}

puts "sources.VDD = \[[join [feed_points VDD 0.0] {, }]\]"
puts "sources.VSS = \[[join [feed_points VSS [expr {$pitch / 2}]] {, }]\]"
