# ---------------------------------------------------------------------------
# port_nets.tcl: plain names for nets named after bus ports
# ---------------------------------------------------------------------------
# A net named exactly as its bus port bit (ahb_hrdata[0]) has its SPEF nodes
# read back as pins of that port (STA-1652), which leaves it without
# parasitics. For extraction such nets take a name of their own; wires stay
# as they are, and finish.tcl gives them their ports' names again.
proc rename_port_nets {} {
  set block [ord::get_db_block]
  set renamed 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getName] ne [$bterm getName] || ![string match {*\[*\]} [$net getName]]} continue
    set name [regsub -all {\[([0-9]+)\]} [$net getName] {_\1}]_port
    if {[$block findNet $name] ne "NULL"} {
      utl::error FLW 95 "net $name exists already"
    }
    $net rename $name
    incr renamed
  }
  utl::info FLW 96 "$renamed port nets renamed"
}
