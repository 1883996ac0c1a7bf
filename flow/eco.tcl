# ---------------------------------------------------------------------------
# eco.tcl: auction scheduler timing ECO on the routed database
# ---------------------------------------------------------------------------
# Block steps of one ECO round. The routed database and the stage script
# that sources this file do not exist yet, so make eco stops.

# ---------------------------------------------------------------------------
# Database and extracted parasitics
# ---------------------------------------------------------------------------
read_db $out_dir/route.odb
source flow/libraries.tcl
read_sdc $sdc_func
read_spef -corner ss $out_dir/route_ss.spef
read_spef -corner ff $out_dir/route_ff.spef

# ---------------------------------------------------------------------------
# Repair with the router open
# ---------------------------------------------------------------------------
# Unchanged cells are locked, so that only new and resized cells move.
remove_fillers
global_route -start_incremental
set unchanged {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    lappend unchanged $inst
    $inst setPlacementStatus LOCKED
  }
}
repair_timing -setup -setup_margin $setup_margin_ps
repair_timing -hold -hold_margin $hold_margin_ps
detailed_placement
foreach inst $unchanged {
  $inst setPlacementStatus PLACED
}
global_route -end_incremental
detailed_route

# ---------------------------------------------------------------------------
# Fill and supplies
# ---------------------------------------------------------------------------
filler_placement {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L DECAPx1_ASAP7_75t_L DECAPx2_ASAP7_75t_L}
global_connect
write_db $out_dir/eco.odb
