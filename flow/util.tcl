# ---------------------------------------------------------------------------
# util.tcl: checks and reports shared by the OpenROAD stages
# ---------------------------------------------------------------------------

# Read an SDC and stop on any constraint that matches nothing.
proc read_constraints {sdc} {
  utl::teeStringBegin
  set failed [catch {read_sdc $sdc} message]
  set output [utl::teeStringEnd]
  if {$failed} {
    utl::error FLW 1 "reading $sdc failed: $message"
  }
  set unmatched [regexp -all -line -inline {^.*(not found|matches nothing|no .* matched).*$} $output]
  if {[llength $unmatched]} {
    utl::error FLW 2 "$sdc has constraints that match nothing:\n[join $unmatched \n]"
  }
}

# Stop on an endpoint that no constraint times. Scan inputs that are still
# open wait for the chains to be stitched and are left out.
proc check_constrained {} {
  utl::teeStringBegin
  check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
  set output [utl::teeStringEnd]
  set problems {}
  set section ""
  foreach line [split $output \n] {
    if {[regexp {^Warning: (.*)$} $line -> section]} continue
    set pin [string trim $line]
    if {$pin eq ""} continue
    if {[string match "*unconstrained endpoint*" $section] && [string match */SI $pin]} {
      set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} [string range $pin 0 end-3]]]
      if {$inst ne "NULL" && [[$inst findITerm SI] getNet] eq "NULL"} continue
    }
    lappend problems "$section: $pin"
  }
  if {[llength $problems]} {
    utl::error FLW 3 "check_setup is not clean:\n[join [lrange $problems 0 19] \n]"
  }
}

# Stop on a macro outside the core, off the grid, overlapping or unfixed.
proc check_macros {} {
  set block [ord::get_db_block]
  set core  [$block getCoreArea]
  set grid  [[ord::get_db_tech] getManufacturingGrid]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  foreach inst $macros {
    set name [$inst getName]
    set box  [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      utl::error FLW 4 "macro $name is not fixed ([$inst getPlacementStatus])"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      utl::error FLW 5 "macro $name lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
      utl::error FLW 6 "macro $name is off the manufacturing grid"
    }
  }
  foreach first $macros {
    set a [$first getBBox]
    foreach second $macros {
      if {$first eq $second} continue
      set b [$second getBBox]
      if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] &&
          [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
        utl::error FLW 7 "macros [$first getName] and [$second getName] overlap"
      }
    }
  }
  utl::info FLW 8 "[llength $macros] macros placed legally"
}

# Stop on a supply pin that no supply net reaches.
proc check_supplies {} {
  set block [ord::get_db_block]
  set open {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $open]} {
    utl::error FLW 9 "[llength $open] supply pins are unconnected, for example [lrange $open 0 4]"
  }
  foreach net {VDD VSS} {
    check_power_grid -net $net
  }
  utl::info FLW 10 "every supply pin is connected"
}

# Count cells by threshold flavour; the SLVT share must stay under the limit.
proc slvt_share {} {
  set slvt 0
  set cells 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} continue
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
  return [list $slvt $cells]
}
