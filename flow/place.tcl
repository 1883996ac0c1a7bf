# ---------------------------------------------------------------------------
# place.tcl: repair at SS and FF, legal placement, placed timing
# ---------------------------------------------------------------------------
source flow/auction_scheduler/setup.tcl
source flow/util.tcl
set_thread_count $threads

read_db $out_dir/place_global.odb
source flow/libraries.tcl

set reports $out_dir/reports
file mkdir $reports

# ---------------------------------------------------------------------------
# Tie cells, spare cells and scan chains
# ---------------------------------------------------------------------------
# Synthesis leaves one tie cell for every constant; each load gets its own.
# This comes ahead of the spares, whose shared tie cells it would split.
foreach port {TIELOx1_ASAP7_75t_L/L TIEHIx1_ASAP7_75t_L/H} {
  repair_tie_fanout -separation 0.5 [lindex [get_lib_pins */$port] 0]
}

# Spares go in next, so that their flops join the chains by location.
source flow/spares.tcl
source flow/scan_stitch.tcl

read_constraints $sdc_flow
check_constrained
source flow/auction_scheduler/layer_rc.tcl
set_dont_use $dont_use_place

# ---------------------------------------------------------------------------
# Electrical repair
# ---------------------------------------------------------------------------
# scan_en gets its tree first, then every port that switches gets its own
# buffer; slew and capacitance repair follow.
source flow/scan_enable_tree.tcl
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_L
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement

# ---------------------------------------------------------------------------
# Timing repair at both corners
# ---------------------------------------------------------------------------
# SLVT cells are allowed here; their share is held below afterwards.
repair_timing -setup -setup_margin $setup_margin_ps
detailed_placement
estimate_parasitics -placement

# ---------------------------------------------------------------------------
# SLVT share
# ---------------------------------------------------------------------------
# Over the limit, the SLVT cells with the most setup slack go back to LVT.
lassign [slvt_share] slvt cells
set allowed [expr {int(floor($slvt_max_share * $cells))}]
if {$slvt > $allowed} {
  set ranked {}
  foreach cell [get_cells * -filter "ref_name =~ *_ASAP7_75t_SL"] {
    set output [lindex [get_pins -of_objects $cell -filter "direction == output"] 0]
    set slack  [get_property $output slack_max]
    lappend ranked [list [expr {[string is double -strict $slack] ? $slack : 1e30}] $cell]
  }
  foreach entry [lrange [lsort -real -decreasing -index 0 $ranked] 0 [expr {$slvt - $allowed - 1}]] {
    set cell [lindex $entry 1]
    replace_cell $cell "[string range [get_property $cell ref_name] 0 end-2]L"
  }
  estimate_parasitics -placement
}
lassign [slvt_share] slvt cells
utl::info FLW 50 [format "SLVT cells %d of %d (%.1f%%)" $slvt $cells [expr {100.0 * $slvt / $cells}]]

# ---------------------------------------------------------------------------
# Hold at FF
# ---------------------------------------------------------------------------
# Clocks are still ideal, so this repair mostly covers the SRAM inputs and
# their 50 ps hold. The margin covers the few ps that flat timing of the
# chip adds inside a block.
repair_timing -hold -hold_margin $hold_margin_ps
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# ---------------------------------------------------------------------------
# Reports and database
# ---------------------------------------------------------------------------
report_checks -path_delay max -corner ss -group_path_count 5 -fields {slew cap fanout} -digits 1 > $reports/place_setup_ss.rpt
report_checks -path_delay min -corner ff -group_path_count 5 -fields {slew cap fanout} -digits 1 > $reports/place_hold_ff.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.rpt
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_design_area
write_db $out_dir/place.odb
