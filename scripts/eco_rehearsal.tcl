# ---------------------------------------------------------------------------
# eco_rehearsal.tcl: rehearsal patch moving one control cone onto spares
# ---------------------------------------------------------------------------
# Usage: openroad scripts/eco_rehearsal.tcl, with ECO_BASE (the routed
# database), ECO_SPEF (its parasitics, default beside it) and ECO_PATCH
# (the patch to write). The patch has the same function as the database.
source flow/auction_scheduler/setup.tcl
source flow/util.tcl
source flow/eco_util.tcl

set base  [expr {[info exists ::env(ECO_BASE)]  ? $::env(ECO_BASE)  : "build/auction_scheduler/final.odb"}]
set spef  [expr {[info exists ::env(ECO_SPEF)]  ? $::env(ECO_SPEF)  : "[file rootname $base].spef"}]
set patch [expr {[info exists ::env(ECO_PATCH)] ? $::env(ECO_PATCH) : "eco/rehearsal.patch"}]

set prefixes     {u_close_sequencer u_close_queue u_host_interface u_side_lane u_evaluator u_index_lookup}
set min_gates    6
set max_gates    8
set min_setup_ps 150
set min_hold_ps  $hold_margin_ps
set reach_um     25
set max_fanout   4

#                  function  spare kinds
set gate_kinds {
                   NAND2     nand2
                   NAND3     nand3
                   NOR2      nor2
                   NOR3      nor3
                   INV       inv
                   AOI21     aoi21
                   AOI22     aoi22
                   OAI21     oai21
                   OAI22     oai22
                   XOR2      xor2
                   XNOR2     xnor2
                   BUF       buf
                   AND2      {nand2 inv}
                   AND3      {nand3 inv}
                   OR2       {nor2 inv}
                   OR3       {nor3 inv}
                   AO21      {aoi21 inv}
                   AO22      {aoi22 inv}
                   OA21      {oai21 inv}
                   OA22      {oai22 inv}
}

# ---------------------------------------------------------------------------
# Database and timing at SS and FF
# ---------------------------------------------------------------------------
read_db $base
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set lib_corners {ss ff}
source flow/libraries.tcl
set ::clock_tree_built 1
read_constraints $sdc_func
if {[file exists $spef]} {
  foreach corner $lib_corners {
    read_spef -corner $corner $spef
  }
  set parasitics "extracted ([file tail $spef])"
} else {
  source flow/auction_scheduler/layer_rc.tcl
  estimate_parasitics -placement
  set parasitics "placement estimates"
}
utl::info FLW 230 "timing with $parasitics"

proc slack_ps {pin delay corner {relation -through}} {
  set paths [find_timing_paths $relation [get_pins $pin] -path_delay $delay -corner $corner]
  if {![llength $paths]} {
    return 1e9
  }
  return [get_property [lindex $paths 0] slack]
}

# ---------------------------------------------------------------------------
# Helpers
# ---------------------------------------------------------------------------
proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc kinds_of {inst} {
  global gate_kinds
  set master [[$inst getMaster] getName]
  if {![regexp {^([A-Z]+[0-9]*)x} $master -> function] || ![dict exists $gate_kinds $function]} {
    return {}
  }
  return [dict get $gate_kinds $function]
}

# clock_source NET: the clock gates and inverters between NET and its root
proc clock_source {net} {
  set path {}
  for {set step 0} {$step < 40} {incr step} {
    set output [driver $net]
    if {$output eq "NULL"} {
      return [list [$net getName] {*}$path]
    }
    set inst [$output getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master] || [string match *INV* $master]} {
      lappend path [$inst getName]
    }
    set next NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
        set next [$iterm getNet]
      }
    }
    if {$next eq "NULL"} {
      return {}
    }
    set net $next
  }
  return {}
}

