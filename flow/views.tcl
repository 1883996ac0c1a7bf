# ---------------------------------------------------------------------------
# views.tcl: hand-off views of the routed block
# ---------------------------------------------------------------------------
# Every view is read from the final database, as the extraction's netlist
# and SPEF are, so that all of them carry the same names.
source flow/auction_scheduler/setup.tcl
source flow/util.tcl

set view      $::env(VIEW)
set view_file $::env(VIEW_FILE)

# ---------------------------------------------------------------------------
# Abstract
# ---------------------------------------------------------------------------
if {$view eq "abstract"} {
  read_db $out_dir/final.odb
  write_abstract_lef $view_file.raw

  set tech [ord::get_db_tech]
  set top_level [[$tech findLayer $max_routing_layer] getRoutingLevel]
  set signal_layers {}
  foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] <= $top_level} {
      lappend signal_layers [$layer getName]
    }
  }

  set in [open $view_file.raw]
  set lines [split [read $in] \n]
  close $in

  # Supply pin shapes by layer
  set supply_rects [dict create]
  set use ""
  foreach line $lines {
    if {[regexp {^\s+USE (\S+) ;} $line -> use]} continue
    if {[regexp {^\s+LAYER (\S+) ;} $line -> layer]} continue
    if {[regexp {^  END } $line]} { set use "" }
    if {$use in {POWER GROUND} && [regexp {^\s+RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $line -> x0 y0 x1 y1]} {
      dict lappend supply_rects $layer [list $x0 $y0 $x1 $y1]
    }
  }
  if {![dict size $supply_rects]} {
    utl::error FLW 140 "the abstract has no supply pins"
  }

  # The writer's obstructions follow the block's own shapes, include the
  # threshold implants, and on M9 cover the supply pins themselves. The
  # signal layers are closed over the whole outline, since the block routes
  # everywhere on them. The mesh layers keep their straps, a layer with
  # supply pins keeps nothing else, and the implants are left out.
  regexp {SIZE (\S+) BY (\S+) ;} [join $lines \n] -> width height
  set kept [dict create]
  set section ""
  foreach line $lines {
    if {$line eq "  OBS"} { set section obs; continue }
    if {$section ne "obs"} continue
    if {$line eq "  END"} break
    if {[regexp {^\s+LAYER (\S+) ;} $line -> layer]} continue
    if {![regexp {^\s+RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $line -> x0 y0 x1 y1]} {
      utl::error FLW 141 "unexpected line in the abstract's obstructions: $line"
    }
    if {$layer in $signal_layers} continue
    if {[dict exists $supply_rects $layer]} {
      # Only the supply straps themselves may lie there.
      set hull {}
      foreach pin [dict get $supply_rects $layer] {
        lassign $pin px0 py0 px1 py1
        if {$px1 <= $x0 || $px0 >= $x1 || $py1 <= $y0 || $py0 >= $y1} continue
        if {$hull eq ""} { set hull $pin; continue }
        lassign $hull hx0 hy0 hx1 hy1
        set hull [list [expr {min($hx0, $px0)}] [expr {min($hy0, $py0)}] [expr {max($hx1, $px1)}] [expr {max($hy1, $py1)}]]
      }
      lassign $hull hx0 hy0 hx1 hy1
      if {$hull eq "" || $x0 < $hx0 || $y0 < $hy0 || $x1 > $hx1 || $y1 > $hy1} {
        utl::error FLW 142 "$layer holds a shape at ($x0 $y0 $x1 $y1) that is no supply pin"
      }
      continue
    }
    if {[[$tech findLayer $layer] getType] ne "ROUTING"} continue
    dict lappend kept $layer $line
  }

  set obstructions {}
  foreach layer $signal_layers {
    lappend obstructions "    LAYER $layer ;" "     RECT  0 0 $width $height ;"
  }
  dict for {layer rects} $kept {
    lappend obstructions "    LAYER $layer ;" {*}$rects
  }

  # Copies may be placed mirrored, so X and Y symmetry are declared.
  set out [open $view_file w]
  set section ""
  foreach line $lines {
    if {$line eq "  OBS"} {
      puts $out $line
      puts $out [join $obstructions \n]
      set section obs
      continue
    }
    if {$section eq "obs"} {
      if {$line ne "  END"} continue
      set section ""
    }
    puts $out $line
    if {[string match "  SIZE *" $line]} {
      puts $out "  SYMMETRY X Y ;"
    }
  }
  close $out
  file delete $view_file.raw
  utl::info FLW 143 "abstract: obstructions over $signal_layers, kept shapes on [dict keys $kept], supply pins on [dict keys $supply_rects]"
  exit
}

# ---------------------------------------------------------------------------
# Final database
# ---------------------------------------------------------------------------
read_db $out_dir/final.odb

# ---------------------------------------------------------------------------
# Netlist with supply pins
# ---------------------------------------------------------------------------
# Same cells as the extraction's netlist, which has no assigns.
if {$view eq "netlist"} {
  set in [open $::env(NETLIST)]
  set plain [read $in]
  close $in
  set cells [dict create]
  foreach {line cell} [regexp -all -inline -line {^\s*([A-Za-z]\w*)\s+\S+\s*\(} $plain] {
    dict set cells $cell 1
  }

  set block [ord::get_db_block]
  set open 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        incr open
      }
    }
  }
  if {$open} {
    utl::error FLW 144 "$open supply pins are unconnected"
  }

  set absent {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {![dict exists $cells [$master getName]]} {
        lappend absent [$master getName]
      }
    }
  }
  write_verilog -include_pwr_gnd -remove_cells $absent $view_file

  set in [open $view_file]
  set text [read $in]
  close $in
  if {[regexp -line {^\s*assign\s.*$} $text line]} {
    utl::error FLW 145 "the netlist joins nets by assign: $line"
  }
  utl::info FLW 146 "[llength $absent] masters left out, as in [file tail $::env(NETLIST)]"
  exit
}

