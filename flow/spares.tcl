# ---------------------------------------------------------------------------
# spares.tcl: spare-cell clusters in the base layers
# ---------------------------------------------------------------------------
# Sourced by place.tcl after global placement and before the chains are
# stitched. Settings are in setup.tcl (spare_*).

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

# ---------------------------------------------------------------------------
# Regions
# ---------------------------------------------------------------------------
# The middle band between the SRAM bands, and every gap along each band: the
# channels between macros and the open ends east of the last context banks.
set core    [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

set bottom_macros {}
set top_macros    {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set entry [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
                  [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  if {[lindex $entry 1] - $core_y0 < $core_y1 - [lindex $entry 3]} {
    lappend bottom_macros $entry
  } else {
    lappend top_macros $entry
  }
}
set band_low  [tcl::mathfunc::max {*}[lmap box $bottom_macros {lindex $box 3}]]
set band_high [tcl::mathfunc::min {*}[lmap box $top_macros {lindex $box 1}]]

set regions [list [list $core_x0 $band_low $core_x1 $band_high]]
foreach {macros y0 y1} [list $bottom_macros $core_y0 $band_low $top_macros $band_high $core_y1] {
  set x $core_x0
  foreach box [lsort -real -index 0 $macros] {
    if {[lindex $box 0] - $x > 1.0} {
      lappend regions [list $x $y0 [lindex $box 0] $y1]
    }
    set x [expr {max($x, [lindex $box 2])}]
  }
  if {$core_x1 - $x > 1.0} {
    lappend regions [list $x $y0 $core_x1 $y1]
  }
}

# ---------------------------------------------------------------------------
# Cluster centres
# ---------------------------------------------------------------------------
# Each region is cut into equal cells no larger than spare_pitch on a side,
# with a cluster at the centre of each.
set clusters {}
foreach region $regions {
  lassign $region x0 y0 x1 y1
  set columns [expr {int(ceil(($x1 - $x0) / $spare_pitch))}]
  set rows    [expr {int(ceil(($y1 - $y0) / $spare_pitch))}]
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      lappend clusters [list [expr {$x0 + ($column + 0.5) * ($x1 - $x0) / $columns}] \
                             [expr {$y0 + ($row + 0.5) * ($y1 - $y0) / $rows}]]
    }
  }
}

# ---------------------------------------------------------------------------
# Control clusters
# ---------------------------------------------------------------------------
# The clusters nearest the mean place of each control unit's registers get
# the second set of cells.
set control {}
foreach unit $spare_control_units {
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach inst [$block getInsts] {
    if {![string match "${unit}.*" [$inst getName]]} continue
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] x y
    set sum_x [expr {$sum_x + $x / double($dbu)}]
    set sum_y [expr {$sum_y + $y / double($dbu)}]
    incr count
  }
  if {$count == 0} {
    utl::error FLW 140 "no registers found for control unit $unit"
  }
  set mean_x [expr {$sum_x / $count}]
  set mean_y [expr {$sum_y / $count}]
  set ranked {}
  set index 0
  foreach centre $clusters {
    lappend ranked [list [expr {abs([lindex $centre 0] - $mean_x) + abs([lindex $centre 1] - $mean_y)}] $index]
    incr index
  }
  foreach entry [lrange [lsort -real -index 0 $ranked] 0 [expr {$spare_control_clusters - 1}]] {
    dict set control [lindex $entry 1] 1
  }
  utl::info FLW 141 [format "control unit %s: registers at (%.1f, %.1f)" $unit $mean_x $mean_y]
}

# ---------------------------------------------------------------------------
# Free sites
# ---------------------------------------------------------------------------
# Rows are already cut around the macros' halos; taps are the only fixed
# cells inside them at this stage.
set rows_by_y {}
foreach row [$block getRows] {
  dict lappend rows_by_y [[$row getBBox] yMin] $row
}
set taken {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} continue
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}

# The first free span of WIDTH in the row at Y at or after X, or {} when
# the row has none before LIMIT
proc free_span {y x width limit} {
  upvar rows_by_y rows_by_y taken taken
  if {![dict exists $rows_by_y $y]} {
    return {}
  }
  foreach row [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} [dict get $rows_by_y $y]] {
    set box  [$row getBBox]
    set site [[$row getSite] getWidth]
    set start [expr {max($x, [$box xMin])}]
    set start [expr {[$box xMin] + ($start - [$box xMin] + $site - 1) / $site * $site}]
    while {$start + $width <= min([$box xMax], $limit)} {
      set clear 1
      if {[dict exists $taken $y]} {
        foreach span [dict get $taken $y] {
          lassign $span low high
          if {$start < $high && $start + $width > $low} {
            set clear 0
            set start [expr {[$box xMin] + ($high - [$box xMin] + $site - 1) / $site * $site}]
            break
          }
        }
      }
      if {$clear} {
        return [list $start $row]
      }
    }
  }
  return {}
}

