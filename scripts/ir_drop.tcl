# ---------------------------------------------------------------------------
# ir_drop.tcl: static drop of VDD and VSS at SS
# ---------------------------------------------------------------------------
# Run in openroad from the project's root, after scripts/power.tcl. The
# grid is fed at the [power] sources of the sign-off configuration (SOURCES
# names another TOML file) and draws the workload's power at SS, with the
# SRAMs at the limits' estimates. Voltages go to $OUT/ir/NET.voltage.csv
# (IR_DIR names another folder).

source flow/auction_scheduler/setup.tcl
set extract_dir  $out_dir/extract
set power_dir    $out_dir/power
set ir_dir       [expr {[info exists ::env(IR_DIR)] ? $::env(IR_DIR) : "$out_dir/ir"}]
set database     $out_dir/final.odb
set activity     [expr {[info exists ::env(ACTIVITY)] ? $::env(ACTIVITY) : "$power_dir/activity/workload.saif"}]
set sources_file [expr {[info exists ::env(SOURCES)] ? $::env(SOURCES) : "signoff/$design.toml"}]
set limits_file  signoff/$design.limits.toml
set scope        activity_top/bench/dut
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

# Feed point size in um, within the 1.6 um M9 straps
set feed_size 1.0

# The platform gives M8 and M9 no resistance, which stops the analysis
# (PSM-0021). Both take the extraction rules' values, in kohm/um, whatever
# the database holds.
set layer_resistance {M8 8.4e-3 M9 8.9e-3}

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
}
close $file
if {![info exists power_ss_mw]} {
  fail "no SS total in $power_dir/power.txt"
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

# Resistance is set after the views, which give the units.
foreach {layer resistance} $layer_resistance {
  set_layer_rc -layer $layer -resistance $resistance
  if {[[[ord::get_db_tech] findLayer $layer] getResistance] <= 0} {
    fail "$layer has no resistance"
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
  set_pdnsim_inst_power -inst [$inst getName] -corner ss -power [expr {1e-3 * [dict get $macro_mw $master]}]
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
    set on_strap 0
    foreach strap $straps {
      lassign $strap strap_layer xl yl xh yh
      if {$strap_layer eq $layer && $x >= $xl && $x <= $xh && $y >= $yl && $y <= $yh} {
        set on_strap 1
        break
      }
    }
    if {!$on_strap} {
      fail "feed point $layer ($x, $y) is not on a $net strap"
    }
    puts $vsrc "$x,$y,$feed_size,$volts"
  }
  close $vsrc

  utl::teeStringBegin
  analyze_power_grid -net $net -corner ss -vsrc $ir_dir/$net.sources.csv \
    -voltage_file $ir_dir/$net.voltage.csv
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
  set verdict PASS
  if {$worst_pct > $limit_pct} {
    set verdict FAIL
    set failed 1
  }
  puts [format "%-4s  %-3s  worst drop %6.2f mV (%.2f%% of %.2f V, limit %.0f%%), average %.2f mV, sources %d, %.1f mW drawn" \
    $verdict $net $worst_mv $worst_pct $supply $limit_pct [expr {1e3 * $result(average)}] \
    [llength [dict get $sources $net]] $power_mw]
  lappend summary [format "%s %.2f mV (%.2f%%)" $net $worst_mv $worst_pct]
}

set figures "[join $summary {, }] against $limit_pct% of $supply V at SS, sources from $sources_file"
if {$failed} {
  fail $figures
}
puts "ir drop: PASS, $figures"
