# ---------------------------------------------------------------------------
# ir_drop.tcl: static drop of VDD and VSS at SS
# ---------------------------------------------------------------------------
# Run in openroad from the project's root, after scripts/power.tcl. The
# grid is fed at the [power] sources of the sign-off configuration (SOURCES
# names another TOML file) and draws the workload's power at SS. Each SRAM
# draws its Liberty figure and the limits' estimate on top: the analysis
# adds the power set for an instance to the timer's own figure for it, as
# the sign-off command's drop analysis adds the estimate to the Liberty
# power. Its report counts the set figure alone, so the power drawn is
# printed with the SRAMs' Liberty figure added (run grid-1 found both: the
# drop with the estimates set near zero, and pin voltages 1.10 times the
# sign-off command's everywhere, the ratio of the two currents). Voltages go to $OUT/ir/NET.voltage.csv
# and segment currents to $OUT/ir/NET.current.csv (IR_DIR names another
# folder). DB names another database.
#
# IDEAL_LAYERS, for the analysis of the drop and not for the verdict,
# names layers and cut layers that are given no resistance, so that the
# drop that each one adds can be read off.

source flow/auction_scheduler/setup.tcl
set extract_dir  $out_dir/extract
set power_dir    $out_dir/power
set ir_dir       [expr {[info exists ::env(IR_DIR)] ? $::env(IR_DIR) : "$out_dir/ir"}]
set database     [expr {[info exists ::env(DB)] ? $::env(DB) : "$out_dir/final.odb"}]
set activity     [expr {[info exists ::env(ACTIVITY)] ? $::env(ACTIVITY) : "$power_dir/activity/workload.saif"}]
set sources_file [expr {[info exists ::env(SOURCES)] ? $::env(SOURCES) : "signoff/$design.common.toml"}]
set ideal_layers [expr {[info exists ::env(IDEAL_LAYERS)] ? $::env(IDEAL_LAYERS) : ""}]
set limits_file  signoff/$design.limits.toml
set scope        activity_top/bench/dut
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

# Sheet resistance of each layer (ohm a square) and resistance of each cut
# (ohm). The database holds the flow's timing estimates (layer_rc.tcl),
# fitted to routed signal nets with their vias' share folded into the
# wires, which read the supply straps 15 to 94% too resistive on M2 to M7.
# The grid takes the platform's own values instead (setRC.tcl: its
# resistance per um times the layer's minimum width, and its cut
# resistances). The platform gives M8 and M9 none; they take M7's sheet
# resistance, which is above the extraction rules' (0.336 and 0.356 ohm a
# square at the 0.04 um minimum width), so that the drop is not read low.
set sheet_resistance {
  M1 1.268  M2 0.832  M3 0.654  M4 0.487  M5 0.463  M6 0.380  M7 0.401  M8 0.401  M9 0.401
  V1 17.2   V2 17.2   V3 17.2   V4 11.8   V5 11.8   V6 8.2    V7 8.2    V8 6.3
}

proc fail {message} {
  puts "ir drop: FAIL, $message"
  exit 1
}

foreach file [concat $database $extract_dir/SS.spef $activity $sources_file $limits_file \
                $power_dir/power.txt $libs_ss $macro_libs] {
  if {![file readable $file]} {
    fail "no file $file"
  }
}

# ---------------------------------------------------------------------------
# Limit, estimates, feed points and the power to match
# ---------------------------------------------------------------------------
if {[catch {exec python3 -c {
import sys, tomllib
limits = tomllib.load(open(sys.argv[1], "rb"))
print("limit", float(limits["limits"]["ir_drop_pct"]))
for cell, mw in limits["power"]["macro_mw"].items():
    print("macro", cell, float(mw))
for net, points in tomllib.load(open(sys.argv[2], "rb"))["power"]["sources"].items():
    for layer, x, y in points:
        print("source", net, layer, float(x), float(y))
} $limits_file $sources_file} settings]} {
  fail "cannot read the limit, the SRAM estimates or the sources: $settings"
}
set limit_pct ""
set macro_mw {}
set sources {}
foreach line [split $settings \n] {
  switch [lindex $line 0] {
    limit   { set limit_pct [lindex $line 1] }
    macro   { dict set macro_mw [lindex $line 1] [lindex $line 2] }
    source  { dict lappend sources [lindex $line 1] [lrange $line 2 end] }
    default { fail "unread line from the configuration: $line" }
  }
}
if {$limit_pct eq "" || ![dict exists $sources VDD] || ![dict exists $sources VSS]} {
  fail "$limits_file needs ir_drop_pct and $sources_file sources for VDD and VSS"
}

set file [open $power_dir/power.txt]
foreach line [split [read $file] \n] {
  if {[regexp {^SS total (\S+)$} $line -> value]} {
    set power_ss_mw $value
  }
  if {[regexp {^SS sram_liberty (\S+)$} $line -> value]} {
    set sram_liberty_mw $value
  }
}
close $file
if {![info exists power_ss_mw] || ![info exists sram_liberty_mw]} {
  fail "no SS total or SS sram_liberty in $power_dir/power.txt"
}

# ---------------------------------------------------------------------------
# Design, parasitics and activity at SS
# ---------------------------------------------------------------------------
read_db $database
set block [ord::get_db_block]
set unit  [$block getDbUnitsPerMicron]
suppress_message STA 1212
suppress_message STA 1140
define_corners ss
foreach lib [concat $libs_ss $macro_libs] {
  read_liberty -corner ss $lib
}
read_spef -corner ss $extract_dir/SS.spef
set ::clock_tree_built 1
read_sdc $sdc_func
read_saif -scope $scope $activity