# scan_link ITERM: the load is the next chain link (an SI pin, or buffers
# ending at SI pins or scan_out ports)
proc scan_link {iterm} {
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  if {[string match SDF* $master]} {
    return [expr {[[$iterm getMTerm] getName] eq "SI"}]
  }
  if {![string match BUF* $master] && ![string match HB* $master]} {
    return 0
  }
  set net [[lindex [lmap i [$inst getITerms] { expr {[$i isOutputSignal] ? $i : [continue]} }] 0] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach bterm [$net getBTerms] {
    if {![string match scan_out* [$bterm getName]]} {
      return 0
    }
  }
  foreach load [$net getITerms] {
    if {![$load isOutputSignal] && ![scan_link $load]} {
      return 0
    }
  }
  return 1
}

# ---------------------------------------------------------------------------
# Free spares
# ---------------------------------------------------------------------------
set free {}
proc is_tie_net {net} {
  set source [driver $net]
  return [expr {$source ne "NULL" && [string match TIE* [[[$source getInst] getMaster] getName]]}]
}

# As in flow/metal_eco.tcl: a spare whose logic inputs are all tied, scan
# pins and clock aside
foreach inst [$block getInsts] {
  if {![regexp {^spare_c[0-9]+_([a-z0-9]+)_[0-9]+$} [$inst getName] -> kind] || $kind in {tielo tiehi}} continue
  set tied 1
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {SI SE CLK}} continue
    if {[$iterm getNet] ne "NULL" && ![is_tie_net [$iterm getNet]]} {
      set tied 0
    }
  }
  if {$tied} {
    dict lappend free $kind $inst
  }
}
if {![dict exists $free dff]} {
  utl::error FLW 231 "no free spare flop in $base"
}
utl::info FLW 232 "free spares: [join [lmap kind [dict keys $free] { list $kind [llength [dict get $free $kind]] }] {, }]"

# take KIND POINT TAKEN: the nearest free spare of KIND that TAKEN does
# not hold, in the order that flow/metal_eco.tcl picks them
proc take {kind point taken} {
  global free
  set best {}
  foreach inst [expr {[dict exists $free $kind] ? [dict get $free $kind] : {}}] {
    if {$inst in $taken} continue
    set d [distance [centre $inst] $point]
    if {$best eq {} || $d < [lindex $best 0]} {
      set best [list $d $inst]
    }
  }
  return $best
}

# ---------------------------------------------------------------------------
# Candidate registers
# ---------------------------------------------------------------------------
# Control state comes first: registers of a module in the order above,
# those of the smallest register groups (a state vector rather than a
# queue's storage) ahead.
set groups {}
set candidates {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match SDFH* [[$inst getMaster] getName]] || [string match *sync* $name]} continue
  set prefix [lindex [split $name .] 0]
  if {$prefix ni $prefixes} continue
  set group [regsub -all {\\\[[0-9]+\\\]} $name {}]
  dict incr groups $group
  lappend candidates [list [lsearch $prefixes $prefix] $group $name $inst]
}
set candidates [lmap entry $candidates { linsert $entry 1 [dict get $groups [lindex $entry 1]] }]
set candidates [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 3 $candidates]]]
utl::info FLW 233 "[llength $candidates] candidate registers in [join $prefixes {, }]"

