# ---------------------------------------------------------------------------
# flow_vt_bad.tcl: placed copy with too many SLVT cells
# ---------------------------------------------------------------------------
# Swaps every second LVT logic cell for its SLVT twin, which puts the share
# near half; the dont_touch spares keep their cells. check_vt.tcl must
# reject the copy.

set out [expr {[info exists ::env(OUT)] ? $::env(OUT) : "build/auction_scheduler"}]
read_db $out/place.odb
set db [ord::get_db]

set count 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^(.*)_ASAP7_75t_L$} $name -> base] || [string match TAP* $base]} continue
  if {[$inst isDoNotTouch]} continue
  if {[incr count] % 2} continue
  set twin [$db findMaster ${base}_ASAP7_75t_SL]
  if {$twin ne "NULL"} {
    $inst swapMaster $twin
  }
}

file mkdir $out/bad
write_db $out/bad/place_vt.odb