# Resistance of the grid, whatever the database holds
set tech [ord::get_db_tech]
foreach {layer resistance} $sheet_resistance {
  set tech_layer [$tech findLayer $layer]
  if {$tech_layer eq "NULL"} {
    fail "no layer $layer in the technology"
  }
  $tech_layer setResistance [expr {$layer in $ideal_layers ? 1e-6 : $resistance}]
}
foreach layer $ideal_layers {
  if {![dict exists $sheet_resistance $layer]} {
    fail "IDEAL_LAYERS names $layer, which has no resistance here"
  }
}

# Supply of the SS views
set supply ""
foreach lib $libs_ss {
  set channel [open $lib rb]
  if {[string match *.gz $lib]} {
    zlib push gunzip $channel
  }
  set head [read $channel 20000]
  close $channel
  if {[regexp {voltage_map\s*\(\s*VDD\s*,\s*([0-9.]+)\s*\)} $head -> volts]} {
    if {$supply ne "" && $volts != $supply} {
      fail "the SS views disagree on the supply ($supply and $volts V)"
    }
    set supply $volts
  }
}
if {$supply eq ""} {
  fail "no VDD voltage in the SS views"
}

# SRAMs at the estimates
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![[$inst getMaster] isBlock]} continue
  if {![dict exists $macro_mw $master]} {
    fail "no power estimate for macro $master"
  }
  set mw [dict get $macro_mw $master]
  set_pdnsim_inst_power -inst [$inst getName] -corner ss -power [expr {1e-3 * $mw}]
}

# ---------------------------------------------------------------------------
# Drop of each rail
# ---------------------------------------------------------------------------
file mkdir $ir_dir
set failed 0
set summary {}
foreach net {VDD VSS} {
  set volts [expr {$net eq "VDD" ? $supply : 0.0}]

  # Each feed point must lie on one of the net's straps on that layer.
  set straps {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        lappend straps [list [[$box getTechLayer] getName] \
          [expr {double([$box xMin]) / $unit}] [expr {double([$box yMin]) / $unit}] \
          [expr {double([$box xMax]) / $unit}] [expr {double([$box yMax]) / $unit}]]
      }
    }
  }
  set vsrc [open $ir_dir/$net.sources.csv w]
  foreach point [dict get $sources $net] {
    lassign $point layer x y
    # The point feeds a square as wide as its strap.
    set on_strap 0
    foreach strap $straps {
      lassign $strap strap_layer xl yl xh yh
      if {$strap_layer eq $layer && $x >= $xl && $x <= $xh && $y >= $yl && $y <= $yh} {
        set on_strap 1
        set feed_size [expr {min($xh - $xl, $yh - $yl)}]
        break
      }
    }
    if {!$on_strap} {
      fail "feed point $layer ($x, $y) is not on a $net strap"
    }
    puts $vsrc "$x,$y,$feed_size,$volts"
  }
  close $vsrc

  set_pdnsim_net_voltage -net $net -voltage $volts
  utl::teeStringBegin
  analyze_power_grid -net $net -corner ss -vsrc $ir_dir/$net.sources.csv \
    -voltage_file $ir_dir/$net.voltage.csv -enable_em -em_outfile $ir_dir/$net.current.csv
  set report [utl::teeStringEnd]

  foreach {key pattern} {
    power   {Total power\s*:\s*(\S+) W}
    supply  {Supply voltage\s*:\s*(\S+) V}
    average {Average IR drop\s*:\s*(\S+) V}
    worst   {Worstcase IR drop\s*:\s*(\S+) V}
  } {
    if {![regexp $pattern $report -> value] || ![string is double -strict $value]} {
      fail "$net: no $key figure in the analysis report"
    }
    set result($key) $value
  }
  if {abs($result(supply) - $volts) > 1e-6} {
    fail "$net: the analysis used $result(supply) V, the SS views $volts V"
  }

  # The grid must draw the power of the power check.
  set power_mw [expr {1e3 * $result(power)}]
  if {abs($power_mw - $power_ss_mw) > 0.01 * $power_ss_mw} {
    fail [format "%s: the grid draws %.2f mW, the power check %.2f mW at SS" $net $power_mw $power_ss_mw]
  }

  set worst_mv [expr {1e3 * $result(worst)}]
  set worst_pct [expr {100.0 * $result(worst) / $supply}]

  # Pins over the limit, from the voltage file
  set file [open $ir_dir/$net.voltage.csv]
  gets $file
  set over 0
  set pins 0
  while {[gets $file line] >= 0} {
    set voltage [lindex [split $line ,] end]
    if {![string is double -strict $voltage]} {
      fail "$net: unread line of $ir_dir/$net.voltage.csv: $line"
    }
    incr pins
    if {100.0 * abs($voltage - $volts) / $supply > $limit_pct} {
      incr over
    }
  }
  close $file
  if {$pins == 0} {
    fail "$net: no pin voltages in $ir_dir/$net.voltage.csv"
  }
  set verdict PASS
  if {$worst_pct > $limit_pct} {
    set verdict FAIL
    set failed 1
  }
  puts [format "%-4s  %-3s  worst drop %6.2f mV (%.2f%% of %.2f V, limit %.0f%%), average %.2f mV, %d of %d pins over, sources %d, %.1f mW drawn" \
    $verdict $net $worst_mv $worst_pct $supply $limit_pct [expr {1e3 * $result(average)}] \
    $over $pins [llength [dict get $sources $net]] [expr {$power_mw + $sram_liberty_mw}]]
  lappend summary [format "%s %.2f mV (%.2f%%)" $net $worst_mv $worst_pct]
}

set figures "[join $summary {, }] against $limit_pct% of $supply V at SS, sources from $sources_file"
if {$failed} {
  fail $figures
}
puts "ir drop: PASS, $figures"
