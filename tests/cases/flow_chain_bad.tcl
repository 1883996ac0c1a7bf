# ---------------------------------------------------------------------------
# flow_chain_bad.tcl: placed copy with a broken scan chain
# ---------------------------------------------------------------------------
# Moves the scan input of one clk flop in the middle of chain 2 onto the
# hclk chain's input, which splits chain 2 and puts a clk flop on chain 7.
# check_floorplan.tcl must reject the copy.

set out [expr {[info exists ::env(OUT)] ? $::env(OUT) : "build/auction_scheduler"}]
read_db $out/place.odb
set block [ord::get_db_block]

set chains [open $out/reports/scan_chains.txt]
set victim ""
# Instance names keep their backslashes, so the line is split, not parsed.
while {[gets $chains line] >= 0} {
  lassign [split $line " "] chain position name
  if {$chain eq "2" && $position eq "500"} {
    set victim [$block findInst $name]
  }
}
close $chains
if {$victim eq "" || $victim eq "NULL"} {
  error "no flop at position 500 of chain 2"
}

set si [$victim findITerm SI]
$si disconnect
$si connect [[$block findBTerm {scan_in[7]}] getNet]

file mkdir $out/bad
write_db $out/bad/place_chain.odb
