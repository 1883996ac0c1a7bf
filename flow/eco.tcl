# ---------------------------------------------------------------------------
# eco.tcl: timing ECO round on the routed database
# ---------------------------------------------------------------------------
source flow/auction_scheduler/setup.tcl
source flow/util.tcl
set_thread_count $threads

read_db $out_dir/route.odb
set libs_tt     [concat [cell_libs LVT TT] [cell_libs SLVT TT]]
set lib_corners {ss tt ff}
source flow/libraries.tcl
set ::clock_tree_built 1
read_constraints $sdc_flow
source flow/auction_scheduler/layer_rc.tcl
set_dont_use $dont_use_place
set reports $out_dir/reports
set block [ord::get_db_block]

# ---------------------------------------------------------------------------
# Extracted timing
# ---------------------------------------------------------------------------
# The route stage extracted with the port nets renamed; the same names are
# given here. Extraction is not run again in this session, since it drops
# the router's patches from the database that is written below.
source flow/port_nets.tcl
rename_port_nets
foreach corner $lib_corners {
  read_spef -corner $corner $out_dir/route.spef
}

proc eco_figures {} {
  set slew [sta::max_slew_violation_count]
  set cap  [sta::max_capacitance_violation_count]
  return [list [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}] $slew $cap]
}
lassign [eco_figures] setup hold slew_misses cap_misses
utl::info FLW 90 [format "routed: setup %.1f ps, hold %.1f ps, %d slew and %d capacitance misses" \
  $setup $hold $slew_misses $cap_misses]

# ---------------------------------------------------------------------------
# Threshold-flavour swap on the extracted figures
# ---------------------------------------------------------------------------
# Repair at global route works on estimates, and on the index cycle's paths
# from load_entry to the u_index_way0 address the routed wires read 30 to
# 35 ps slower than those estimates (runs release-1.3-2 and release-1.3-b:
# setup +18.1 and +21.4 ps at sign-off against +29 to +30 ps at global
# route), while the same flow had gained 22 ps there on release 1.2. Only
# the routed extraction read here times those paths as sign-off does. A cell
# swapped to its SLVT twin keeps its footprint, its pin shapes and every
# wire (the kit's LVT and SLVT views differ only in the implant layers), so
# the extraction stays valid after the swap and nothing is routed again.
#
# The step has two parts, on the same extraction:
# 1. Dummy loads of the clock tree (cells on a clock net whose outputs are
#    all open) become LVT: they serve only their input capacitance, and
#    SLVT ones drew 0.058 mW more at TT on run release-1.3-3's database with
#    setup and hold unchanged to 0.1 ps (run power-1).
# 2. While the worst path is under the margin, every LVT cell on it becomes
#    its SLVT twin.
# Data-path SLVT cells with slack to spare were also put back to LVT in a
# trial on run release-1.3-3's database (375 cells, 0.011 mW at TT), but
# the session then read +60.9 ps where a fresh session on the database that
# it wrote read +50.9 ps on an input path; that part is left out until the
# difference is understood (run power-1).
#
# Each swap is the database's own (dbInst swapMaster): the resizer's flavour
# move (repair_timing -sequence vt_swap) left the nets of the 23 cells that
# it swapped on run release-1.3-b's database without wires and timed them
# on estimates. Each twin is checked for footprint and pin shapes, the wire
# of every signal net is checked to be unchanged, and the rows are filled
# again, since the fill beside a cell follows its implant (flow/route.tcl).

# pin_shapes MTERM: the layer and box of every shape of a master's pin
proc pin_shapes {mterm} {
  set shapes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $shapes
}

