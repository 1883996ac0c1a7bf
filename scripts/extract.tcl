# ---------------------------------------------------------------------------
# extract.tcl: corner parasitics and netlist of the final database
# ---------------------------------------------------------------------------
# Run in openroad from the project's root. Reads DB (default
# $OUT/final.odb) and writes into $OUT/extract: a scratch database, its
# netlist and one SPEF per corner, all with the same net names.

source flow/auction_scheduler/setup.tcl
set database    [expr {[info exists ::env(DB)] ? $::env(DB) : "$out_dir/final.odb"}]
set extract_dir $out_dir/extract
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

read_db $database
set block [ord::get_db_block]

# ---------------------------------------------------------------------------
# Port net names
# ---------------------------------------------------------------------------
# The SPEF names a node of net ahb_hrdata[0] as ahb_hrdata[0]:10, which the
# timer reads as a pin of the port (STA-1652) and leaves the net without
# parasitics. In the scratch copy such nets take a plain name, and the
# ports keep theirs.
set renamed {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || ![string match {*\[*\]} [$net getName]]} continue
  set name [regsub -all {\[([0-9]+)\]} [$net getName] {_\1}]_port
  if {[$block findNet $name] ne "NULL"} {
    utl::error FLW 120 "net $name exists already"
  }
  $net rename $name
  lappend renamed [$bterm getName] $name [$bterm getIoType]
}
utl::info FLW 121 "[expr {[llength $renamed] / 3}] port nets renamed"

# ---------------------------------------------------------------------------
# Scratch database and netlist
# ---------------------------------------------------------------------------
file mkdir $extract_dir
write_db $extract_dir/$design.odb

# Fill, decap and taps of either flavour have no logic view.
set physical $tap_cell
foreach cell $fill_cells {
  lappend physical $cell [regsub {_L$} $cell _SL]
}
set netlist $extract_dir/$design.v
write_verilog -remove_cells $physical $netlist

# The writer joins an output port to its renamed net by an assign, but
# leaves an input port apart from its net. Those assigns are added here.
set file [open $netlist]
set text [read $file]
close $file
set joins {}
foreach {port name direction} $renamed {
  switch $direction {
    INPUT {
      lappend joins " assign $name = $port;"
    }
    OUTPUT {
      if {[string first " assign $port = $name;" $text] < 0} {
        utl::error FLW 123 "the netlist does not join output $port to net $name"
      }
    }
    default {
      utl::error FLW 124 "port $port is $direction"
    }
  }
}
set end [string last "endmodule" $text]
if {$end < 0} {
  utl::error FLW 125 "$netlist has no endmodule"
}
set file [open $netlist w]
puts -nonewline $file [string range $text 0 [expr {$end - 1}]]
puts $file [join $joins \n]
puts -nonewline $file [string range $text $end end]
close $file
utl::info FLW 122 "[llength $joins] input ports joined to their nets in $netlist"

# ---------------------------------------------------------------------------
# Extraction
# ---------------------------------------------------------------------------
# The kit's rules hold one process corner, so the three corner files carry
# the same parasitics. Each corner still gets its own file, so that a later
# rules file with corners changes nothing downstream.
set rules $platform_dir/rcx_patterns.rules
if {![file readable $rules]} {
  utl::error FLW 127 "no extraction rules $rules"
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules
write_spef $extract_dir/SS.spef
file copy -force $extract_dir/SS.spef $extract_dir/TT.spef
file copy -force $extract_dir/SS.spef $extract_dir/FF.spef
utl::info FLW 126 "parasitics of [llength [$block getNets]] nets written to $extract_dir"
