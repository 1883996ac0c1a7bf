# ---------------------------------------------------------------------------
# power.tcl: workload power by group at SS and TT
# ---------------------------------------------------------------------------
# Run in openroad from the project's root, after scripts/extract.tcl and
# scripts/workload_activity.sh. Reads the final database, its SS and TT
# SPEFs and the workload's SAIF (ACTIVITY overrides it). A passing run
# writes its figures to $OUT/power/power.txt for the drop analysis.

source flow/auction_scheduler/setup.tcl
set extract_dir $out_dir/extract
set power_dir   $out_dir/power
set database    $out_dir/final.odb
set activity    [expr {[info exists ::env(ACTIVITY)] ? $::env(ACTIVITY) : "$power_dir/activity/workload.saif"}]
set scope       activity_top/bench/dut
set limits_file signoff/$design.limits.toml
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

# Pins annotated from the workload, and the clock rates against the SDC
set min_annotated_pct 95.0
set clock_tolerance   0.01

#              corner  cell views
set corners [list ss   $libs_ss \
                  tt   [concat [cell_libs LVT TT] [cell_libs SLVT TT]]]

proc fail {message} {
  puts "power: FAIL, $message"
  exit 1
}

foreach file [concat $database $extract_dir/SS.spef $extract_dir/TT.spef $activity $limits_file \
                $libs_ss [lindex $corners 3] $macro_libs] {
  if {![file readable $file]} {
    fail "no file $file"
  }
}

# ---------------------------------------------------------------------------
# SRAM power from the limits
# ---------------------------------------------------------------------------
# The SRAM views are typical only and their power is not characterized, so
# each copy draws the estimate that the limits give.
if {[catch {exec python3 -c {
import sys, tomllib
for cell, mw in tomllib.load(open(sys.argv[1], "rb"))["power"]["macro_mw"].items():
    print(cell, float(mw))
} $limits_file} macro_mw]} {
  fail "no power.macro_mw in $limits_file: $macro_mw"
}

# ---------------------------------------------------------------------------
# Design, parasitics and activity
# ---------------------------------------------------------------------------
read_db $database
suppress_message STA 1212
suppress_message STA 1140
define_corners {*}[dict keys $corners]
foreach {corner libs} $corners {
  foreach lib [concat $libs $macro_libs] {
    read_liberty -corner $corner $lib
  }
}
read_spef -corner ss $extract_dir/SS.spef
read_spef -corner tt $extract_dir/TT.spef
set ::clock_tree_built 1
read_sdc $sdc_func

set sram_mw 0.0
set sram_count {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {![[$inst getMaster] isBlock]} continue
  if {![dict exists $macro_mw $master]} {
    fail "no power estimate for macro $master in $limits_file"
  }
  set sram_mw [expr {$sram_mw + [dict get $macro_mw $master]}]
  dict incr sram_count $master
}

utl::teeStringBegin
read_saif -scope $scope $activity
set saif_log [utl::teeStringEnd]
if {![regexp {Annotated (\d+) pin activities} $saif_log -> read_pins] || $read_pins == 0} {
  fail "no pin activity read from $activity"
}

# Annotation counts by source, for example "saif 170000" and "unannotated 300"
utl::teeStringBegin
report_activity_annotation
set annotation [utl::teeStringEnd]
set pins 0
set annotated 0
foreach line [split $annotation \n] {
  if {[string trim $line] eq ""} continue
  if {![regexp {^\s*(\S+)\s+(\d+)\s*$} $line -> source count]} {
    fail "unread line in the activity annotation: $line"
  }
  incr pins $count
  if {$source in {saif vcd user}} {
    incr annotated $count
  }
}
if {$pins == 0} {
  fail "no pins in the activity annotation"
}
set annotated_pct [expr {100.0 * $annotated / $pins}]

# Each clock port must toggle twice a period of its SDC clock in the
# workload. The timer takes a clock pin's activity from the SDC, so the
# rates are read from the SAIF itself: its time unit, its duration and the
# toggle count of each clock port in the scope.
set channel [open $activity]
set text [read $channel]
close $channel
if {![regexp {\(TIMESCALE\s+(\d+)\s*(fs|ps|ns|us)\)} $text -> scale unit] ||
    ![regexp {\(DURATION\s+(\d+)\)} $text -> duration] || $duration == 0} {
  fail "no time scale or duration in $activity"
}
set seconds [expr {$duration * $scale * [dict get {fs 1e-15 ps 1e-12 ns 1e-9 us 1e-6} $unit]}]
set scope_start [string first "(INSTANCE [lindex [split $scope /] end]\n" $text]
if {$scope_start < 0} {
  fail "no instance [lindex [split $scope /] end] in $activity"
}
set clock_rates {}
set clock_faults {}
foreach clock [get_clocks *] {
  set name   [get_name $clock]
  set period [expr {[get_property $clock period] * 1e-12}]
  if {![regexp -start $scope_start "\\(\\s*$name\\s+\\(T0\[^\n\]*\\(TC (\\d+)\\)" $text -> toggles]} {
    fail "no toggle count for clock port $name in $activity"
  }
  set rate [expr {$toggles * $period / 2.0 / $seconds}]
  lappend clock_rates [format "%s at %.3f of the SDC's rate" $name $rate]
  if {abs($rate - 1.0) > $clock_tolerance} {
    lappend clock_faults "$name toggles at [format %.3f $rate] of its SDC rate in the workload"
  }
}
unset text

