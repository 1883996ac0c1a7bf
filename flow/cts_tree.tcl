# ---------------------------------------------------------------------------
# cts_tree.tcl: clock trees built at the SS corner alone
# ---------------------------------------------------------------------------
# The tree builder stops with CTS-0118 when it looks for its dummy loads
# with two corners loaded, and without them gated and free branches are
# balanced coarsely. The trees are built here with SS alone; cts.tcl
# reopens the database with both corners for repair.
source flow/auction_scheduler/setup.tcl
source flow/util.tcl
set_thread_count $threads

read_db $out_dir/place.odb
set lib_corners {ss}
source flow/libraries.tcl
read_constraints $sdc_flow
source flow/auction_scheduler/layer_rc.tcl

set reports $out_dir/reports
file mkdir $reports

source flow/auction_scheduler/clock.tcl

# ---------------------------------------------------------------------------
# Balance of clk
# ---------------------------------------------------------------------------
estimate_parasitics -placement
source flow/clock_balance.tcl
clock_balance::remove_delay_buffers
clock_balance::run clk {
  detailed_placement
  estimate_parasitics -placement
}
report_clock_skew -digits 1 > $reports/cts_tree_skew.rpt
report_clock_min_period
write_db $out_dir/cts_tree.odb
