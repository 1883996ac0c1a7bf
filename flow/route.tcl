# ---------------------------------------------------------------------------
# route.tcl: fill, detailed routing and extraction
# ---------------------------------------------------------------------------
source flow/auction_scheduler/setup.tcl
source flow/util.tcl
set_thread_count $threads

read_db $out_dir/grt.odb
source flow/libraries.tcl
set ::clock_tree_built 1
read_constraints $sdc_flow

set reports $out_dir/reports
file mkdir $reports

# ---------------------------------------------------------------------------
# Spare flops
# ---------------------------------------------------------------------------
# The spare flops become dont_touch only now, with the last repair done: the
# tree builder stops on a dont_touch flop (ODB-0370), and hold repair must be
# free to buffer their scan inputs.
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match spare_c*_dff_* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}

# ---------------------------------------------------------------------------
# Fill
# ---------------------------------------------------------------------------
# The hard placement blockage of grt.tcl's read-data corner is lifted, so
# that fill closes the rows under it; the soft channel blockages stay.
foreach blockage [[ord::get_db_block] getBlockages] {
  if {![$blockage isSoft]} {
    odb::dbBlockage_destroy $blockage
  }
}

# Every row is filled ahead of routing, so that the router sees the fill
# cells' rails and no decap lands beside a finished wire.
# Rows beside SLVT cells take the fill of their own implant.
set fill_masters {}
foreach cell $fill_cells {
  lappend fill_masters $cell [regsub {_L$} $cell _SL]
}
filler_placement $fill_masters
global_connect
check_placement -verbose

# ---------------------------------------------------------------------------
# Detailed route
# ---------------------------------------------------------------------------
# The router ends after its 22nd pass. On run release-1.2 it reached its
# floor of three shorts, all in one spot, by the 21st pass and held there
# to the 48th, while its passes grew from one minute to over ten; the same
# global route routed again to the 22nd pass repeated its counts exactly.
# What is left goes to the ECO stage, which routes again the nets that the
# router's checker names (flow/eco_drc.tcl); sign-off judges the result.
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $min_clk_routing_layer-$max_routing_layer
detailed_route -output_drc $reports/route_drc.rpt \
  -droute_end_iter 22 -verbose 1
check_antennas -report_file $reports/antenna.rpt

# ---------------------------------------------------------------------------
# Database, then extraction
# ---------------------------------------------------------------------------
# The database is written before extraction, which drops the router's
# patches.
write_db $out_dir/route.odb

source flow/port_nets.tcl
rename_port_nets
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/route.spef
read_spef -corner ss $out_dir/route.spef
read_spef -corner ff $out_dir/route.spef
report_checks -path_delay max -corner ss -group_path_count 5 -fields {slew cap fanout} -digits 1 > $reports/route_setup_ss.rpt
report_checks -path_delay min -corner ff -group_path_count 5 -fields {slew cap fanout} -digits 1 > $reports/route_hold_ff.rpt
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
