# ---------------------------------------------------------------------------
# floorplan.tcl: auction scheduler macro bands, channels and pin edges
# ---------------------------------------------------------------------------

# ---------------------------------------------------------------------------
# Macro plan
# ---------------------------------------------------------------------------
# Two bands of SRAMs, flush with the core's top and bottom edges, filled from
# the west. The channel is the space left open before a macro (um), and
# "east" puts a macro flush with the core's east edge. fakeram pins all lie on
# the left edge on M4: R0 leaves them west, MY turns them east. The index ways
# face the compare logic, the terms halves face the evaluator between them,
# and the wheel halves face each other across the wheel engine's channel.
#
#   instance            band    orient  channel  pins face
#   u_index_way0        top     MY       0       east, index compare
#   u_context_bank0_b   top     MY      10       east, evaluator
#   u_context_bank1_b   top     R0      20       west, evaluator
#   u_context_bank0_a   top     MY       0       east, wheel channel
#   u_context_bank1_a   top     R0      20       west, wheel channel
#   u_index_way1        bottom  MY       0       east, index compare
#   u_context_bank2_b   bottom  MY      10       east, evaluator
#   u_context_bank3_b   bottom  R0      20       west, evaluator
#   u_context_bank2_a   bottom  MY       0       east, wheel channel
#   u_context_bank3_a   bottom  R0      20       west, wheel channel
#   u_wheel             bottom  R0      east     west, wheel engine
set macro_plan {
  u_index_way0        top     MY   0
  u_context_bank0_b   top     MY   10
  u_context_bank1_b   top     R0   20
  u_context_bank0_a   top     MY   0
  u_context_bank1_a   top     R0   20
  u_index_way1        bottom  MY   0
  u_context_bank2_b   bottom  MY   10
  u_context_bank3_b   bottom  R0   20
  u_context_bank2_a   bottom  MY   0
  u_context_bank3_a   bottom  R0   20
  u_wheel             bottom  R0   east
}

# The one macro below a planned instance, whatever the wrapper depth.
proc find_macro {name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match "$name\[./\]*" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 30 "expected one macro under $name, found [llength $found]"
  }
  return [lindex $found 0]
}

set block   [ord::get_db_block]
set core    [$block getCoreArea]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_y0 [ord::dbu_to_microns [$core yMin]]
set core_x1 [ord::dbu_to_microns [$core xMax]]
set core_y1 [ord::dbu_to_microns [$core yMax]]

# ---------------------------------------------------------------------------
# Macro placement and channel blockages
# ---------------------------------------------------------------------------
# Global placement would fill the channels with logic and choke the pin
# edges. Soft blockages keep it out, while repair and hold buffers can still
# be legalized there.
# place_macro moves each SRAM up onto the M4 tracks of its pins. A top band
# macro pushed past the core's edge goes down by whole tracks.
set track [[[ord::get_db_tech] findLayer M4] getPitch]

set band_end(top)    $core_x0
set band_end(bottom) $core_x0
foreach {name band orient channel} $macro_plan {
  set inst   [find_macro $name]
  set master [$inst getMaster]
  set width  [ord::dbu_to_microns [$master getWidth]]
  set height [ord::dbu_to_microns [$master getHeight]]

  if {$channel eq "east"} {
    set x [expr {$core_x1 - $width}]
  } else {
    set x [expr {$band_end($band) + $channel}]
  }
  set y [expr {$band eq "top" ? $core_y1 - $height : $core_y0}]

  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  set box [$inst getBBox]
  set excess [expr {[$box yMax] - [$core yMax]}]
  if {$excess > 0} {
    lassign [$inst getLocation] origin_x origin_y
    $inst setPlacementStatus PLACED
    $inst setLocation $origin_x [expr {$origin_y - ($excess + $track - 1) / $track * $track}]
    $inst setPlacementStatus LOCKED
    set box [$inst getBBox]
  }

  if {$channel ne "east" && $channel > 0} {
    set blockage [odb::dbBlockage_create $block \
      [ord::microns_to_dbu $band_end($band)] [$box yMin] [$box xMin] [$box yMax]]
    $blockage setSoft
  }
  set band_end($band) [ord::dbu_to_microns [$box xMax]]
  set macro_box($name) [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
                             [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}

# ---------------------------------------------------------------------------
# Pin edges
# ---------------------------------------------------------------------------
# Each interface keeps to its edge, clear of the macros that sit flush with
# that edge: the book link in the west middle band, the gateway and publisher
# on the east above the wheel, the fabric and timebase in the free north-east
# corner, and the clocks, reset and scan between the bottom band and the
# wheel.
set clearance   [expr {[lindex $macro_row_halo 0] + 2}]
set middle_low  [expr {[lindex $macro_box(u_index_way1) 3] + $clearance}]
set middle_high [expr {[lindex $macro_box(u_index_way0) 1] - $clearance}]
set east_low    [expr {[lindex $macro_box(u_wheel) 3] + $clearance}]
set east_high   [expr {$core_y1 - $clearance}]
set north_low   [expr {$band_end(top) + $clearance}]
set north_high  [expr {$core_x1 - $clearance}]
set south_low   [expr {[lindex $macro_box(u_context_bank3_a) 2] + $clearance}]
set south_high  [expr {[lindex $macro_box(u_wheel) 0] - $clearance}]

#   ports                        region
set pin_plan [list \
  {book_*}                       "left:$middle_low-$middle_high"  \
  {gw_* pub_*}                   "right:$east_low-$east_high"     \
  {ahb_* tbase_* hclk}           "top:$north_low-$north_high"     \
  {clk rst_n scan_*}             "bottom:$south_low-$south_high"  \
]

set placed_ports {}
foreach {patterns region} $pin_plan {
  set names {}
  foreach bterm [$block getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  if {![llength $names]} {
    utl::error FLW 31 "no port matches $patterns"
  }
  set_io_pin_constraint -pin_names $names -region $region
  lappend placed_ports {*}$names
}

if {[llength $placed_ports] != [llength [$block getBTerms]]} {
  utl::error FLW 32 "[expr {[llength [$block getBTerms]] - [llength $placed_ports]}] ports have no edge"
}
