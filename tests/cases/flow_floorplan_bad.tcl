# ---------------------------------------------------------------------------
# flow_floorplan_bad.tcl: floorplan copy that breaks the macro plan
# ---------------------------------------------------------------------------
# Turns the pins of u_context_bank1_b east, onto the back of its wheel half,
# and drops the channel blockages. check_floorplan.tcl must reject the copy.

set out [expr {[info exists ::env(OUT)] ? $::env(OUT) : "build/auction_scheduler"}]
read_db $out/floorplan.odb
set block [ord::get_db_block]

foreach inst [$block getInsts] {
  if {[string match {u_context_bank1_b[./]*} [$inst getName]]} {
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setOrient MY
    $inst setLocation $x $y
    $inst setPlacementStatus LOCKED
  }
}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    odb::dbBlockage_destroy $blockage
  }
}

file mkdir $out/bad
write_db $out/bad/floorplan.odb
