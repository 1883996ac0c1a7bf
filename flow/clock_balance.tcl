# ---------------------------------------------------------------------------
# clock_balance.tcl: leaf splitting and delay padding of clk
# ---------------------------------------------------------------------------
# The tree builder balances the subtrees behind the clock gates on its own
# estimate, and on the routed block the gated groups of clk arrived up to
# 130 ps apart, the latest behind its own delay buffers. These procedures
# take the builder's delay buffers out, split leaf nets that spread too far
# for the clock-pin slew limit, and then pad the early branches with
# buffers ahead of the tree node where the whole branch is early, using the
# arrivals that STA reads from the current parasitics.

namespace eval clock_balance {
  variable pad_master BUFx2_ASAP7_75t_SL
  variable pad_delay  20.0
  variable leaf_span  50
  variable rounds     4
  variable serial     0
}

# ---------------------------------------------------------------------------
# Tree nodes
# ---------------------------------------------------------------------------
# A node is a buffer or a clock gate; anything else on a clock net is a sink.
proc clock_balance::node_pins {inst} {
  set master [[$inst getMaster] getName]
  if {[string match BUF* $master]} { return {A Y} }
  if {[string match ICG* $master]} { return {CLK GCLK} }
  return {}
}

# Walks the tree from the clock port and fills the arrays children, sinks
# and parent, keyed by instance name (the port's net is the node ROOT).
proc clock_balance::walk {clock} {
  variable children
  variable sinks
  variable parent
  variable inst_of
  variable padded
  variable dead
  array unset children
  array unset sinks
  array unset parent
  array unset inst_of
  array unset padded
  array unset dead
  set padded(ROOT) 0
  set block [ord::get_db_block]
  set stack [list [list ROOT [[$block findBTerm $clock] getNet]]]
  while {[llength $stack] > 0} {
    lassign [lindex $stack end] node net
    set stack [lrange $stack 0 end-1]
    set children($node) {}
    set sinks($node) {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set pins [node_pins $inst]
      if {$pins ne "" && [[$iterm getMTerm] getName] eq [lindex $pins 0]} {
        set name [$inst getName]
        set out [[$inst findITerm [lindex $pins 1]] getNet]
        lappend children($node) $name
        set parent($name) $node
        set inst_of($name) $inst
        set padded($name) [expr {$padded($node) || [string match clkpad_* $name]}]
        if {$out ne "NULL"} {
          lappend stack [list $name $out]
        } else {
          set children($name) {}
          set sinks($name) {}
          set dead($name) 1
        }
      } else {
        lappend sinks($node) $iterm
      }
    }
  }
}

