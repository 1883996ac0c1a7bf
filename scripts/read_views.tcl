# ---------------------------------------------------------------------------
# read_views.tcl: hand-off views read back, block port timing
# ---------------------------------------------------------------------------
# Run by scripts/read_views.py, which reads the "result" lines. The step
# named by STEP runs alone.
source flow/auction_scheduler/setup.tcl
if {[info commands suppress_message] ne ""} {
  suppress_message STA 1212
}

# Drivers without parasitics, and those among them whose net has loads. A
# port's net carries the port's name. A report line that is not read, or a
# count that differs from its list, stops the step.
proc count_unannotated {} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set report [sta::redirect_string_end]
  set count(none) 0
  set count(loaded) 0
  set count(partial) 0
  set stated {}
  set section ""
  foreach line [split $report \n] {
    if {[string trim $line] eq ""} continue
    if {[regexp {^Found (\d+) (partially )?unannotated drivers\.$} $line -> number partly]} {
      set section [expr {$partly ne "" ? "partial" : "none"}]
      dict set stated $section $number
      continue
    }
    if {$section eq "" || ![regexp {^ (\S+)$} $line -> name]} {
      error "unread line in the annotation report: $line"
    }
    incr count($section)
    if {$section eq "partial"} continue
    set pin [get_pins -quiet $name]
    set net [expr {[llength $pin] ? [get_nets -quiet -of_objects $pin] : [get_nets -quiet $name]}]
    # An open output gives the NULL object, not an empty list.
    if {$net eq "NULL"} continue
    if {[llength $net] && [llength [get_pins -quiet -of_objects $net]] > [llength $pin]} {
      incr count(loaded)
    }
  }
  foreach section {none partial} {
    if {![dict exists $stated $section] || [dict get $stated $section] != $count($section)} {
      error "the annotation report's $section count and list differ"
    }
  }
  return "unannotated $count(none) with_loads $count(loaded) partial $count(partial)"
}

# ---------------------------------------------------------------------------
# Netlist and SPEF as a top reads them, in sta or in openroad
# ---------------------------------------------------------------------------
if {$::env(STEP) eq "annotation"} {
  set views $::env(VIEWS)
  if {[info commands read_lef] ne ""} {
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] {
      read_lef $lef
    }
  }
  foreach lib [concat [cell_libs LVT SS] [cell_libs SLVT SS] $macro_libs] {
    read_liberty $lib
  }
  read_verilog $views/$design.v
  link_design $design
  foreach corner $::env(CORNERS) {
    read_spef $views/${design}_$corner.spef
    puts "result $::env(TOOL) $corner [count_unannotated]"
  }
  exit
}

source flow/util.tcl

