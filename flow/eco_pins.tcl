# ---------------------------------------------------------------------------
# eco_pins.tcl: nets of the cells whose pins lost their access points
# ---------------------------------------------------------------------------
# Detailed routing on a routed database can stop with DRT-1231 on a pin of
# a cell whose nets were not touched; flow/eco.sh reads those pins from the
# router's log. pin_cell_nets PINS gives the routed signal nets of each
# pin's cell (pins as the router names them, inst/term, with the
# database's escapes). A pin that cannot be read or whose cell is missing
# stops the stage.
proc pin_cell_nets {pins} {
  set block [ord::get_db_block]
  set nets {}
  foreach pin [regexp -all -inline {\S+} $pins] {
    if {![regexp {^(.*)/([^/]+)$} $pin -> inst_name term_name]} {
      utl::error FLW 138 "unread pin $pin"
    }
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ {}} $inst_name]]
    }
    if {$inst eq "NULL"} {
      utl::error FLW 139 "no instance $inst_name for pin $pin"
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL" && $net ni $nets} {
        lappend nets $net
      }
    }
  }
  return $nets
}
