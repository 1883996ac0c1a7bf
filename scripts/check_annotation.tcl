# ---------------------------------------------------------------------------
# check_annotation.tcl: parasitic annotation of every loaded net
# ---------------------------------------------------------------------------
# Run in sta from the project's root. Reads the netlist and the SS, TT and
# FF SPEFs that scripts/extract.tcl wrote (NETLIST, SPEF_SS, SPEF_TT and
# SPEF_FF override them) and fails on any warning while reading a SPEF, on
# any driver with a load and no or partial parasitics, and on any line of
# the annotation report that it does not read.

source flow/auction_scheduler/setup.tcl
set extract_dir $out_dir/extract
set netlist [expr {[info exists ::env(NETLIST)] ? $::env(NETLIST) : "$extract_dir/$design.v"}]

#              corner  cell views
set corners [list ss   $libs_ss \
                  tt   [concat [cell_libs LVT TT] [cell_libs SLVT TT]] \
                  ff   $libs_ff]

proc fail {message} {
  puts "annotation: FAIL, $message"
  exit 1
}

# ---------------------------------------------------------------------------
# Views and netlist
# ---------------------------------------------------------------------------
foreach {corner libs} $corners {
  set variable SPEF_[string toupper $corner]
  set spef($corner) [expr {[info exists ::env($variable)] ? $::env($variable) : "$extract_dir/[string toupper $corner].spef"}]
  foreach file [concat $netlist $spef($corner) $libs $macro_libs] {
    if {![file readable $file]} {
      fail "no file $file"
    }
  }
}

# Output timing groups in the SIMPLE views, and the SRAM views read once a corner
suppress_msg 1212 1140
define_corners {*}[dict keys $corners]
foreach {corner libs} $corners {
  foreach lib [concat $libs $macro_libs] {
    read_liberty -corner $corner $lib
  }
}
read_verilog $netlist
link_design $design

# ---------------------------------------------------------------------------
# Connections of each net
# ---------------------------------------------------------------------------
# A net with two or more leaf pins and ports has a load. Ports are looked up
# here, since get_nets takes no port.
set loaded 0
foreach net [get_nets *] {
  set ports [get_ports -quiet -of_objects $net]
  set count [expr {[llength [get_pins -quiet -of_objects $net]] + [llength $ports]}]
  foreach port $ports {
    set port_net([get_full_name $port]) $net
  }
  set connections([get_full_name $net]) $count
  if {$count > 1} {
    incr loaded
  }
}

# ---------------------------------------------------------------------------
# Annotation at each corner
# ---------------------------------------------------------------------------
set failed 0
set summary {}
foreach {corner libs} $corners {
  set name [string toupper $corner]
  sta::redirect_string_begin
  read_spef -name $name -corner $corner $spef($corner)
  set warnings [regexp -all -line -inline {^Warning.*$} [sta::redirect_string_end]]

  sta::redirect_string_begin
  report_parasitic_annotation -name $name -report_unannotated
  set report [sta::redirect_string_end]

  # Found N unannotated drivers, their pins, then the partial ones
  set section ""
  set unannotated {}
  set partial {}
  set stated {}
  foreach line [split $report \n] {
    if {[string trim $line] eq ""} continue
    if {[regexp {^Found (\d+) unannotated drivers\.$} $line -> count]} {
      set section unannotated
      dict set stated unannotated $count
    } elseif {[regexp {^Found (\d+) partially unannotated drivers\.$} $line -> count]} {
      set section partial
      dict set stated partial $count
    } elseif {$section ne "" && [regexp {^ (\S+)$} $line -> pin]} {
      lappend $section $pin
    } else {
      fail "$name: unread line in the annotation report: $line"
    }
  }
  if {![dict exists $stated unannotated] || ![dict exists $stated partial] ||
      [dict get $stated unannotated] != [llength $unannotated] ||
      [dict get $stated partial] != [llength $partial]} {
    fail "$name: the annotation report's counts and lists differ"
  }

  # Drivers without parasitics pass only when nothing loads their net.
  set open {}
  set idle 0
  foreach driver $unannotated {
    if {[info exists port_net($driver)]} {
      set net $port_net($driver)
    } elseif {[llength [get_ports -quiet $driver]]} {
      set net ""
    } elseif {[llength [get_pins -quiet $driver]]} {
      # An open output gives the NULL object, not an empty list.
      set net [get_nets -quiet -of_objects [get_pins $driver]]
      if {$net eq "NULL"} {
        set net ""
      }
    } else {
      fail "$name: driver $driver is not in the netlist"
    }
    if {$net ne "" && $connections([get_full_name $net]) > 1} {
      lappend open $driver
    } else {
      incr idle
    }
  }

  set verdict PASS
  if {[llength $warnings] || [llength $open] || [llength $partial]} {
    set verdict FAIL
    set failed 1
  }
  puts [format "%-4s  %s  %d loaded nets, %d drivers with loads and no parasitics, %d partially annotated, %d warnings reading %s; %d drivers without loads" \
    $verdict $name $loaded [llength $open] [llength $partial] [llength $warnings] [file tail $spef($corner)] $idle]
  foreach item [lrange [concat $warnings $open $partial] 0 9] {
    puts "      $item"
  }
  lappend summary "$name [expr {$loaded - [llength $open] - [llength $partial]}] of $loaded"
}

if {$failed} {
  fail "loaded nets fully annotated: [join $summary {, }]"
}
puts "annotation: PASS, loaded nets fully annotated: [join $summary {, }]"