# ---------------------------------------------------------------------------
# Pin access of the abstract
# ---------------------------------------------------------------------------
# One copy of the block in an empty top, each signal pin on a net of its own.
# The copy must stand on a common multiple of the routing pitches, so that
# its pins meet the top's tracks.
if {$::env(STEP) eq "access"} {
  read_lef $tech_lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
  read_lef $::env(VIEWS)/$design.lef
  set db [ord::get_db]
  set master [$db findMaster $design]
  set chip [odb::dbChip_create $db [$db getTech]]
  set top [odb::dbBlock_create $chip top]

  set step 1
  foreach layer [[$db getTech] getLayers] {
    if {[$layer getType] ne "ROUTING"} continue
    set pitch [$layer getPitch]
    set a $step
    set b $pitch
    while {$b} {
      lassign [list $b [expr {$a % $b}]] a b
    }
    set step [expr {$step / $a * $pitch}]
  }
  set margin [expr {([ord::microns_to_dbu 20] + $step - 1) / $step * $step}]
  set die [odb::Rect]
  $die init 0 0 [expr {[$master getWidth] + 2 * $margin}] [expr {[$master getHeight] + 2 * $margin}]
  $top setDieArea $die
  set inst [odb::dbInst_create $top $master u_block]
  $inst setLocation $margin $margin
  $inst setPlacementStatus FIRM
  set nets 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} continue
    [$inst findITerm [$mterm getName]] connect [odb::dbNet_create $top net$nets]
    incr nets
  }
  source $platform_dir/openRoad/make_tracks.tcl
  set_routing_layers -signal $min_routing_layer-$max_routing_layer

  utl::teeStringBegin
  pin_access
  set report [utl::teeStringEnd]
  if {![regexp {#macroNoAp\s*=\s*(\d+)} $report -> missing] || ![regexp {#macroGenAp\s*=\s*(\d+)} $report -> points]} {
    utl::error FLW 150 "pin_access printed no access point counts"
  }
  puts "result access pins $nets points $points without_access $missing"
  exit
}

# ---------------------------------------------------------------------------
# Abstract, timing models and constraints
# ---------------------------------------------------------------------------
if {$::env(STEP) eq "read"} {
  set views $::env(VIEWS)
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
  read_lef $views/$design.lef
  puts "result lef pins [llength [[[ord::get_db] findMaster $design] getMTerms]]"

  foreach lib [concat [cell_libs LVT SS] [cell_libs SLVT SS] $macro_libs] {
    read_liberty $lib
  }
  read_verilog $views/$design.v
  link_design $design
  puts "result netlist instances [llength [get_cells *]]"

  foreach corner $::env(CORNERS) {
    read_liberty $views/${design}_$corner.lib
    puts "result liberty_$corner cells [llength [get_lib_cells ${design}_$corner/*]]"
  }

  # Both modes in turn: every object that they name must exist.
  foreach mode {func shift} {
    read_constraints $views/${design}_$mode.sdc
    puts "result sdc_$mode clocks [llength [all_clocks]]"
  }

  exit
}

# ---------------------------------------------------------------------------
# Routed database with the views' SPEF
# ---------------------------------------------------------------------------
# The SPEF view is extracted from this database under its own names.
read_db $::env(DB)

# ---------------------------------------------------------------------------
# One corner, functional constraints without port drivers
# ---------------------------------------------------------------------------
set corner [string toupper $::env(CORNER)]
foreach lib [concat [cell_libs LVT $corner] [cell_libs SLVT $corner] $macro_libs] {
  read_liberty $lib
}
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)
puts "result routed [count_unannotated]"

# Each port is timed from or to its clock's edge at the clock port, as the
# timing model's arcs are.
foreach {port clock direction} $::env(PORTS) {
  if {$direction eq "input"} {
    set_input_delay 0 -clock $clock [get_ports $port]
  } else {
    set_output_delay 0 -clock $clock [get_ports $port]
  }
}

# Setup and hold as the margin at the port, clock to output as the arrival.
# A path end is read before the next search, which frees it.
proc measure {label} {
  foreach {port clock direction} $::env(PORTS) {
    set period [get_property [get_clocks $clock] period]
    foreach edge {rise fall} {
      foreach delay {max min} {
        if {$direction eq "input"} {
          set ends [find_timing_paths -${edge}_from [get_ports $port] -path_delay $delay]
        } else {
          set ends [find_timing_paths -${edge}_to [get_ports $port] -path_delay $delay]
        }
        if {![llength $ends]} {
          puts "result $label $port $direction $delay $edge none"
          continue
        }
        set end [lindex $ends 0]
        if {$direction eq "output"} {
          set value [sta::time_sta_ui [[$end path] arrival]]
        } elseif {$delay eq "max"} {
          set value [expr {$period - [get_property $end slack]}]
        } else {
          set value [expr {-[get_property $end slack]}]
        }
        puts [format "result %s %s %s %s %s %.2f" $label $port $direction $delay $edge $value]
      }
    }
  }
}

measure signoff

set_clock_uncertainty 0 [all_clocks]
set sram_cells [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32}]
foreach side {early late} {
  set_timing_derate -$side 1.0
  set_timing_derate -$side -cell_delay 1.0 $sram_cells
}
measure nominal

# Earliest clock-to-output of every clocked output, which the model's one
# late arc stands for at the top. Only paths launched by registers count;
# the model keeps paths from inputs as combinational arcs.
set launch_pins [all_registers -clock_pins]
foreach {port clock} $::env(HOLD_PORTS) {
  set_output_delay 0 -clock $clock [get_ports $port]
  foreach edge {rise fall} {
    set ends [find_timing_paths -from $launch_pins -${edge}_to [get_ports $port] -path_delay min]
    if {![llength $ends]} {
      puts "result hold $port $edge none"
      continue
    }
    puts [format "result hold %s %s %.2f" $port $edge [sta::time_sta_ui [[[lindex $ends 0] path] arrival]]]
  }
}

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
measure driver
