# ---------------------------------------------------------------------------
# check_vt.tcl: SLVT share of the placed cells
# ---------------------------------------------------------------------------
# Run in openroad from the project's root on DB (default
# build/auction_scheduler/place.odb). Taps, fill and macros are not counted.

set database [expr {[info exists ::env(DB)] ? $::env(DB) : "build/auction_scheduler/place.odb"}]
set limit    32.0

read_db $database
set counts [dict create L 0 SL 0 R 0 other 0]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} continue
  if {[regexp {_ASAP7_75t_(L|SL|R)$} [$master getName] -> flavour]} {
    dict incr counts $flavour
  } else {
    dict incr counts other
  }
}

set cells [tcl::mathop::+ {*}[dict values $counts]]
if {$cells == 0} {
  puts "FAIL  no cells in $database"
  exit 1
}
set share [expr {100.0 * [dict get $counts SL] / $cells}]
puts [format "cells %d: LVT %d, SLVT %d, RVT %d, other %d" $cells \
  [dict get $counts L] [dict get $counts SL] [dict get $counts R] [dict get $counts other]]
if {$share > $limit} {
  puts [format "FAIL  SLVT share %.1f%% exceeds %.0f%%" $share $limit]
  exit 1
}
puts [format "PASS  SLVT share %.1f%% (at most %.0f%%)" $share $limit]
