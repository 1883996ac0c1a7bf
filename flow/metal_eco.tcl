# ---------------------------------------------------------------------------
# metal_eco.tcl: ECO patch realised on spare cells, changed nets unrouted
# ---------------------------------------------------------------------------
# The patch format is given in "Auction scheduler: metal-only ECO
# patches", section Format.
source flow/auction_scheduler/setup.tcl
source flow/util.tcl
source flow/eco_util.tcl
set_thread_count $threads

set base  [expr {[info exists ::env(ECO_BASE)]  ? $::env(ECO_BASE)  : "build/auction_scheduler/final.odb"}]
set patch [expr {[info exists ::env(ECO_PATCH)] ? $::env(ECO_PATCH) : "eco/rehearsal.patch"}]
set reports $out_dir/reports
file mkdir $reports

read_db $base
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set spare_kinds {nand2 nand3 nor2 nor3 inv aoi21 aoi22 oai21 oai22 xor2 xnor2 buf dff}

# ---------------------------------------------------------------------------
# Helpers
# ---------------------------------------------------------------------------
proc find_inst {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  return $inst
}

proc find_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {[ \\[ ] \\]} $name]]
  }
  return $net
}

proc signal_pins {inst} {
  return [lmap iterm [$inst getITerms] {
    expr {[[$iterm getMTerm] getSigType] in {SIGNAL CLOCK} ? $iterm : [continue]}
  }]
}

# A net whose driver is a tie cell
proc is_tie_net {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# A spare whose logic inputs are all tied; a flop's scan pins and clock
# don't count, since spare flops may sit in the chains.
proc is_free {inst} {
  foreach iterm [signal_pins $inst] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {SI SE CLK}} continue
    if {[$iterm getNet] ne "NULL" && ![is_tie_net [$iterm getNet]]} {
      return 0
    }
  }
  return 1
}

# ---------------------------------------------------------------------------
# Spares and tie cells
# ---------------------------------------------------------------------------
set free {}
set ties {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^spare_(c[0-9]+)_([a-z0-9]+)_([0-9]+)$} $name -> cluster kind index]} continue
  if {$kind in {tielo tiehi}} {
    set net [[lindex [signal_pins $inst] 0] getNet]
    if {$net eq "NULL"} {
      utl::error FLW 200 "tie cell $name drives no net"
    }
    dict set ties $kind $cluster [list [centre $inst] $net]
    continue
  }
  if {$kind ni $spare_kinds} {
    utl::error FLW 201 "spare $name is of unknown kind $kind"
  }
  if {[is_free $inst]} {
    dict lappend free $kind $inst
  }
}
foreach kind {tielo tiehi} {
  if {![dict exists $ties $kind]} {
    utl::error FLW 202 "the base database has no $kind spare cell"
  }
}
set free_counts [lmap kind $spare_kinds { expr {[dict exists $free $kind] ? "$kind [llength [dict get $free $kind]]" : "$kind 0"} }]
utl::info FLW 203 "[dict size [dict get $ties tielo]] spare clusters; free spares: [join $free_counts {, }]"

# nearest_tie KIND POINT: the tie net of KIND of the cluster nearest POINT
proc nearest_tie {kind point} {
  global ties
  set best {}
  dict for {cluster entry} [dict get $ties $kind] {
    lassign $entry place net
    set d [distance $place $point]
    if {$best eq {} || $d < [lindex $best 0]} {
      set best [list $d $net]
    }
  }
  return [lindex $best 1]
}

