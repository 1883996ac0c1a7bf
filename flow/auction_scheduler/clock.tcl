# ---------------------------------------------------------------------------
# clock.tcl: auction scheduler clock trees
# ---------------------------------------------------------------------------
# ---------------------------------------------------------------------------
# Tree wires and buffers
# ---------------------------------------------------------------------------
# The platform's clock wire model is 51 ohm/um; the tree runs on M5 (19).
set_wire_rc -clock -layer M5
set clock_buffers {BUFx12_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx4_ASAP7_75t_SL}

# ---------------------------------------------------------------------------
# SRAM clock pins
# ---------------------------------------------------------------------------
# The tree builder would put the eleven SRAMs on a macro tree of their own,
# clocked well ahead of the flops. Their clock pins leave the net for the
# build and join the register tree of clk afterwards.
set sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  lappend sram_clock_pins $pin
  $pin disconnect
}

# ---------------------------------------------------------------------------
# Clock gates
# ---------------------------------------------------------------------------
# The gated branches set the latest arrival. ICGx2 in SLVT took 17 ps off
# it at placement, and the SLVT tree another 54 ps.
set gate_master [[ord::get_db] findMaster ICGx2_ASAP7_75t_SL]
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match ICGx*_ASAP7_75t_L [[$inst getMaster] getName]]} {
    $inst swapMaster $gate_master
  }
}

# ---------------------------------------------------------------------------
# Trees
# ---------------------------------------------------------------------------
# The tree is SLVT, for an insertion delay that leaves room for the pads
# that balance it (clock_balance.tcl). Leaf clusters are kept to 16 sinks
# within 40 um; leaf nets that still spread further are split afterwards.
set clock_leaf_sinks    16
set clock_leaf_diameter 40

# The gated groups' flops spread over the core, and their node wires ran
# up to 118 um between buffers. Routed round the macros they read up to
# 170 ps a stage at global routing (run release-1.5-b). The builder now
# buffers its branches every 50 um and keeps its buffers off the macros.
set clock_buffer_distance 50
set lvt_cells [get_lib_cells *_ASAP7_75t_L]
set_dont_use $lvt_cells
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_SL -buf_list $clock_buffers \
  -sink_clustering_enable -sink_clustering_size $clock_leaf_sinks \
  -sink_clustering_max_diameter $clock_leaf_diameter -balance_levels -apply_ndr none \
  -distance_between_buffers $clock_buffer_distance -obstruction_aware
repair_clock_nets
unset_dont_use $lvt_cells

# Each SRAM gets a buffer of its own, a sibling of the nearest leaf buffer
# of the ungated register tree (clk_regs), so that it is clocked with the
# flops and adds no load to a leaf. The leaves named after clk itself drive
# the clock gates and arrive some 150 ps earlier.
set block [ord::get_db_block]
foreach pin $sram_clock_pins {
  lassign [$pin getAvgXY] found x y
  set nearest ""
  set best 0
  foreach inst [$block getInsts] {
    if {![regexp {^clkbuf_leaf_[0-9]+_clk_regs$} [$inst getName]]} continue
    if {[[$inst findITerm Y] getNet] eq "NULL"} continue
    lassign [$inst getLocation] bx by
    set distance [expr {abs($bx - $x) + abs($by - $y)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $inst
      set best $distance
    }
  }
  if {$nearest eq ""} {
    utl::error FLW 80 "no clk leaf buffer found for [[$pin getInst] getName]"
  }
  set sram   [[$pin getInst] getName]
  set name   clkbuf_sram_[regsub -all {[^A-Za-z0-9]} $sram _]
  set net    [odb::dbNet_create $block $name]
  set buffer [odb::dbInst_create $block [$nearest getMaster] $name]
  [$buffer findITerm A] connect [[$nearest findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  $net setSigType CLOCK
  $pin connect $net
  # Beside the pin, outside the macro's halo on the edge that holds it
  set halo [expr {int(3.0 * [[ord::get_db_tech] getDbUnitsPerMicron])}]
  set box  [[$pin getInst] getBBox]
  if {$x - [$box xMin] < [$box xMax] - $x} {
    $buffer setLocation [expr {[$box xMin] - $halo - [[$buffer getMaster] getWidth]}] $y
  } else {
    $buffer setLocation [expr {[$box xMax] + $halo}] $y
  }
  $buffer setPlacementStatus PLACED
  utl::info FLW 81 "$sram clocked by $name beside [$nearest getName], [expr {$best / 1000.0}] um away"
}
detailed_placement
