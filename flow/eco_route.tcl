# ---------------------------------------------------------------------------
# eco_route.tcl: detailed route of the ECO round, then extraction
# ---------------------------------------------------------------------------
source flow/auction_scheduler/setup.tcl
source flow/util.tcl
set_thread_count $threads

read_db $out_dir/eco_placed.odb
set libs_tt     [concat [cell_libs LVT TT] [cell_libs SLVT TT]]
set lib_corners {ss tt ff}
source flow/libraries.tcl
set ::clock_tree_built 1
read_constraints $sdc_flow
set reports $out_dir/reports

set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $min_clk_routing_layer-$max_routing_layer
detailed_route -output_drc $reports/eco_drc.rpt \
  -droute_end_iter 64 -verbose 1
check_antennas -report_file $reports/eco_antenna.rpt

# Extraction drops the router's patches, so the database is written first.
write_db $out_dir/eco.odb

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/eco.spef
foreach corner $lib_corners {
  read_spef -corner $corner $out_dir/eco.spef
}
report_checks -path_delay max -corner ss -group_path_count 5 -fields {slew cap fanout} -digits 1 > $reports/eco_setup_ss.rpt
report_checks -path_delay min -corner ff -group_path_count 5 -fields {slew cap fanout} -digits 1 > $reports/eco_hold_ff.rpt
report_checks -path_delay min -corner ss -group_path_count 5 -fields {slew cap fanout} -digits 1 > $reports/eco_hold_ss.rpt
report_check_types -max_slew -max_capacitance -violators > $reports/eco_electrical.rpt
utl::info FLW 94 [format "after the ECO round: setup %.1f ps, hold %.1f ps, %d slew and %d capacitance misses" \
  [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}] \
  [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
