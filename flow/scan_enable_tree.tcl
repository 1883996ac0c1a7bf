# ---------------------------------------------------------------------------
# scan_enable_tree.tcl: two-level buffer tree for scan_en
# ---------------------------------------------------------------------------
# scan_en reaches every scan flop and clock gate, some 7,000 pins, within
# 60% of the core period. repair_design alone drives such a net through a
# chain of slew buffers that is several times too slow, so the loads are
# split into tiles of the core first, each with a buffer at its centre of
# gravity, fed from one buffer at the centre of the tiles.

set block   [ord::get_db_block]
set core    [$block getCoreArea]
set buffer  [[ord::get_db] findMaster $scan_enable_buffer]
set columns [lindex $scan_enable_tiles 0]
set rows    [lindex $scan_enable_tiles 1]

set scan_enable [[$block findBTerm scan_en] getNet]
set loads {}
foreach iterm [$scan_enable getITerms] {
  if {[$iterm isInputSignal]} {
    lappend loads $iterm
  }
}

# Loads by tile
foreach iterm $loads {
  lassign [[$iterm getInst] getLocation] x y
  set column [expr {min($columns - 1, max(0, ($x - [$core xMin]) * $columns / [$core dx]))}]
  set row    [expr {min($rows - 1, max(0, ($y - [$core yMin]) * $rows / [$core dy]))}]
  lappend tile_loads($column,$row) $iterm
}

# Trunk buffer at the centre of the core
set trunk_net [odb::dbNet_create $block scan_enable_trunk]
set trunk     [odb::dbInst_create $block $buffer scan_enable_trunk_buffer]
[$trunk findITerm A] connect $scan_enable
[$trunk findITerm Y] connect $trunk_net
$trunk setLocation [expr {[$core xMin] + [$core dx] / 2}] [expr {[$core yMin] + [$core dy] / 2}]
$trunk setPlacementStatus PLACED

# One buffer a tile, at the centre of gravity of its loads
foreach tile [lsort [array names tile_loads]] {
  lassign [split $tile ,] column row
  set sum_x 0
  set sum_y 0
  foreach iterm $tile_loads($tile) {
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set count [llength $tile_loads($tile)]
  set name  scan_enable_tile_${column}_${row}
  set net   [odb::dbNet_create $block $name]
  set leaf  [odb::dbInst_create $block $buffer ${name}_buffer]
  [$leaf findITerm A] connect $trunk_net
  [$leaf findITerm Y] connect $net
  $leaf setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
  $leaf setPlacementStatus PLACED
  foreach iterm $tile_loads($tile) {
    $iterm disconnect
    $iterm connect $net
  }
}

global_connect
utl::info FLW 60 "scan_en: [llength $loads] loads in [array size tile_loads] tiles"
