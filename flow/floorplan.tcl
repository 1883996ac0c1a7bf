# ---------------------------------------------------------------------------
# floorplan.tcl: outline, macros, pins, taps and power grid
# ---------------------------------------------------------------------------
source flow/auction_scheduler/setup.tcl
source flow/util.tcl
set_thread_count $threads

# ---------------------------------------------------------------------------
# Views and netlist
# ---------------------------------------------------------------------------
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
source flow/libraries.tcl

set netlist [expr {[info exists ::env(NETLIST)] ? $::env(NETLIST) : "$out_dir/synth.v"}]
read_verilog $netlist
link_design $design

read_constraints $sdc_flow
check_constrained

# ---------------------------------------------------------------------------
# Outline
# ---------------------------------------------------------------------------
# The core is the outline fixed at RTL freeze. Utilization is reported
# against it, and the floorplan check holds it to the plan.
set block      [ord::get_db_block]
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area   [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

lassign $core_size core_width core_height
set die_width   [expr {$core_width + 2 * $core_margin}]
set die_height  [expr {$core_height + 2 * $core_margin}]

utl::info FLW 20 [format "cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, %.1f%%" \
  $cell_area $macro_area $core_width $core_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -site $site \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

# ---------------------------------------------------------------------------
# Macros, channels and pins
# ---------------------------------------------------------------------------
source flow/$design/floorplan.tcl
check_macros

# ---------------------------------------------------------------------------
# Taps
# ---------------------------------------------------------------------------
tapcell -distance $tap_distance \
  -tapcell_master $tap_cell \
  -endcap_master $tap_cell \
  -halo_width_x [lindex $macro_row_halo 0] \
  -halo_width_y [lindex $macro_row_halo 1]

# ---------------------------------------------------------------------------
# Power grid
# ---------------------------------------------------------------------------
source flow/pdn.tcl
check_supplies

# ---------------------------------------------------------------------------
# Pins
# ---------------------------------------------------------------------------
# After the grid, so that pins keep clear of the straps. The edges come from
# the block's pin plan; global placement orders them again.
place_pins -hor_layers $pin_layer_hor -ver_layers $pin_layer_ver

# ---------------------------------------------------------------------------
# Reports and database
# ---------------------------------------------------------------------------
report_design_area
write_db $out_dir/floorplan.odb
