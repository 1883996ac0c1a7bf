# ---------------------------------------------------------------------------
# clock_skew.tcl: skew and insertion delay of both clock trees
# ---------------------------------------------------------------------------
# Run in openroad from the project's root on DB (default the final
# database), with SPEF_SS and SPEF_FF if extracted parasitics exist.
# Arrivals are taken at the clock pins of every register and SRAM: late at
# SS and early at FF. Skew is the spread of arrivals within one clock.

source flow/auction_scheduler/setup.tcl
set database [expr {[info exists ::env(DB)] ? $::env(DB) : "$out_dir/final.odb"}]

#          clock  skew limit ps  insertion limit ps
set limits {
           clk    75             400
           hclk   125            400
}

read_db $database
source flow/libraries.tcl
set ::clock_tree_built 1
read_sdc $sdc_func
if {[info exists ::env(SPEF_SS)] && [info exists ::env(SPEF_FF)]} {
  read_spef -corner ss $::env(SPEF_SS)
  read_spef -corner ff $::env(SPEF_FF)
} else {
  source flow/auction_scheduler/layer_rc.tcl
  estimate_parasitics -placement
}
report_worst_slack -max > /dev/null

set failed 0
foreach {clock skew_limit insertion_limit} $limits {
  set pins [get_pins -of_objects [all_registers -clock $clock] -filter "is_clock"]
  if {[llength $pins] == 0} {
    puts "FAIL  $clock reaches no register"
    set failed 1
    continue
  }
  foreach {corner property} {ss arrival_max_rise ff arrival_min_rise} {
    set arrivals {}
    foreach pin $pins {
      set arrival [get_property $pin $property]
      if {![string is double -strict $arrival]} {
        puts "FAIL  $clock: no arrival at [get_full_name $pin]"
        set failed 1
        continue
      }
      lappend arrivals $arrival
    }
    set sorted [lsort -real $arrivals]
    set low    [lindex $sorted 0]
    set high   [lindex $sorted end]
    set mean   [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set skew   [expr {$high - $low}]
    set verdict PASS
    if {$skew > $skew_limit || $high > $insertion_limit || $low <= 0} {
      set verdict FAIL
      set failed 1
    }
    puts [format "%-4s  %-4s %s  sinks %5d  insertion min %6.1f mean %6.1f max %6.1f ps  skew %5.1f ps (limits %d, %d)" \
      $verdict $clock $corner [llength $arrivals] $low $mean $high $skew $skew_limit $insertion_limit]
  }
}
exit $failed
