# ---------------------------------------------------------------------------
# grt.tcl: global routing and repair on routed estimates
# ---------------------------------------------------------------------------
source flow/auction_scheduler/setup.tcl
source flow/util.tcl
set_thread_count $threads

read_db $out_dir/cts.odb
source flow/libraries.tcl
set ::clock_tree_built 1
read_constraints $sdc_flow
source flow/auction_scheduler/layer_rc.tcl
set_dont_use $dont_use_place

set reports $out_dir/reports
file mkdir $reports

# ---------------------------------------------------------------------------
# Layers and capacity
# ---------------------------------------------------------------------------
# M8 and M9 carry the supply mesh only.
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $min_clk_routing_layer-$max_routing_layer
foreach {layer adjustment} $routing_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_macro_extension 2

# ---------------------------------------------------------------------------
# Read-data corner east of u_context_bank3_a
# ---------------------------------------------------------------------------
# The read-data muxes of the four wheel banks gather on the M5 supply pair at
# x = 136.3 to 136.6, whose via stacks take M2 to M4 at every row. There the
# local demand ran at 90% against 63% over the logic, and detailed routing
# held three shorts on release 1.2 (run release-1.2). Cells stay off the
# stacks, and global routing leaves half of M2 to M5 to the local pins, so
# that passing nets go round. route.tcl lifts the placement blockage for fill.
create_blockage -region {136.20 45.30 136.76 50.70}
detailed_placement
foreach layer {M2 M3 M4 M5} {
  set_global_routing_region_adjustment {135.66 45.60 137.94 50.16} -layer $layer -adjustment 0.5
}

# ---------------------------------------------------------------------------
# Global route
# ---------------------------------------------------------------------------
pin_access
global_route -congestion_iterations 50 -congestion_report_file $reports/congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# ---------------------------------------------------------------------------
# Repair with routed estimates
# ---------------------------------------------------------------------------
# Slew and capacitance keep 20% in hand for the routed wires.
source flow/input_hold.tcl
global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin $setup_margin_ps
repair_timing -hold -hold_margin $hold_margin_ps
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repaired.rpt
estimate_parasitics -global_routing

# The rerouted repairs move the slack again; a second round takes up what
# the first one left. Setup repair of the first round left data nets over
# the slew limit (eight pins on the RTL of release 1.4), so the second round
# repairs slew and capacitance again first.
global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin $setup_margin_ps
repair_timing -hold -hold_margin $hold_margin_ps
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_second.rpt
estimate_parasitics -global_routing

# Hold repair can stop short of its margin (RSZ-0064): on run spares-2 the
# second round left a scan input at +2.3 ps, and a hold-only round took it
# to the margin with two buffers.
global_route -start_incremental
repair_timing -hold -hold_margin $hold_margin_ps
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_final.rpt
estimate_parasitics -global_routing

lassign [slvt_share] slvt cells
utl::info FLW 50 [format "SLVT cells %d of %d (%.1f%%)" $slvt $cells [expr {100.0 * $slvt / $cells}]]

# ---------------------------------------------------------------------------
# Reports and database
# ---------------------------------------------------------------------------
check_placement -verbose
report_checks -path_delay max -corner ss -group_path_count 5 -fields {slew cap fanout} -digits 1 > $reports/grt_setup_ss.rpt
report_checks -path_delay min -corner ff -group_path_count 5 -fields {slew cap fanout} -digits 1 > $reports/grt_hold_ff.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/grt_electrical.rpt
report_clock_skew -digits 1 > $reports/grt_skew.rpt
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_design_area
write_db $out_dir/grt.odb
