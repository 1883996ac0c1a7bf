# ---------------------------------------------------------------------------
# extract.tcl: corner parasitics and netlist of the final database
# ---------------------------------------------------------------------------
# Run in openroad from the project's root. Reads $OUT/final.odb and writes
# its netlist and one SPEF per corner into $OUT/extract.

source flow/auction_scheduler/setup.tcl
set database    $out_dir/final.odb
set extract_dir $out_dir/extract
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

read_db $database
set block [ord::get_db_block]

# ---------------------------------------------------------------------------
# Port net names
# ---------------------------------------------------------------------------
# Netlist and SPEF are written from the final database unchanged, so that
# both carry its names. This holds while each port net has its port's name
# and no instance is named like a port bit, as the finish stage leaves
# them. A port net under another name is joined to its port by an assign,
# which a reader merges under the port's name, so its SPEF net is never
# found. A register named like a port bit makes the timer read the SPEF
# nodes of that port's net as its pins (STA-1652). Either stops the run.
set renamed {}
set clashes {}
foreach bterm [$block getBTerms] {
  set port [$bterm getName]
  set net [$bterm getNet]
  if {$net ne "NULL" && [$net getName] ne $port} {
    lappend renamed "$port ([$net getName])"
  }
  if {[$block findInst $port] ne "NULL" || [$block findInst [string map {[ \\[ ] \\]} $port]] ne "NULL"} {
    lappend clashes $port
  }
}
if {[llength $renamed]} {
  utl::error FLW 120 "[llength $renamed] port nets differ from their ports' names, for example [lrange $renamed 0 4]"
}
if {[llength $clashes]} {
  utl::error FLW 123 "[llength $clashes] instances are named like a port, for example [lrange $clashes 0 4]"
}
utl::info FLW 121 "[llength [$block getBTerms]] ports, each on a net of its own name"

# ---------------------------------------------------------------------------
# Netlist
# ---------------------------------------------------------------------------
# Fill, decap and taps of either flavour have no logic view.
file mkdir $extract_dir
set physical $tap_cell
foreach cell $fill_cells {
  lappend physical $cell [regsub {_L$} $cell _SL]
}
set netlist $extract_dir/$design.v
write_verilog -remove_cells $physical $netlist

set file [open $netlist]
set text [read $file]
close $file
if {[regexp -line {^\s*assign\s.*$} $text line]} {
  utl::error FLW 124 "$netlist joins nets by assign: $line"
}
utl::info FLW 122 "$netlist written without assigns"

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