# ---------------------------------------------------------------------------
# Power by group
# ---------------------------------------------------------------------------
# design_power lists internal, switching, leakage and total power for the
# whole design, then for registers, logic, clock network, macros and pads.
set groups {total registers logic clock macro pad}
foreach corner [dict keys $corners] {
  set figures [sta::design_power $corner]
  if {[llength $figures] != 24} {
    fail "design_power gave [llength $figures] figures at $corner"
  }
  foreach group $groups {
    set value [expr {1e3 * [lindex $figures [expr {4 * [lsearch $groups $group] + 3}]]}]
    if {![string is double -strict $value] || $value < 0} {
      fail "no $group power at $corner"
    }
    set mw($corner,$group) $value
  }
  set mw($corner,leakage) [expr {1e3 * ([lindex $figures 6] + [lindex $figures 10] + [lindex $figures 14])}]
  set mw($corner,liberty_macro) $mw($corner,macro)
  set mw($corner,sram) $sram_mw
  set mw($corner,sum) [expr {$mw($corner,registers) + $mw($corner,clock) + $mw($corner,logic) + $sram_mw}]
  if {$mw($corner,pad) != 0.0 || abs($mw($corner,total) - $mw($corner,liberty_macro) - \
        $mw($corner,registers) - $mw($corner,clock) - $mw($corner,logic)) > 1e-4 * $mw($corner,total)} {
    fail "the groups at $corner do not add up to the total"
  }
}

# ---------------------------------------------------------------------------
# Spare cells
# ---------------------------------------------------------------------------
# The spares' own power, their flops' clock pins included, is part of the
# register and logic groups above. The tree's buffers and wire for the
# spare flops stay in the clock network group.
set spare_cells [get_cells -quiet spare_c*]
foreach corner [dict keys $corners] {
  set mw($corner,spare) 0.0
  set mw($corner,spare_leakage) 0.0
  foreach inst $spare_cells {
    lassign [sta::instance_power $inst [sta::find_scene $corner]] internal switching leakage total
    set mw($corner,spare) [expr {$mw($corner,spare) + 1e3 * $total}]
    set mw($corner,spare_leakage) [expr {$mw($corner,spare_leakage) + 1e3 * $leakage}]
  }
}

# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------
puts "activity: SAIF of the testbench's workload test, run in Verilator on the extracted gate netlist"
puts "activity: $activity, scope $scope"
puts [format "activity: %d of %d pins annotated from the workload (%.1f%%, at least %.0f%%), %s" \
  $annotated $pins $annotated_pct $min_annotated_pct [join $clock_rates {, }]]
puts "SRAMs: [join [lmap {cell count} $sram_count {format "%d x %s" $count $cell}] {, }] at the limits' estimates"
puts ""
puts [format "%-16s %10s %10s" group "SS mW" "TT mW"]
foreach {key label} {registers registers clock "clock network" logic logic sram SRAMs sum total} {
  puts [format "%-16s %10.3f %10.3f" $label $mw(ss,$key) $mw(tt,$key)]
}
puts [format "%-16s %10.3f %10.3f" "of which leakage" $mw(ss,leakage) $mw(tt,leakage)]
puts [format "%-16s %10.3f %10.3f" "SRAM Liberty" $mw(ss,liberty_macro) $mw(tt,liberty_macro)]
puts "(SRAM Liberty: the SRAM views' own figure, left out of the total)"
puts [format "%-16s %10.4f %10.4f" "spare cells" $mw(ss,spare) $mw(tt,spare)]
puts [format "%-16s %10.4f %10.4f" "of which leakage" $mw(ss,spare_leakage) $mw(tt,spare_leakage)]
puts "(spare cells: [llength $spare_cells] cells, already in the groups above)"
puts ""

set figures [format "SS %.2f mW, TT %.2f mW (SRAMs %.1f mW), %.1f%% of pins from the workload" \
  $mw(ss,sum) $mw(tt,sum) $sram_mw $annotated_pct]
if {$annotated_pct < $min_annotated_pct} {
  fail "$figures: too few pins annotated"
}
if {[llength $clock_faults]} {
  fail "$figures: [join $clock_faults {, }]"
}

# Figures for the drop analysis, from a passing run only
file mkdir $power_dir
set file [open $power_dir/power.txt w]
puts $file "# written by scripts/power.tcl: corner group mW"
foreach corner [dict keys $corners] {
  foreach key {registers clock logic sram sum liberty_macro} {
    puts $file "[string toupper $corner] [string map {sum total liberty_macro sram_liberty} $key] $mw($corner,$key)"
  }
}
close $file
puts "power: PASS, $figures"