# flavour_twin MASTER FROM TO: the master of flavour TO (L or SL) with
# MASTER's footprint and pins, or "" for a master not of flavour FROM or
# without a twin. A twin of another footprint or other pins stops the stage.
proc flavour_twin {master from to} {
  set name [$master getName]
  if {![string match *_75t_$from $name]} {
    return ""
  }
  set twin [[ord::get_db] findMaster [regsub "_75t_$from\$" $name _75t_$to]]
  if {$twin eq "NULL"} {
    return ""
  }
  if {[$master getWidth] != [$twin getWidth] || [$master getHeight] != [$twin getHeight]} {
    utl::error FLW 86 "[$twin getName] differs from $name in size"
  }
  foreach mterm [$master getMTerms] {
    set other [$twin findMTerm [$mterm getName]]
    if {$other eq "NULL" || [pin_shapes $mterm] ne [pin_shapes $other]} {
      utl::error FLW 86 "[$twin getName] differs from $name in pin [$mterm getName]"
    }
  }
  return $twin
}

# on_clock_net INST: whether any pin of INST is on a clock net
proc on_clock_net {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

# dummy_load INST: whether INST is on a clock net with every output open
proc dummy_load {inst} {
  if {![on_clock_net $inst]} {
    return 0
  }
  set outputs 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      if {[$iterm getNet] ne "NULL"} {
        return 0
      }
      incr outputs
    }
  }
  return [expr {$outputs > 0}]
}

# path_insts PATH_END: the database instances on a timing path
proc path_insts {path_end} {
  set insts {}
  foreach pin [[$path_end path] pins] {
    set cell [get_cells -quiet -of_objects $pin]
    if {$cell ne ""} {
      lappend insts [sta::sta_to_db_inst [lindex $cell 0]]
    }
  }
  return $insts
}

# wire_lengths: the routed length of every signal net with a wire, by name
proc wire_lengths {} {
  set lengths {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      dict set lengths [$net getName] [$wire length]
    }
  }
  return $lengths
}

set wires_before [wire_lengths]
set masters_before {}
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}

# 1. Dummy loads to LVT
set loads 0
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch] || ![dummy_load $inst]} continue
  set twin [flavour_twin [$inst getMaster] SL L]
  if {$twin ne ""} {
    $inst swapMaster $twin
    incr loads
  }
}

# 2. LVT cells of the worst paths to SLVT
set sped {}
while 1 {
  set path_end [lindex [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack] 0]
  set worst [expr {[$path_end slack] * 1e12}]
  if {$worst >= $eco_flavour_margin_ps} break
  set swaps 0
  foreach inst [path_insts $path_end] {
    if {[$inst isDoNotTouch]} continue
    set twin [flavour_twin [$inst getMaster] L SL]
    if {$twin eq ""} continue
    $inst swapMaster $twin
    dict set sped [$inst getName] 1
    incr swaps
  }
  if {$swaps == 0} {
    utl::warn FLW 88 [format "worst path at %.1f ps has no LVT cell left to swap, to [get_full_name [[$path_end path] pin]]" $worst]
    break
  }
}

set wires_after [wire_lengths]
if {$wires_after ne $wires_before} {
  set changed_nets {}
  dict for {name length} $wires_before {
    if {![dict exists $wires_after $name] || [dict get $wires_after $name] != $length} {
      lappend changed_nets $name
    }
  }
  dict for {name length} $wires_after {
    if {![dict exists $wires_before $name]} {
      lappend changed_nets $name
    }
  }
  utl::error FLW 86 "the flavour swap changed the wires of [llength $changed_nets] signal nets,\
    for example [lrange $changed_nets 0 4]"
}
set swapped {}
set flavour_swaps 0
foreach inst [$block getInsts] {
  set old [dict get $masters_before [$inst getName]]
  set new [[$inst getMaster] getName]
  if {$old ne $new} {
    dict incr swapped "$old $new"
    incr flavour_swaps
  }
}
foreach {pair count} $swapped {
  utl::info FLW 85 "flavour swap: $pair, $count cells"
}
if {$flavour_swaps} {
  remove_fillers
  set fill_masters {}
  foreach cell $fill_cells {
    lappend fill_masters $cell [regsub {_L$} $cell _SL]
  }
  filler_placement $fill_masters
  global_connect
  check_placement -verbose
}
lassign [eco_figures] setup hold slew_misses cap_misses
lassign [slvt_share] slvt cells
utl::info FLW 50 [format "SLVT cells %d of %d (%.1f%%)" $slvt $cells [expr {100.0 * $slvt / $cells}]]
utl::info FLW 87 [format "flavours: %d dummy loads to LVT, %d cells to SLVT; setup %.1f ps, hold %.1f ps,\
  %d slew and %d capacitance misses" $loads [dict size $sped] $setup $hold $slew_misses $cap_misses]
