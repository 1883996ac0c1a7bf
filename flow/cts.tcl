# ---------------------------------------------------------------------------
# cts.tcl: repair at SS and FF on the built clock trees
# ---------------------------------------------------------------------------
source flow/auction_scheduler/setup.tcl
source flow/util.tcl
set_thread_count $threads

read_db $out_dir/cts_tree.odb
source flow/libraries.tcl
source flow/auction_scheduler/layer_rc.tcl
set_dont_use $dont_use_place

set reports $out_dir/reports
file mkdir $reports

# ---------------------------------------------------------------------------
# Port budgets and repair
# ---------------------------------------------------------------------------
# The port budgets count from the tree's mean arrival, so the SDC is read
# once the tree exists.
set ::clock_tree_built 1
read_constraints $sdc_flow
check_constrained
estimate_parasitics -placement
source flow/input_hold.tcl
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin $setup_margin_ps
repair_timing -hold -hold_margin $hold_margin_ps
detailed_placement
check_placement -verbose

# ---------------------------------------------------------------------------
# SLVT share after repair
# ---------------------------------------------------------------------------
lassign [slvt_share] slvt cells
utl::info FLW 50 [format "SLVT cells %d of %d (%.1f%%)" $slvt $cells [expr {100.0 * $slvt / $cells}]]

# ---------------------------------------------------------------------------
# Reports and database
# ---------------------------------------------------------------------------
estimate_parasitics -placement
report_clock_skew -digits 1 > $reports/cts_skew.rpt
report_checks -path_delay max -corner ss -group_path_count 5 -fields {slew cap fanout} -digits 1 > $reports/cts_setup_ss.rpt
report_checks -path_delay min -corner ff -group_path_count 5 -fields {slew cap fanout} -digits 1 > $reports/cts_hold_ff.rpt
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_design_area
write_db $out_dir/cts.odb
