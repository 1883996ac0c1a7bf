# ---------------------------------------------------------------------------
# clock.tcl: auction scheduler clock trees and post-tree repair
# ---------------------------------------------------------------------------
# ---------------------------------------------------------------------------
# Tree wires and buffers
# ---------------------------------------------------------------------------
# The platform's clock wire model is 51 ohm/um; the tree runs on M5 (19).
set_wire_rc -clock -layer M5
set clock_buffers {BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L}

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
  lappend sram_clock_pins $pin [$pin getNet]
  $pin disconnect
}

# ---------------------------------------------------------------------------
# Trees
# ---------------------------------------------------------------------------
# The tree is LVT. The tree builder cannot find the masters of its dummy
# loads with two corners loaded (CTS-0118), so it balances without them.
set slvt_cells [get_lib_cells *_ASAP7_75t_SL]
set_dont_use $slvt_cells
clock_tree_synthesis -dont_use_dummy_load -root_buf BUFx12_ASAP7_75t_L -buf_list $clock_buffers \
  -sink_clustering_enable -apply_ndr none
repair_clock_nets
unset_dont_use $slvt_cells
set_dont_use $dont_use_place

# Each SRAM takes the leaf net of the nearest buffer of the ungated register
# tree (clk_regs). The leaves named after clk itself drive the clock gates
# and arrive some 150 ps earlier.
foreach {pin root_net} $sram_clock_pins {
  lassign [$pin getAvgXY] found x y
  set nearest ""
  set best 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^clkbuf_leaf_[0-9]+_clk_regs$} [$inst getName]]} continue
    set output [$inst findITerm Y]
    if {[$output getNet] eq "NULL"} continue
    lassign [$inst getLocation] bx by
    set distance [expr {abs($bx - $x) + abs($by - $y)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest [$output getNet]
      set best $distance
    }
  }
  if {$nearest eq ""} {
    utl::error FLW 80 "no clk leaf buffer found for [[$pin getInst] getName]"
  }
  $pin connect $nearest
  utl::info FLW 81 "[[$pin getInst] getName] clocked from [$nearest getName], [expr {$best / 1000.0}] um away"
}

# ---------------------------------------------------------------------------
# Port budgets and repair
# ---------------------------------------------------------------------------
# The port budgets count from the tree's mean arrival, so the SDC is read
# again once the tree exists.
set ::clock_tree_built 1
read_sdc $sdc_flow
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin_ps
repair_timing -hold -hold_margin $hold_margin_ps
detailed_placement
check_placement -verbose
