# ---------------------------------------------------------------------------
# drc_fixes.tcl: spacing misses that the ECO stage routes around
# ---------------------------------------------------------------------------
# Net, layer and location (um) of each miss between a signal wire and a
# supply via stack that sign-off's routing and DRC checks reported on the
# routed block. The net names are the flow's own and hold for this netlist
# and placement only.

#   net        layer  x      y
set drc_fixes {
  {net10244   M4     6.832  76.698}
}