# cone REGISTER: up to max_gates gates of the D input's fan-in, breadth
# first, each with spare kinds, setup slack through it and a small fanout.
# Only synthesized gates (_N_) count: the repair buffers drive long wires
# or many loads that a spare of size x1 would drive too slowly.
proc cone {register} {
  global max_gates min_setup_ps max_fanout
  set net [[$register findITerm D] getNet]
  set first [expr {$net eq "NULL" ? "NULL" : [driver $net]}]
  if {$first eq "NULL"} {
    return {}
  }
  set queue [list [$first getInst]]
  set gates {}
  while {[llength $queue] && [llength $gates] < $max_gates} {
    set queue [lassign $queue inst]
    if {$inst in $gates || [$inst isDoNotTouch] || ![regexp {^_[0-9]+_$} [$inst getName]]} continue
    if {![llength [kinds_of $inst]]} continue
    set output [driver_of_inst $inst]
    if {$output eq "NULL" || [[$output getNet] getSigType] eq "CLOCK"} continue
    if {[llength [[$output getNet] getITerms]] - 1 > $max_fanout} continue
    if {[slack_ps [pin_name $output] max ss] < $min_setup_ps} continue
    lappend gates $inst
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      set source [driver [$iterm getNet]]
      if {$source ne "NULL"} {
        lappend queue [$source getInst]
      }
    }
  }
  return $gates
}

