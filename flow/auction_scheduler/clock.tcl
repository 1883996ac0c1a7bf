# ---------------------------------------------------------------------------
# clock.tcl: auction scheduler clock trees and post-tree repair
# ---------------------------------------------------------------------------
# Block steps of the clock tree stage. The stage script that reads place.odb
# and sources this file is not written yet, so make cts stops.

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
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list $clock_buffers \
  -sink_clustering_enable -apply_ndr none
repair_clock_nets

# Each SRAM takes the leaf net of the clk buffer nearest its clock pin
foreach {pin root_net} $sram_clock_pins {
  lassign [$pin getAvgXY] found x y
  set nearest ""
  set best 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match clkbuf* [$inst getName]]} continue
    set output [$inst findITerm Y]
    if {[$output getNet] eq "NULL"} continue
    lassign [$inst getLocation] bx by
    set distance [expr {abs($bx - $x) + abs($by - $y)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest [$output getNet]
      set best $distance
    }
  }
  $pin connect $nearest
}

# ---------------------------------------------------------------------------
# Port budgets and repair
# ---------------------------------------------------------------------------
# The port budgets count from the tree's mean arrival, so the SDC is read
# again once the tree exists.
set ::clock_tree_built 1
read_sdc $sdc_func
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin_ps
repair_timing -hold -hold_margin $hold_margin_ps
detailed_placement
check_placement -verbose