set corner $::env(CORNER)
suppress_message STA 1212
foreach lib [concat [cell_libs LVT $corner] [cell_libs SLVT $corner] $macro_libs] {
  read_liberty $lib
}

# ---------------------------------------------------------------------------
# Constraints at the ports
# ---------------------------------------------------------------------------
# Read with ideal clocks, so that every port budget is written against its
# clock alone and no register pin of the block appears.
if {$view eq "sdc"} {
  read_constraints $::env(SDC)
  write_sdc -no_timestamp $view_file.raw

  set in [open $view_file.raw]
  set constraints [read $in]
  close $in
  if {[regexp -line {^.*get_(pins|cells|nets) .*$} $constraints line]} {
    utl::error FLW 147 "the written constraints name an object inside the block: $line"
  }
  # write_sdc gives values in the session's units without saying so.
  set units {}
  foreach {quantity scales} {time {1e-12 ps 1e-09 ns} capacitance {1e-15 fF 1e-12 pF}} {
    set scale [format %.0e [sta::unit_scale $quantity]]
    if {![dict exists $scales $scale]} {
      utl::error FLW 148 "no SDC unit for a $quantity scale of $scale"
    }
    lappend units -$quantity [dict get $scales $scale]
  }
  set out [open $view_file w]
  puts $out "# [file tail $::env(SDC)] of $design, written from the routed block with ideal clocks."
  puts $out "# Port budgets count from the mean clock arrival at the block's registers."
  puts $out "set_units $units"
  puts -nonewline $out $constraints
  close $out
  file delete $view_file.raw
  exit
}

# ---------------------------------------------------------------------------
# Timing model
# ---------------------------------------------------------------------------
# One corner's libraries and the functional constraints without port drivers,
# so that no driver delay of the clock ports enters the arcs. The arcs come
# out nominal: write_timing_model leaves out the derates and the clock
# uncertainty of the constraints.
set ::clock_tree_built 1
read_constraints $::env(SDC)
read_spef $::env(SPEF)

# An unannotated driver is allowed only on a net without loads (unread
# inputs, unused SRAM outputs).
utl::teeStringBegin
report_parasitic_annotation -report_unannotated
set report [utl::teeStringEnd]
set block [ord::get_db_block]
set section ""
set loaded {}
set partial {}
set listed {none 0 partial 0}
set stated {}
foreach line [split $report \n] {
  if {[string trim $line] eq ""} continue
  if {[regexp {^Found (\d+) (partially )?unannotated drivers\.$} $line -> number partly]} {
    set section [expr {$partly ne "" ? "partial" : "none"}]
    dict set stated $section $number
    continue
  }
  if {$section eq "" || ![regexp {^ (\S+)$} $line -> name]} {
    utl::error FLW 153 "unread line in the annotation report: $line"
  }
  dict incr listed $section
  if {$section eq "partial"} {
    lappend partial $name
    continue
  }
  set driver [$block findBTerm $name]
  if {$driver eq "NULL"} {
    set driver [$block findITerm $name]
  }
  if {$driver eq "NULL"} {
    lappend loaded $name
    continue
  }
  set net [$driver getNet]
  if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend loaded $name
  }
}
foreach section {none partial} {
  if {![dict exists $stated $section] || [dict get $stated $section] != [dict get $listed $section]} {
    utl::error FLW 154 "the annotation report's $section count and list differ"
  }
}
if {[llength $loaded] || [llength $partial]} {
  utl::error FLW 149 "[file tail $::env(SPEF)] leaves [llength $loaded] loaded drivers unannotated and\
    [llength $partial] partly annotated, for example [lrange [concat $loaded $partial] 0 4]"
}

write_timing_model -library_name ${design}_$corner -cell_name $design $view_file

# The writer gives the supply ports as signal inputs. They become pg_pins,
# as in the cell libraries, so that no top sees them as open inputs.
set in [open $view_file]
set model [read $in]
close $in
if {![regexp {\n  nom_voltage\s*:\s*([0-9.]+);} $model -> voltage]} {
  utl::error FLW 151 "the timing model has no nominal voltage"
}
set maps {}
foreach bterm [$block getBTerms] {
  set type [$bterm getSigType]
  if {$type ni {POWER GROUND}} continue
  set name [$bterm getName]
  set pin "    pin(\"$name\") {\n      direction : input;\n      capacitance : 0.0000;\n    }"
  set pg_type [expr {$type eq "POWER" ? "primary_power" : "primary_ground"}]
  set pg_pin "    pg_pin(\"$name\") {\n      pg_type : $pg_type;\n      voltage_name : $name;\n    }"
  if {[string first $pin $model] < 0} {
    utl::error FLW 152 "supply pin $name is not where the timing model was expected to have it"
  }
  set model [string map [list $pin $pg_pin] $model]
  lappend maps "  voltage_map ($name, [expr {$type eq "POWER" ? $voltage : 0}]);"
}
regsub {\n  nom_voltage[^\n]*\n} $model "&[join $maps \n]\n" model
set out [open $view_file w]
puts -nonewline $out $model
close $out