# ---------------------------------------------------------------------------
# Clusters
# ---------------------------------------------------------------------------
# Cells go into a block of spare_cluster_width um, row after row from the
# row nearest the centre, alternately above and below it. Every input is
# tied to the cluster's TIELO; TIEHI stands by for an input that a fix must
# hold high. Flops join scan_en and clk here and a chain in scan_stitch.tcl,
# which needs a net on QN.
set row_height [[lindex [$block getRows] 0] getSite]
set row_height [$row_height getHeight]
set clock_net  [[$block findBTerm clk] getNet]
set scan_net   [[$block findBTerm scan_en] getNet]
set width_dbu  [expr {int($spare_cluster_width * $dbu)}]
set placed_count 0

set index 0
foreach centre $clusters {
  set cluster [format c%02d $index]
  lassign $centre centre_x centre_y
  set cells {}
  foreach {kind master base extra} $spare_cells {
    set count [expr {$base + ([dict exists $control $index] ? $extra : 0)}]
    for {set copy 0} {$copy < $count} {incr copy} {
      lappend cells [list $kind $copy $master]
    }
  }

  # Rows in order of distance from the centre
  set centre_row [expr {int(round(($centre_y * $dbu - [$core yMin]) / $row_height - 0.5)) * $row_height + [$core yMin]}]
  set row_order {}
  for {set step 0} {$step < 40} {incr step} {
    lappend row_order [expr {$centre_row + (($step % 2) ? -1 : 1) * (($step + 1) / 2) * $row_height}]
  }
  set left [expr {int($centre_x * $dbu) - $width_dbu / 2}]

  set tie_low_net  [odb::dbNet_create $block spare_${cluster}_tielo]
  set tie_high_net [odb::dbNet_create $block spare_${cluster}_tiehi]
  set row_index 0
  set cursor $left
  foreach cell $cells {
    lassign $cell kind copy master_name
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
      utl::error FLW 142 "spare master $master_name not found"
    }
    set width [$master getWidth]

    # Repair can upsize a spare flop that drives a long scan link, and a FIRM
    # cell cannot step aside, so the flop keeps room for its largest size.
    if {$kind eq "dff"} {
      set width [[[ord::get_db] findMaster [regsub {x1_} $master_name x4_]] getWidth]
    }
    set spot {}
    while {$row_index < [llength $row_order]} {
      set y [lindex $row_order $row_index]
      set spot [free_span $y $cursor $width [expr {$left + $width_dbu}]]
      if {[llength $spot]} break
      incr row_index
      set cursor $left
    }
    if {![llength $spot]} {
      utl::error FLW 143 "no room for $kind in cluster $cluster at ([format %.1f $centre_x], [format %.1f $centre_y])"
    }
    lassign $spot x row
    set inst [odb::dbInst_create $block $master spare_${cluster}_${kind}_$copy]
    $inst setOrient [$row getOrient]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    dict lappend taken $y [list $x [expr {$x + $width}]]
    set cursor [expr {$x + $width}]
    incr placed_count

    switch -- $kind {
      tielo { [$inst findITerm L] connect $tie_low_net }
      tiehi { [$inst findITerm H] connect $tie_high_net }
      dff {
        [$inst findITerm D] connect $tie_low_net
        [$inst findITerm SE] connect $scan_net
        [$inst findITerm CLK] connect $clock_net
        [$inst findITerm QN] connect [odb::dbNet_create $block spare_${cluster}_${kind}_${copy}_qn]
      }
      default {
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal]} {
            $iterm connect $tie_low_net
          }
        }
      }
    }
  }
  utl::info FLW 144 [format "spare cluster %s at (%.1f, %.1f): %d cells%s" $cluster $centre_x $centre_y \
    [llength $cells] [expr {[dict exists $control $index] ? ", control" : ""}]]
  incr index
}

# ---------------------------------------------------------------------------
# Supplies, then dont_touch
# ---------------------------------------------------------------------------
# global_connect leaves the supply pins of a dont_touch cell open, so the
# spare gates and tie nets become dont_touch only once they are connected.
# The spare flops follow in route.tcl.
global_connect
foreach inst [$block getInsts] {
  if {![string match spare_c* [$inst getName]]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      utl::error FLW 146 "[$inst getName]/[[$iterm getMTerm] getName] has no supply"
    }
  }
  if {![string match spare_c*_dff_* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if {[regexp {^spare_c[0-9]+_tie(lo|hi)$} [$net getName]]} {
    $net setDoNotTouch 1
  }
}
utl::info FLW 145 "$placed_count spare cells in $index clusters"
