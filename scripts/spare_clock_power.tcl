# ---------------------------------------------------------------------------
# spare_clock_power.tcl: the clock tree's power that serves the spare flops
# ---------------------------------------------------------------------------
# Run in openroad from the project's root. Reads DB (default the final
# database), SPEF (default the TT extraction of make extract) and SAIF
# (default the workload activity of make check-power), at TT.
#
# The spare flops take their clock from the tree (specification, spare
# cells), so part of the clock network's power is theirs. Each cell of the
# tree is charged to the clock pins that it drives, directly or through
# later cells, in equal parts per pin: its power (internal, switching of its
# output net, leakage) times the spare flops' share of those pins. Cells that
# drive spare flops only are counted apart. An analysis, not a check: it
# prints figures and fails only when it cannot read its inputs.

source flow/auction_scheduler/setup.tcl
set database [expr {[info exists ::env(DB)] ? $::env(DB) : "$out_dir/final.odb"}]
set spef     [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : "$out_dir/extract/TT.spef"}]
set saif     [expr {[info exists ::env(SAIF)] ? $::env(SAIF) : "$out_dir/power/activity/workload.saif"}]
set scope    activity_top/bench/dut
set_thread_count 4

set libs_tt [concat [cell_libs LVT TT] [cell_libs SLVT TT] $macro_libs]
foreach file [concat $database $spef $saif $libs_tt] {
  if {![file readable $file]} {
    puts "spare clock power: no file $file"
    exit 1
  }
}

read_db $database
suppress_message STA 1212
suppress_message STA 1140
define_corners tt
foreach lib $libs_tt {
  read_liberty -corner tt $lib
}
read_spef -corner tt $spef
set ::clock_tree_built 1
read_sdc $sdc_func
utl::teeStringBegin
read_saif -scope $scope $saif
if {![regexp {Annotated (\d+) pin activities} [utl::teeStringEnd] -> pins] || $pins == 0} {
  puts "spare clock power: no pin activity read from $saif"
  exit 1
}
set block [ord::get_db_block]

# tree_cells ITERM: the cells that drive a clock pin, from its own net's
# driver up to the clock port. Buffers pass the clock on A, clock gates on
# CLK; any other cell in the chain stops the script.
proc tree_cells {iterm} {
  set chain {}
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
        break
      }
    }
    if {$driver eq ""} {
      if {[llength [$net getBTerms]] == 0} {
        puts "spare clock power: net [$net getName] has no driver"
        exit 1
      }
      break
    }
    set inst [$driver getInst]
    lappend chain $inst
    set input ""
    foreach name {A CLK} {
      set input [$inst findITerm $name]
      if {$input ne "NULL"} break
    }
    if {$input eq "NULL"} {
      puts "spare clock power: tree cell [$inst getName] ([[$inst getMaster] getName]) has no clock input"
      exit 1
    }
    set net [$input getNet]
  }
  return $chain
}

set all {}
set spare {}
set sinks 0
set spare_sinks 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set clock_pin [$inst findITerm clk]
  } elseif {[string match SDFH* [$master getName]] || [string match DFF* [$master getName]]} {
    set clock_pin [$inst findITerm CLK]
  } else {
    continue
  }
  if {$clock_pin eq "NULL"} {
    puts "spare clock power: [$inst getName] has no clock pin"
    exit 1
  }
  set is_spare [string match spare_c*_dff_* [$inst getName]]
  incr sinks
  incr spare_sinks $is_spare
  foreach cell [tree_cells $clock_pin] {
    dict incr all [$cell getName]
    if {$is_spare} {
      dict incr spare [$cell getName]
    }
  }
}

set scene [sta::find_scene tt]
set tree_mw 0.0
set share_mw 0.0
set only_mw 0.0
set only 0
dict for {name count} $all {
  set mw [expr {1e3 * [lindex [sta::instance_power [get_cells $name] $scene] 3]}]
  set tree_mw [expr {$tree_mw + $mw}]
  if {[dict exists $spare $name]} {
    set part [dict get $spare $name]
    set share_mw [expr {$share_mw + $mw * $part / double($count)}]
    if {$part == $count} {
      set only_mw [expr {$only_mw + $mw}]
      incr only
    }
  }
}
puts [format "clock pins %d, of spare flops %d; tree cells %d, %d of them drive spare flops" \
  $sinks $spare_sinks [dict size $all] [dict size $spare]]
puts [format "tree cells' power at TT %.4f mW" $tree_mw]
puts [format "spare flops' share by clock pins %.4f mW" $share_mw]
puts [format "cells that clock spare flops only: %d, %.4f mW" $only $only_mw]
