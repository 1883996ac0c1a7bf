# ---------------------------------------------------------------------------
# cts.tcl: clock trees and repair at SS and FF
# ---------------------------------------------------------------------------
source flow/auction_scheduler/setup.tcl
source flow/util.tcl
set_thread_count $threads

read_db $out_dir/place.odb
source flow/libraries.tcl
read_constraints $sdc_flow
check_constrained
source $platform_dir/setRC.tcl
set_dont_use $dont_use_place

set reports $out_dir/reports
file mkdir $reports

# ---------------------------------------------------------------------------
# Trees, port budgets and repair
# ---------------------------------------------------------------------------
source flow/auction_scheduler/clock.tcl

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
