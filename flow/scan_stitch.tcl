# ---------------------------------------------------------------------------
# scan_stitch.tcl: scan chains stitched by placed location
# ---------------------------------------------------------------------------
# Chains 0 to 6 take the core clock flops and chain 7 the fabric clock flops.
# Each chain runs from scan_in[N] to the SI pins in a serpentine order over
# the placement, grouped by clock gate, and its last QN drives the
# scan_out[N] buffer. A
# synchronizer's first stage is always followed by its own second stage, so
# that its output feeds that flop only and never a port.

set block [ord::get_db_block]

set core_chains   {0 1 2 3 4 5 6}
set fabric_chains {7}
set chain_bands   36

# ---------------------------------------------------------------------------
# Clock domain of each scan flop
# ---------------------------------------------------------------------------
# Before the tree, a flop's clock net comes from a port or from the output
# of a clock gate, whose own clock is followed back in turn.
proc clock_root {net} {
  for {set depth 0} {$depth < 8} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match ICG* [[$driver getMaster] getName]]} {
      return ""
    }
    set net [[$driver findITerm CLK] getNet]
  }
  return ""
}

set flops {core {} fabric {}}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set clock_net [[$inst findITerm CLK] getNet]
  set root [expr {$clock_net eq "NULL" ? "" : [clock_root $clock_net]}]
  switch -- $root {
    clk     { dict lappend flops core $inst }
    hclk    { dict lappend flops fabric $inst }
    default { utl::error FLW 70 "scan flop [$inst getName] has no clock from clk or hclk" }
  }
}

# ---------------------------------------------------------------------------
# Synchronizer pairs
# ---------------------------------------------------------------------------
# The second stage is the scan flop whose D follows the first stage's QN,
# directly or through one inverter or buffer.
proc second_stage {first} {
  set nets [list [[$first findITerm QN] getNet]]
  for {set level 0} {$level < 2} {incr level} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set pin  [[$iterm getMTerm] getName]
        if {[string match SDFH* [[$inst getMaster] getName]] && $pin eq "D"} {
          return $inst
        }
        if {[regexp {^(INV|BUF)} [[$inst getMaster] getName]] && [$iterm isInputSignal]} {
          lappend next [[$inst findITerm Y] getNet]
        }
      }
    }
    set nets $next
  }
  utl::error FLW 71 "no second stage found after synchronizer [$first getName]"
}

set follower {}
foreach inst [$block getInsts] {
  if {[string match *_sync.stage1* [$inst getName]]} {
    dict set follower [$inst getName] [second_stage $inst]
  }
}
set seconds [dict values $follower]

# ---------------------------------------------------------------------------
# Serpentine order
# ---------------------------------------------------------------------------
# Bands across the core, left to right in even bands and back in odd ones.
set core_box [$block getCoreArea]
set band_height [expr {([$core_box yMax] - [$core_box yMin]) / $chain_bands + 1}]

proc serpentine {insts} {
  global band_height core_box
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set band [expr {($y - [$core_box yMin]) / $band_height}]
    set along [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $along $inst]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]
}

# Flops behind one clock gate stay together, so that neighbours on a chain
# share a branch of the tree and their shift paths need few hold buffers.
# Groups follow the serpentine by their centre, flops within a group too.
proc ordered_chain_flops {insts} {
  global follower seconds band_height core_box
  set groups {}
  foreach inst $insts {
    dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
  }
  set keyed {}
  dict for {clock members} $groups {
    set sum_x 0
    set sum_y 0
    foreach inst $members {
      lassign [$inst getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    set x [expr {$sum_x / [llength $members]}]
    set band [expr {($sum_y / [llength $members] - [$core_box yMin]) / $band_height}]
    lappend keyed [list $band [expr {$band % 2 ? -$x : $x}] $clock]
  }
  set order {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    foreach inst [serpentine [dict get $groups [lindex $entry 2]]] {
      if {$inst in $seconds} continue
      lappend order $inst
      if {[dict exists $follower [$inst getName]]} {
        lappend order [dict get $follower [$inst getName]]
      }
    }
  }
  return $order
}

# ---------------------------------------------------------------------------
# Stitching
# ---------------------------------------------------------------------------
# The scan_out ports are driven by buffers from a tie cell in the netlist;
# each buffer takes its chain's last QN instead.
proc port_net {name} {
  global block
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 72 "the design has no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc output_buffer {port} {
  foreach iterm [[port_net $port] getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      if {![string match BUF* [[$inst getMaster] getName]]} {
        utl::error FLW 73 "$port is driven by [$inst getName], not by a buffer"
      }
      return $inst
    }
  }
  utl::error FLW 74 "$port has no driver"
}

set chain_file [open $out_dir/reports/scan_chains.txt w]
puts $chain_file "# chain position instance clock (written by flow/scan_stitch.tcl)"

proc stitch {chain insts clock} {
  global chain_file
  set previous [port_net "scan_in\[$chain\]"]
  set position 0
  foreach inst $insts {
    set si [$inst findITerm SI]
    if {[$si getNet] ne "NULL"} {
      utl::error FLW 75 "[$inst getName] is already on a chain"
    }
    $si connect $previous
    set previous [[$inst findITerm QN] getNet]
    puts $chain_file "$chain $position [$inst getName] $clock"
    incr position
  }
  if {[string match *_sync.stage1* [[lindex $insts end] getName]]} {
    utl::error FLW 76 "chain $chain ends on synchronizer [[lindex $insts end] getName]"
  }
  set buffer [output_buffer "scan_out\[$chain\]"]
  set input  [$buffer findITerm A]
  set tie    [$input getNet]
  $input disconnect
  $input connect $previous
  utl::info FLW 77 "chain $chain: $position flops"
}

# Consecutive slices of the serpentine, the first ones a flop longer
proc split_chains {insts chains clock} {
  set count [llength $insts]
  set base  [expr {$count / [llength $chains]}]
  set extra [expr {$count % [llength $chains]}]
  set start 0
  foreach chain $chains {
    set length [expr {$base + ($chain - [lindex $chains 0] < $extra ? 1 : 0)}]
    set slice [lrange $insts $start [expr {$start + $length - 1}]]
    # A slice never ends on a first stage: its second stage joins it.
    while {[string match *_sync.stage1* [[lindex $slice end] getName]]} {
      incr length
      set slice [lrange $insts $start [expr {$start + $length - 1}]]
    }
    stitch $chain $slice $clock
    incr start $length
  }
  if {$start != $count} {
    utl::error FLW 78 "$clock chains hold $start of $count flops"
  }
}

split_chains [ordered_chain_flops [dict get $flops core]] $core_chains clk
split_chains [ordered_chain_flops [dict get $flops fabric]] $fabric_chains hclk
close $chain_file

# ---------------------------------------------------------------------------
# Unused tie cells
# ---------------------------------------------------------------------------
# The spares' TIEHI cells have no load until a fix needs one.
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]] || [$inst isDoNotTouch]} continue
  set net "NULL"
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set net [$iterm getNet]
    }
  }
  if {$net eq "NULL" || [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
  }
}

set unstitched 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] eq "NULL"} {
    incr unstitched
  }
}
if {$unstitched} {
  utl::error FLW 79 "$unstitched scan flops are on no chain"
}
