# ---------------------------------------------------------------------------
# flow_spares_bad.tcl: final copy without the north-east spares
# ---------------------------------------------------------------------------
# Removes every spare cell of the north-east corner, where the host
# interface and side lane sit. check_spares.py must reject the copy.

set out [expr {[info exists ::env(OUT)] ? $::env(OUT) : "build/auction_scheduler"}]
read_db $out/final.odb
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# North-east corner, east of the top band's last context bank
set corner_x [expr {int(134.68 * $dbu)}]
set corner_y [expr {int(82.70 * $dbu)}]

set removed 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match spare_c* [$inst getName]]} continue
  set box [$inst getBBox]
  if {[$box xMin] < $corner_x || [$box yMin] < $corner_y} continue
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      [$iterm getNet] setDoNotTouch 0
    }
  }
  odb::dbInst_destroy $inst
  incr removed
}
if {$removed == 0} {
  puts "error: no spare cells found in the north-east corner"
  exit 1
}
puts "removed $removed spare cells"

file mkdir $out/bad
write_db $out/bad/final_spares.odb
