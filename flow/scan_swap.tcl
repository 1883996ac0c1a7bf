# ---------------------------------------------------------------------------
# scan_swap.tcl: replace each DFFHQN flip-flop with its SDFH scan twin
# ---------------------------------------------------------------------------
# SDFH has only QN, like DFFHQN, so the data polarity stays and the chains
# will invert. SE goes to scan_en; SI stays open until the chains are
# stitched. The new instance keeps the register's name.

set block [ord::get_db_block]
set db    [ord::get_db]

set scan_enable_port [$block findBTerm scan_en]
if {$scan_enable_port eq "NULL"} {
  utl::error FLW 40 "the design has no scan_en port"
}
set scan_enable [$scan_enable_port getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  $scan_enable_port connect $scan_enable
}

set swapped 0
foreach inst [$block getInsts] {
  set old_master [[$inst getMaster] getName]
  if {![regexp {^(DFFHQNx[0-9]+)_ASAP7_75t_(L|SL)$} $old_master -> base flavour]} continue
  if {![dict exists $scan_flop_map $base]} {
    utl::error FLW 41 "no scan twin for $old_master"
  }
  set new_master [$db findMaster "[dict get $scan_flop_map $base]_ASAP7_75t_$flavour"]

  # Remember the connections, then rebuild the register under its name
  set name        [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block $new_master $name]
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}

global_connect
utl::info FLW 42 "$swapped flip-flops swapped for scan flip-flops"
