# ---------------------------------------------------------------------------
# bump_sources.tcl: IR feed points on the M9 straps at bump pitch
# ---------------------------------------------------------------------------
# Run in openroad from the project's root on DB. Bumps of each rail stand on
# a square grid of PITCH um (default 50) from a quarter pitch inside the
# die's lower left corner, and the VSS grid is offset by half a pitch along
# x, so that the rails alternate every 25 um in each row. Each bump sits on
# a square pad of PAD um (default 16) and feeds every M9 strap of its net
# under the pad, or the nearest one if none lies under it, at points 4 um
# apart along the strap within the pad. A single point per bump crowds the
# current into one spot of the thin M9 (0.4 ohm a square) and reads the
# drop of a probe, not of a pad. Prints the [power] sources for the
# sign-off configuration.

set database [expr {[info exists ::env(DB)] ? $::env(DB) : "build/auction_scheduler/floorplan.odb"}]
set pitch    [expr {[info exists ::env(PITCH)] ? $::env(PITCH) : 50.0}]
set pad      [expr {[info exists ::env(PAD)] ? $::env(PAD) : 16.0}]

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
  global pitch pad width height
  set wires  [straps $net_name]
  set half   [expr {$pad / 2}]
  set points {}
  for {set x [expr {$pitch / 4 + $offset}]} {$x < $width} {set x [expr {$x + $pitch}]} {
    for {set y [expr {$pitch / 4}]} {$y < $height} {set y [expr {$y + $pitch}]} {
      set under {}
      set best  ""
      foreach wire $wires {
        lassign $wire xl xh yl yh
        set cx [expr {($xl + $xh) / 2}]
        if {abs($cx - $x) <= $half && $yl <= $y && $y <= $yh} {
          lappend under $wire
        }
        set cy [expr {min(max($y, $yl + 0.8), $yh - 0.8)}]
        set distance [expr {abs($cx - $x) + abs($cy - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
          set best [list $distance $wire]
        }
      }
      if {![llength $under]} {
        set under [list [lindex $best 1]]
      }
      foreach wire $under {
        lassign $wire xl xh yl yh
        set cx [expr {($xl + $xh) / 2}]
        for {set dy [expr {-$half}]} {$dy <= $half} {set dy [expr {$dy + 4.0}]} {
          set cy [expr {min(max($y + $dy, $yl + 0.8), $yh - 0.8)}]
          lappend points [format {["M9", %.3f, %.3f]} $cx $cy]
        }
      }
    }
  }
  return [lsort -unique $points]
}

puts "sources.VDD = \[[join [feed_points VDD 0.0] {, }]\]"
puts "sources.VSS = \[[join [feed_points VSS [expr {$pitch / 2}]] {, }]\]"
