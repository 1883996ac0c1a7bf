# ---------------------------------------------------------------------------
# place_global.tcl: scan flops and timing-driven global placement
# ---------------------------------------------------------------------------
source flow/auction_scheduler/setup.tcl
source flow/util.tcl
set_thread_count $threads

read_db $out_dir/floorplan.odb
source flow/libraries.tcl

# ---------------------------------------------------------------------------
# Scan flip-flops
# ---------------------------------------------------------------------------
source flow/scan_swap.tcl
check_supplies

# ---------------------------------------------------------------------------
# Constraints and wire model
# ---------------------------------------------------------------------------
read_constraints $sdc_flow
check_constrained
source flow/auction_scheduler/layer_rc.tcl
set_dont_use $dont_use_place

# ---------------------------------------------------------------------------
# Global placement
# ---------------------------------------------------------------------------
# A first pass without pins gives place_pins the cell positions to order the
# pins along their edges.
global_placement -skip_io -density $place_density
place_pins -hor_layers $pin_layer_hor -ver_layers $pin_layer_ver

# Timing-driven iterations repair virtually and keep nothing: the buffers
# that they would leave on scan_en form a chain (see scan_enable_tree.tcl).
global_placement -timing_driven -routability_driven -density $place_density \
  -keep_resize_below_overflow 0

# ---------------------------------------------------------------------------
# Reports and database
# ---------------------------------------------------------------------------
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
report_design_area
write_db $out_dir/place_global.odb
