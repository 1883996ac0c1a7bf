# ---------------------------------------------------------------------------
# flow_skew_bad.tcl: clock tree copy with one register off the tree
# ---------------------------------------------------------------------------
# Moves one register's clock pin from its leaf buffer to the clk port's own
# net, so that it is clocked a whole insertion delay early.
# clock_skew.tcl must reject the copy.

set out [expr {[info exists ::env(OUT)] ? $::env(OUT) : "build/auction_scheduler"}]
read_db $out/cts.odb
set block [ord::get_db_block]

set root [[$block findBTerm clk] getNet]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set pin [$inst findITerm CLK]
  if {[string match clknet_leaf_*_clk [[$pin getNet] getName]]} {
    $pin disconnect
    $pin connect $root
    puts "moved [$inst getName] to [$root getName]"
    break
  }
}

file mkdir $out/bad
write_db $out/bad/cts_skew.odb