# ---------------------------------------------------------------------------
# Patch
# ---------------------------------------------------------------------------
set actions {}
set channel [open $patch]
set number 0
while {[gets $channel line] >= 0} {
  incr number
  set reason ""
  if {[set hash [string first # $line]] >= 0} {
    set reason [string trim [string range $line $hash+1 end]]
    set line [string range $line 0 $hash-1]
  }
  # Names keep their escapes (u_lane.count\[3\]), so the line is not read
  # as a Tcl list.
  set words [regexp -all -inline {\S+} $line]
  if {![llength $words]} continue
  set arguments [lrange $words 1 end]
  set valid [switch -- [lindex $words 0] {
    use        { expr {[llength $arguments] in {2 4 5} && [lindex $arguments 1] in $spare_kinds} }
    net        { expr {[llength $arguments] == 1} }
    connect    { expr {[llength $arguments] == 2} }
    disconnect { expr {[llength $arguments] == 1} }
    tie        { expr {[llength $arguments] == 2 && [lindex $arguments 1] in {low high}} }
    untie      { expr {[llength $arguments] == 1} }
    default    { expr 0 }
  }]
  if {!$valid} {
    close $channel
    utl::error FLW 204 "$patch line $number not understood: $line"
  }
  lappend actions [list $number $words $reason]
}
close $channel
utl::info FLW 205 "$patch: [llength $actions] actions"

# ---------------------------------------------------------------------------
# Spares for the use lines
# ---------------------------------------------------------------------------
# A spare without a place in its use line goes to the centre of the cells
# that the patch connects it to, those already on the nets it joins
# included.
set handles {}
proc patch_pin {pin} {
  global handles
  if {![regexp {^(.*)/([^/]+)$} $pin -> inst_name term]} {
    utl::error FLW 206 "unread pin $pin"
  }
  if {[dict exists $handles $inst_name]} {
    set inst [dict get $handles $inst_name]
  } else {
    set inst [find_inst $inst_name]
  }
  if {$inst eq "NULL"} {
    utl::error FLW 207 "no instance $inst_name for pin $pin"
  }
  set iterm [$inst findITerm $term]
  if {$iterm eq "NULL"} {
    utl::error FLW 208 "[$inst getName] has no pin $term"
  }
  return $iterm
}

proc patch_centre {handle} {
  global actions handles
  set nets {}
  foreach action $actions {
    lassign [lindex $action 1] verb pin net
    if {$verb eq "connect" && [string match $handle/* $pin]} {
      lappend nets $net
    }
  }
  set points {}
  foreach action $actions {
    lassign [lindex $action 1] verb pin net
    if {$verb ne "connect" || $net ni $nets} continue
    set inst_name [lindex [regexp -inline {^(.*)/[^/]+$} $pin] 1]
    if {![dict exists $handles $inst_name] && [set inst [find_inst $inst_name]] ne "NULL"} {
      lappend points [centre $inst]
    }
  }
  foreach name $nets {
    set net [find_net $name]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      lappend points [centre [$iterm getInst]]
    }
  }
  if {![llength $points]} {
    utl::error FLW 209 "spare $handle has no place and no connected cell to go by"
  }
  set x 0
  set y 0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

set used {}
set spares_used {}
foreach action $actions {
  lassign $action number words reason
  if {[lindex $words 0] ne "use"} continue
  lassign $words - handle kind where a b
  if {[dict exists $handles $handle] || [find_inst $handle] ne "NULL"} {
    utl::error FLW 210 "line $number: name $handle is taken"
  }
  switch -- $where {
    near {
      set target [find_inst $a]
      if {$target eq "NULL"} {
        utl::error FLW 211 "line $number: no instance $a"
      }
      set point [centre $target]
    }
    at {
      set point [list [expr {round($a * $dbu)}] [expr {round($b * $dbu)}]]
    }
    default {
      set point [patch_centre $handle]
    }
  }
  set best {}
  foreach inst [expr {[dict exists $free $kind] ? [dict get $free $kind] : {}}] {
    if {$inst in $used} continue
    set d [distance [centre $inst] $point]
    if {$best eq {} || $d < [lindex $best 0]} {
      set best [list $d $inst]
    }
  }
  if {$best eq {}} {
    utl::error FLW 212 "line $number: no free $kind spare left"
  }
  lassign $best d inst
  lappend used $inst
  dict set handles $handle $inst
  lappend spares_used [list $kind [$inst getName] $handle [expr {$d / $dbu}]]
  utl::info FLW 213 [format "line %d: %s is %s, %.1f um away%s" $number $handle [$inst getName] [expr {$d / $dbu}] \
    [expr {$reason eq {} ? {} : " ($reason)"}]]
}

# ---------------------------------------------------------------------------
# Edits
# ---------------------------------------------------------------------------
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $min_clk_routing_layer-$max_routing_layer
foreach {layer adjustment} $routing_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

set places {}
foreach inst [$block getInsts] {
  dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# Spares and their tie nets are dont_touch; the mark is lifted for each
# edit and set again after it.
proc move_pin {iterm net} {
  global changed
  set inst [$iterm getInst]
  set old [$iterm getNet]
  set marks [list [$inst isDoNotTouch] [expr {$old ne "NULL" && [$old isDoNotTouch]}] \
                  [expr {$net ne "NULL" && [$net isDoNotTouch]}]]
  $inst setDoNotTouch 0
  if {$old ne "NULL"} {
    $old setDoNotTouch 0
    dict set changed [$old getName] $old
    $iterm disconnect
  }
  if {$net ne "NULL"} {
    $net setDoNotTouch 0
    dict set changed [$net getName] $net
    $iterm connect $net
  }
  $inst setDoNotTouch [lindex $marks 0]
  if {$old ne "NULL"} { $old setDoNotTouch [lindex $marks 1] }
  if {$net ne "NULL"} { $net setDoNotTouch [lindex $marks 2] }
}

set changed {}
set created {}
set touched {}
foreach action $actions {
  lassign $action number words reason
  lassign $words verb first second
  if {$verb eq "use"} continue
  if {$verb eq "net"} {
    if {[find_net $first] ne "NULL"} {
      utl::error FLW 214 "line $number: net $first exists already"
    }
    lappend created [odb::dbNet_create $block $first]
  } else {
    set iterm [patch_pin $first]
    set inst [$iterm getInst]
    dict set touched [$inst getName] $inst
    switch -- $verb {
      connect {
        set net [find_net $second]
        if {$net eq "NULL"} {
          utl::error FLW 215 "line $number: no net $second (a new one needs a net line)"
        }
        move_pin $iterm $net
      }
      disconnect {
        if {[$iterm getNet] eq "NULL"} {
          utl::error FLW 216 "line $number: $first has no net"
        }
        move_pin $iterm NULL
      }
      tie {
        move_pin $iterm [nearest_tie [expr {$second eq "low" ? "tielo" : "tiehi"}] [centre $inst]]
      }
      untie {
        if {[$iterm getNet] eq "NULL" || ![is_tie_net [$iterm getNet]]} {
          utl::error FLW 217 "line $number: $first is not on a tie net"
        }
        move_pin $iterm NULL
      }
    }
  }
  utl::info FLW 218 "line $number: [join $words { }][expr {$reason eq {} ? {} : " ($reason)"}]"
}

# ---------------------------------------------------------------------------
# Ties for what the patch left open
# ---------------------------------------------------------------------------
set disconnected {}
set tied {}
dict for {name inst} $touched {
  set outputs 0
  set open_outputs 0
  foreach iterm [signal_pins $inst] {
    if {[$iterm isOutputSignal]} {
      incr outputs
      if {[$iterm getNet] eq "NULL"} { incr open_outputs }
    }
  }
  set spare [string match spare_* $name]
  set cut [expr {!$spare && $outputs > 0 && $open_outputs == $outputs}]
  if {$cut} {
    lappend disconnected $inst
  }
  foreach iterm [signal_pins $inst] {
    if {![$iterm isInputSignal]} continue
    set net [$iterm getNet]
    if {$net ne "NULL" && (!$cut || [is_tie_net $net])} continue
    set tie [nearest_tie tielo [centre $inst]]
    move_pin $iterm $tie
    lappend tied "[pin_name $iterm] [$tie getName]"
  }
}
utl::info FLW 219 "[llength $disconnected] cells disconnected, [llength $tied] input pins tied low"

# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------
set problems {}
dict for {name net} $changed {
  set drivers 0
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { incr drivers } else { incr loads }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { incr drivers } else { incr loads }
  }
  if {$drivers != 1 && $loads > 0} {
    lappend problems "net $name has $drivers drivers"
  }
}
if {[llength $problems]} {
  utl::error FLW 220 "the patch leaves [llength $problems] nets wrongly driven: [lrange $problems 0 9]"
}
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $places $name] ||
      [dict get $places $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
    incr moved
  }
}
if {$moved || [llength [$block getInsts]] != [dict size $places]} {
  utl::error FLW 221 "$moved cells changed place or master"
}

# ---------------------------------------------------------------------------
# Unroute the changed nets
# ---------------------------------------------------------------------------
set rerouted {}
dict for {name net} $changed {
  if {[$net getSigType] in {POWER GROUND}} {
    utl::error FLW 222 "the patch changed supply net $name"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend rerouted $name
  }
}
utl::info FLW 223 "[llength $rerouted] nets to route again: [join $rerouted { }]"
global_route -end_incremental -congestion_report_file $reports/congestion_metal_eco.rpt

# The route step extracts; port nets take the names that its SPEF needs,
# and finish.tcl gives them their ports' names again.
source flow/port_nets.tcl
rename_port_nets
write_db $out_dir/eco_placed.odb

# ---------------------------------------------------------------------------
# Change report
# ---------------------------------------------------------------------------
set channel [open $out_dir/metal_eco.rpt w]
puts $channel "# metal-only ECO, written by flow/metal_eco.tcl"
puts $channel "base   $base"
puts $channel "patch  $patch"
puts $channel ""
puts $channel "## spares used ([llength $spares_used])"
foreach entry [lsort -index 0 $spares_used] {
  puts $channel [format "%-6s %-24s as %-16s %5.1f um from its target" {*}$entry]
}
puts $channel ""
puts $channel "## cells disconnected ([llength $disconnected]), inputs tied low, outputs open"
foreach inst $disconnected {
  puts $channel "[$inst getName] [[$inst getMaster] getName]"
}
puts $channel ""
puts $channel "## input pins tied low by the stage ([llength $tied])"
foreach entry $tied {
  puts $channel $entry
}
puts $channel ""
puts $channel "## nets created ([llength $created])"
foreach net $created {
  puts $channel [$net getName]
}
puts $channel ""
puts $channel "## nets routed again ([llength $rerouted])"
foreach name $rerouted {
  puts $channel $name
}
close $channel