# ---------------------------------------------------------------------------
# Builder's delay buffers
# ---------------------------------------------------------------------------
proc clock_balance::remove_delay_buffers {} {
  set block [ord::get_db_block]
  set doomed {}
  foreach inst [$block getInsts] {
    if {[string match delaybuf_* [$inst getName]]} { lappend doomed $inst }
  }
  foreach inst $doomed {
    set in  [[$inst findITerm A] getNet]
    set out [[$inst findITerm Y] getNet]
    foreach iterm [$out getITerms] {
      if {[$iterm getInst] eq $inst} continue
      $iterm disconnect
      $iterm connect $in
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $out
  }
  utl::info FLW 110 "removed [llength $doomed] delay buffers of the tree builder"
}

# ---------------------------------------------------------------------------
# Leaf splitting
# ---------------------------------------------------------------------------
# A leaf buffer whose sinks span more than max_span um (half perimeter) is
# cloned, one clone for each max_span of spread, each driving the sinks
# nearest to it and placed at their centre.
proc clock_balance::split_leaves {max_span} {
  variable children
  variable sinks
  variable inst_of
  variable dead
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set split 0
  set clones 0
  set moved 0
  foreach node [array names sinks] {
    if {$node eq "ROOT"} continue
    # The builder's dummy loads have no output and stay on the original leaf
    set live 0
    foreach child $children($node) {
      if {![info exists dead($child)]} { incr live }
    }
    if {$live > 0} continue
    set leaf $inst_of($node)
    if {![string match BUF* [[$leaf getMaster] getName]]} continue
    set count [llength $sinks($node)]
    if {$count < 2} continue
    set points {}
    foreach iterm $sinks($node) {
      lassign [$iterm getAvgXY] found x y
      lappend points [list $x $y $iterm]
    }
    set xs [lsort -integer [lmap point $points {lindex $point 0}]]
    set ys [lsort -integer [lmap point $points {lindex $point 1}]]
    set span [expr {double([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / $dbu}]

    # The builder leaves some leaves at their tree node, far from the sinks
    # (the close queue's entry groups, 70 um, on the RTL of release 1.4),
    # and the long wire then slows every clock pin of the leaf after
    # routing. Such a leaf moves to the centre of its sinks, so that the
    # wire runs on its parent's net.
    if {$span <= $max_span} {
      set cx [expr {round([tcl::mathop::+ {*}$xs] / double($count))}]
      set cy [expr {round([tcl::mathop::+ {*}$ys] / double($count))}]
      lassign [$leaf getLocation] lx ly
      if {double(abs($lx - $cx) + abs($ly - $cy)) / $dbu > $max_span / 2.0} {
        $leaf setLocation $cx $cy
        incr moved
      }
      continue
    }
    set groups [expr {min($count, int(ceil($span / $max_span)))}]
    set clusters [kmeans $points $groups]
    set input [[$leaf findITerm A] getNet]
    set output [[$leaf findITerm Y] getNet]
    set first 1
    foreach cluster $clusters {
      if {[llength $cluster] == 0} continue
      set cx [expr {round([tcl::mathop::+ {*}[lmap point $cluster {lindex $point 0}]] / double([llength $cluster]))}]
      set cy [expr {round([tcl::mathop::+ {*}[lmap point $cluster {lindex $point 1}]] / double([llength $cluster]))}]
      if {$first} {
        $leaf setLocation $cx $cy
        set first 0
        continue
      }
      set name [fresh_name clkleaf]
      set clone [odb::dbInst_create $block [$leaf getMaster] $name]
      set net [odb::dbNet_create $block ${name}_clk]
      $net setSigType CLOCK
      [$clone findITerm A] connect $input
      [$clone findITerm Y] connect $net
      foreach point $cluster {
        set iterm [lindex $point 2]
        $iterm disconnect
        $iterm connect $net
      }
      $clone setLocation $cx $cy
      $clone setPlacementStatus PLACED
      incr clones
    }
    incr split
  }
  utl::info FLW 111 "split $split leaf nets with $clones added leaf buffers, moved $moved leaf buffers to their sinks"
}

proc clock_balance::kmeans {points groups} {
  # Seeds spread along the longer side
  set sorted [lsort -integer -index 0 $points]
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  if {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] > [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]} {
    set sorted [lsort -integer -index 1 $points]
  }
  set centres {}
  set count [llength $points]
  for {set group 0} {$group < $groups} {incr group} {
    set point [lindex $sorted [expr {int(($group + 0.5) * $count / $groups)}]]
    lappend centres [lrange $point 0 1]
  }
  for {set round 0} {$round < 20} {incr round} {
    set clusters [lrepeat $groups {}]
    foreach point $points {
      lassign $point x y
      set best 0
      set best_distance -1
      set index 0
      foreach centre $centres {
        lassign $centre cx cy
        set distance [expr {abs($x - $cx) + abs($y - $cy)}]
        if {$best_distance < 0 || $distance < $best_distance} {
          set best $index
          set best_distance $distance
        }
        incr index
      }
      lset clusters $best [concat [lindex $clusters $best] [list $point]]
    }
    set moved {}
    foreach cluster $clusters centre $centres {
      if {[llength $cluster] == 0} {
        lappend moved $centre
        continue
      }
      set cx [expr {[tcl::mathop::+ {*}[lmap point $cluster {lindex $point 0}]] / double([llength $cluster])}]
      set cy [expr {[tcl::mathop::+ {*}[lmap point $cluster {lindex $point 1}]] / double([llength $cluster])}]
      lappend moved [list $cx $cy]
    }
    if {$moved eq $centres} break
    set centres $moved
  }
  return $clusters
}

# ---------------------------------------------------------------------------
# Arrivals
# ---------------------------------------------------------------------------
# Latest rising arrival in ps at every clock pin that clock reaches, keyed
# by the odb iterm.
proc clock_balance::arrivals {clock} {
  set result [dict create]
  foreach pin [get_pins -of_objects [all_registers -clock $clock] -filter "is_clock"] {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} continue
    dict set result [sta::sta_to_db_pin $pin] $arrival
  }
  return $result
}

# Extra delay that each node can take at its input: the least of what its
# own sinks and its children can take.
proc clock_balance::slack_up {node target arrivals} {
  variable children
  variable sinks
  variable room
  set least ""
  foreach iterm $sinks($node) {
    if {![dict exists $arrivals $iterm]} continue
    set value [expr {$target - [dict get $arrivals $iterm]}]
    if {$least eq "" || $value < $least} { set least $value }
  }
  foreach child $children($node) {
    set value [slack_up $child $target $arrivals]
    if {$value eq ""} continue
    if {$least eq "" || $value < $least} { set least $value }
  }
  set room($node) $least
  return $least
}

# ---------------------------------------------------------------------------
# Padding
# ---------------------------------------------------------------------------
# Names stay unique across sessions, since placement and global routing both
# add cells
proc clock_balance::fresh_name {prefix} {
  variable serial
  set block [ord::get_db_block]
  while {1} {
    incr serial
    set name ${prefix}_${serial}
    if {[$block findInst $name] eq "NULL" && [$block findNet ${name}_clk] eq "NULL"} {
      return $name
    }
  }
}

proc clock_balance::insert_pads {iterm count} {
  variable pad_master
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $pad_master]
  lassign [[$iterm getInst] getLocation] x y
  for {set pad 0} {$pad < $count} {incr pad} {
    set name [fresh_name clkpad]
    set inst [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block ${name}_clk]
    $net setSigType CLOCK
    set upstream [$iterm getNet]
    $iterm disconnect
    [$inst findITerm A] connect $upstream
    [$inst findITerm Y] connect $net
    $iterm connect $net
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
}

# Takes out up to count pads directly ahead of iterm and returns how many
proc clock_balance::remove_pads {iterm count} {
  set removed 0
  while {$removed < $count} {
    set net [$iterm getNet]
    set driver ""
    set loads 0
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} { set driver [$other getInst] } else { incr loads }
    }
    # A pad that also drives a split leaf's clone stays
    if {$driver eq "" || ![string match clkpad_* [$driver getName]] || $loads != 1} break
    set upstream [[$driver findITerm A] getNet]
    $iterm disconnect
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    $iterm connect $upstream
    incr removed
  }
  return $removed
}