write_db $out_dir/eco_flavour.odb

# ---------------------------------------------------------------------------
# Repair with the router open
# ---------------------------------------------------------------------------
# The extraction here is sign-off's own, but new wires are estimated until
# they are routed: a hold buffer's wire read 5.5 ps less slack routed than
# estimated (run release-1.4-b), so hold keeps 10 ps in hand. Unchanged
# cells are locked, so that only new and resized cells move; pin swaps and
# buffer removal are left out, since they rewire cells that stay.
set eco_hold_margin_ps  10

if {$setup >= 0 && $hold >= 0 && $slew_misses == 0 && $cap_misses == 0} {
  utl::info FLW 91 "routed database meets timing, no ECO round"
  exit
}

# On run route-1 a round repaired setup to +5 ps on these figures, and
# sign-off's extraction of the rerouted result then read -105 ps against
# -87 ps before, since new and resized cells are timed on wire-load
# estimates here. Setup is therefore left to the flavour step above, and
# the round repairs slew, capacitance and hold only, and only while setup
# is met.
if {$setup < 0} {
  utl::info FLW 91 "setup missed after the flavour step, no ECO round, routed database passed on"
  exit
}

remove_fillers
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $min_clk_routing_layer-$max_routing_layer
foreach {layer adjustment} $routing_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental
set unchanged {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    lappend unchanged $inst
    $inst setPlacementStatus LOCKED
  }
}
repair_design -slew_margin 10 -cap_margin 10

# The spare flops are dont_touch, and hold repair stops (RSZ-3009) on a
# scan link that one of them drives; their scan links missed hold by up to
# 3.8 ps at FF on run release-1.4-b, across clock branches 50 ps apart. The
# mark is lifted for the repair, which only adds buffers, and set again.
set spare_flops {}
foreach inst [$block getInsts] {
  if {[string match spare_*_dff_* [$inst getName]] && [$inst isDoNotTouch]} {
    lappend spare_flops $inst
    $inst setDoNotTouch 0
  }
}
repair_timing -hold -hold_margin $eco_hold_margin_ps
foreach inst $spare_flops {
  $inst setDoNotTouch 1
}

# A resized cell may now overlap its neighbours, so it moves too.
foreach inst $unchanged {
  if {[[$inst getMaster] getName] ne [lindex [dict get $before [$inst getName]] 0]} {
    $inst setPlacementStatus PLACED
  }
}
detailed_placement
foreach inst $unchanged {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}

# Every net of a new, resized or moved cell is routed again. A pin of an
# unchanged neighbour can then lose its access point (DRT-1231); eco.sh
# routes that cell's nets again and retries.
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] getType] ne "CORE"} continue
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
  lappend changed $inst
}
set touched {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [dict values $touched] {
  odb::dbWire_destroy [$net getWire]
}
utl::info FLW 92 "[llength $changed] cells changed, [dict size $touched] nets to route again"
global_route -end_incremental -congestion_report_file $reports/congestion_eco.rpt

# Rows beside SLVT cells take the fill of their own implant.
set fill_masters {}
foreach cell $fill_cells {
  lappend fill_masters $cell [regsub {_L$} $cell _SL]
}
filler_placement $fill_masters
global_connect
check_placement -verbose

lassign [slvt_share] slvt cells
utl::info FLW 50 [format "SLVT cells %d of %d (%.1f%%)" $slvt $cells [expr {100.0 * $slvt / $cells}]]
lassign [eco_figures] setup hold slew_misses cap_misses
utl::info FLW 93 [format "repaired, with estimates for the new wires: setup %.1f ps, hold %.1f ps, %d slew and %d capacitance misses" \
  $setup $hold $slew_misses $cap_misses]
write_db $out_dir/eco_placed.odb
