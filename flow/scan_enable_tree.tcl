# ---------------------------------------------------------------------------
# scan_enable_tree.tcl: clustered buffer tree for scan_en
# ---------------------------------------------------------------------------
# scan_en reaches every scan flop and clock gate, some 8,300 pins. A tile
# buffer over 680 loads routed to 465 ps of slew, against 320 ps at SS, so
# the loads are split by location into clusters of at most 32, each driven
# by one buffer at its centre of gravity. The buffers are clustered the
# same way, eight to a driver, until one level is left on the port. The
# fanouts and their reason are given in the specification (scan enable).

set block        [ord::get_db_block]
set leaf_master  [[ord::get_db] findMaster $scan_enable_leaf_buffer]
set upper_master [[ord::get_db] findMaster $scan_enable_buffer]

# Splits {x y object} triples at the median of the longer side until no
# group holds more than limit.
proc split_by_location {items limit} {
  if {[llength $items] <= $limit} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis   [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -integer -index $axis $items]
  set half   [expr {[llength $sorted] / 2}]
  return [concat [split_by_location [lrange $sorted 0 [expr {$half - 1}]] $limit] \
                 [split_by_location [lrange $sorted $half end] $limit]]
}

set scan_enable [[$block findBTerm scan_en] getNet]
set items {}
foreach iterm [$scan_enable getITerms] {
  if {[$iterm isInputSignal]} {
    lassign [$iterm getAvgXY] found x y
    lappend items [list $x $y $iterm]
  }
}
set load_count [llength $items]

# Levels from the loads up
set level  0
set limit  $scan_enable_leaf_fanout
set master $leaf_master
while {[llength $items] > $scan_enable_upper_fanout || $level == 0} {
  set drivers {}
  set index 0
  foreach group [split_by_location $items $limit] {
    set sum_x 0
    set sum_y 0
    foreach item $group {
      incr sum_x [lindex $item 0]
      incr sum_y [lindex $item 1]
    }
    set x [expr {$sum_x / [llength $group]}]
    set y [expr {$sum_y / [llength $group]}]
    set name   scan_enable_${level}_${index}
    set net    [odb::dbNet_create $block $name]
    set buffer [odb::dbInst_create $block $master ${name}_buffer]
    [$buffer findITerm Y] connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    foreach item $group {
      set iterm [lindex $item 2]
      $iterm disconnect
      $iterm connect $net
    }
    lappend drivers [list $x $y [$buffer findITerm A]]
    incr index
  }
  utl::info FLW 60 "scan_en level $level: $index buffers over [llength $items] loads"
  set items  $drivers
  set limit  $scan_enable_upper_fanout
  set master $upper_master
  incr level
}

# The top level hangs on the port
foreach item $items {
  [lindex $item 2] connect $scan_enable
}
global_connect
utl::info FLW 61 "scan_en: $load_count loads, $level levels below the port"