proc driver_of_inst {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# ---------------------------------------------------------------------------
# Choice
# ---------------------------------------------------------------------------
set chosen {}
set tried 0
foreach entry $candidates {
  lassign $entry - - - name register
  incr tried
  set clock_net [[$register findITerm CLK] getNet]
  if {$clock_net eq "NULL"} continue
  set source [clock_source $clock_net]
  if {[lindex $source 0] ne "clk"} continue
  set setup [slack_ps $name/D max ss -to]
  set hold  [slack_ps $name/D min ff -to]
  if {$setup < $min_setup_ps || $hold < $min_hold_ps} continue

  # The spare flop must hang on the same clock: root, gates and inverters.
  set taken {}
  set best {}
  foreach inst [dict get $free dff] {
    set d [distance [centre $inst] [centre $register]]
    if {$d > $reach_um * $dbu || [clock_source [[$inst findITerm CLK] getNet]] ne $source} continue
    if {$best eq {} || $d < [lindex $best 0]} {
      set best [list $d $inst]
    }
  }
  if {$best eq {}} continue
  if {[lindex [take dff [centre $register] {}] 1] ne [lindex $best 1]} continue
  lappend taken [lindex $best 1]
  set uses [list [list reg dff $register {*}$best]]

  set gates [cone $register]
  if {[llength $gates] < $min_gates} continue
  set reached 1
  set index 0
  foreach gate $gates {
    incr index
    foreach kind [kinds_of $gate] {
      set pick [take $kind [centre $gate] $taken]
      if {$pick eq {} || [lindex $pick 0] > $reach_um * $dbu} {
        set reached 0
        break
      }
      lappend taken [lindex $pick 1]
      lappend uses [list g${index}_$kind $kind $gate {*}$pick]
    }
    if {!$reached} break
  }
  if {!$reached} continue
  set chosen [list $register $gates $uses $setup $hold]
  break
}
if {$chosen eq {}} {
  utl::error FLW 234 "no register of $tried meets the cone, slack and spare conditions"
}
lassign $chosen register gates uses setup hold
set register_name [$register getName]
utl::info FLW 235 [format "register %s (%s): setup %.1f ps at SS, hold %.1f ps at FF, %d gates, %d spares" \
  $register_name [[$register getMaster] getName] $setup $hold [llength $gates] [llength $uses]]

# ---------------------------------------------------------------------------
# Patch
# ---------------------------------------------------------------------------
# Functional loads of the register move to the spare flop's QN; its chain
# link stays, and its D is tied low.
set qn_net [[$register findITerm QN] getNet]
set qn_name [$qn_net getName]
set moved {}
set chain {}
foreach iterm [$qn_net getITerms] {
  if {[$iterm getInst] eq $register} continue
  if {[$iterm getInst] in $gates} continue
  if {[scan_link $iterm]} {
    lappend chain [pin_name $iterm]
  } else {
    lappend moved [pin_name $iterm]
  }
}
foreach bterm [$qn_net getBTerms] {
  lappend chain [$bterm getName]
}
# A spare flop in a scan chain keeps its QN net, which then takes the
# functional loads too.
set spare_flop [lindex [lindex $uses 0] 4]
set spare_qn [[$spare_flop findITerm QN] getNet]
set qn_new [expr {$spare_qn eq "NULL" ? "rehearsal_qn" : [$spare_qn getName]}]
proc net_for {net} {
  global qn_net qn_new
  return [expr {$net eq $qn_net ? $qn_new : [$net getName]}]
}

proc line {words {reason ""}} {
  set text [format "%-11s %-34s %s" {*}[lrange [concat $words {"" ""}] 0 2]]
  if {[llength $words] > 3} {
    append text " [join [lrange $words 3 end] { }]"
  }
  if {$reason ne ""} {
    set text [format "%-84s # %s" $text $reason]
  }
  return [string trimright $text]
}

set lines {}
set rule "# [string repeat - 75]"
lappend lines $rule
lappend lines "# [file tail $patch]: one control cone rebuilt on spare cells"
lappend lines $rule
lappend lines "# Written by scripts/eco_rehearsal.tcl from $base"
lappend lines "# ([llength [$block getInsts]] instances), timing with $parasitics."
lappend lines [format "# Register %s (%s): setup %.1f ps at SS, hold %.1f ps at FF on D." \
  $register_name [[$register getMaster] getName] $setup $hold]
lappend lines "# The register and [llength $gates] gates of its D cone are built again on spares;"
lappend lines "# the replaced cells stay in place, disconnected. Function unchanged."
lappend lines ""
lappend lines "# Spares"
foreach use $uses {
  lassign $use handle kind target d inst
  lappend lines [line [list use $handle $kind near [$target getName]] \
    [format "for %s (%s): %s, %.1f um" [$target getName] [[$target getMaster] getName] [$inst getName] [expr {$d / $dbu}]]]
}

lappend lines ""
lappend lines "# Register"
if {$spare_qn eq "NULL"} {
  lappend lines [line [list net $qn_new] "functional side of $register_name/QN"]
}
lappend lines [line [list connect reg/D [[[$register findITerm D] getNet] getName]] "D of $register_name"]
if {$spare_qn eq "NULL"} {
  lappend lines [line [list connect reg/QN $qn_new] "the spare flop drives the functional loads"]
}
foreach pin $moved {
  lappend lines [line [list connect $pin $qn_new] "load of $qn_name, to the spare flop's QN"]
}
lappend lines [line [list tie $register_name/D low] "stays in its chain ([join $chain {, }]), holds no state"]

set index 0
foreach gate $gates {
  incr index
  set gate_name [$gate getName]
  set master [[$gate getMaster] getName]
  set output [driver_of_inst $gate]
  set kinds [kinds_of $gate]
  lappend lines ""
  lappend lines "# $gate_name ($master)"
  set first g${index}_[lindex $kinds 0]
  foreach iterm [$gate getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set term [[$iterm getMTerm] getName]
    lappend lines [line [list connect $first/$term [net_for [$iterm getNet]]] "$term of $gate_name"]
  }
  lappend lines [line [list disconnect $gate_name/[[$output getMTerm] getName]] "the stage ties its inputs low"]
  if {[llength $kinds] == 1} {
    lappend lines [line [list connect $first/Y [net_for [$output getNet]]] "drives what $gate_name drove"]
  } else {
    set second g${index}_[lindex $kinds 1]
    lappend lines [line [list net rehearsal_g$index] "inside $gate_name"]
    lappend lines [line [list connect $first/Y rehearsal_g$index] "[lindex $kinds 0] half of $gate_name"]
    lappend lines [line [list connect $second/A rehearsal_g$index] "output inverter of $gate_name"]
    lappend lines [line [list connect $second/Y [net_for [$output getNet]]] "drives what $gate_name drove"]
  }
}

set channel [open $patch w]
puts $channel [join $lines \n]
close $channel
utl::info FLW 236 "$patch: [llength [lsearch -all -regexp $lines {^[a-z]}]] actions"