# Mean delay of the pads so far, A to Y at the latest corner
proc clock_balance::measure_pads {} {
  variable pad_delay
  set delays {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![string match clkpad_* $name]} continue
    set in  [get_property [get_pins $name/A] arrival_max_rise]
    set out [get_property [get_pins $name/Y] arrival_max_rise]
    if {[string is double -strict $in] && [string is double -strict $out]} {
      lappend delays [expr {$out - $in}]
    }
  }
  if {[llength $delays] > 0} {
    set pad_delay [expr {[tcl::mathop::+ {*}$delays] / [llength $delays]}]
  }
  utl::info FLW 114 [format "%d pad buffers, %.1f ps each on average" [llength $delays] $pad_delay]
}

# One round: from the root down, each node is padded to the delay that its
# whole branch can take, less the pads already added above it, in whole
# pads. Counting what was added above keeps the rounding of one level from
# adding to the next.
proc clock_balance::pad_round {clock tolerance} {
  variable children
  variable sinks
  variable padded
  variable room
  variable inst_of
  variable pad_delay
  array unset room
  set arrivals [arrivals $clock]
  set values [dict values $arrivals]
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]

  # The target is the latest arrival on a branch without pads. Pads unload
  # the nets above them, so it is read anew each round.
  set target $low
  foreach node [array names sinks] {
    if {$padded($node)} continue
    foreach iterm $sinks($node) {
      if {[dict exists $arrivals $iterm] && [dict get $arrivals $iterm] > $target} {
        set target [dict get $arrivals $iterm]
      }
    }
  }
  utl::info FLW 112 [format "%s arrivals %.1f to %.1f ps (skew %.1f) at %d clock pins, target %.1f" \
    $clock $low $high [expr {$high - $low}] [llength $values] $target]
  slack_up ROOT $target $arrivals
  set added 0
  set removed 0
  set stack [lmap child $children(ROOT) {list $child 0.0}]
  while {[llength $stack] > 0} {
    lassign [lindex $stack end] node above
    set stack [lrange $stack 0 end-1]
    if {$room($node) eq ""} continue
    # Pads are set and taken out only ahead of the tree's own nodes
    if {[string match clkpad_* $node]} {
      foreach child $children($node) { lappend stack [list $child $above] }
      continue
    }
    set count [expr {int(floor(($room($node) - $above) / $pad_delay + $tolerance))}]
    set input [$inst_of($node) findITerm [lindex [node_pins $inst_of($node)] 0]]
    if {$count > 0} {
      insert_pads $input $count
      incr added $count
    } elseif {$count < 0} {
      set count [expr {-[remove_pads $input [expr {-$count}]]}]
      incr removed [expr {-$count}]
    }
    set above [expr {$above + $count * $pad_delay}]
    foreach child $children($node) { lappend stack [list $child $above] }
  }
  utl::info FLW 113 [format "added %d and removed %d pad buffers of %.1f ps" $added $removed $pad_delay]
  return [expr {$added + $removed}]
}

# ---------------------------------------------------------------------------
# Driver
# ---------------------------------------------------------------------------
# update is a script that legalises and re-estimates the parasitics after
# each edit; it differs between placement and global routing.
proc clock_balance::run {clock update} {
  variable leaf_span
  variable rounds
  walk $clock
  split_leaves $leaf_span
  uplevel #0 $update
  # The first round rounds down, before the pads' delay has been read;
  # later rounds round to the nearest pad and take out pads where a branch
  # overtook the target.
  for {set round 0} {$round < $rounds} {incr round} {
    walk $clock
    if {[pad_round $clock [expr {$round == 0 ? 0.2 : 0.5}]] == 0} break
    uplevel #0 $update
    measure_pads
  }
  set arrivals [arrivals $clock]
  set values [dict values $arrivals]
  utl::info FLW 115 [format "%s balanced: arrivals %.1f to %.1f ps (skew %.1f)" $clock \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
    [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]]
}
