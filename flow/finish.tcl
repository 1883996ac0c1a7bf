# ---------------------------------------------------------------------------
# finish.tcl: final database, DEF, netlist and picture
# ---------------------------------------------------------------------------
source flow/auction_scheduler/setup.tcl
source flow/util.tcl
set_thread_count $threads

read_db $out_dir/eco.odb
check_supplies
check_placement -verbose

# The ECO stage renamed the port nets for its own extraction (STA-1652).
# They take their ports' names again, since the netlist views join a port
# to its net by name.
set block [ord::get_db_block]
set restored 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL"} continue
  if {[$net getName] eq "[regsub -all {\[([0-9]+)\]} [$bterm getName] {_\1}]_port"} {
    $net rename [$bterm getName]
    incr restored
  }
}
utl::info FLW 96 "$restored port nets take their ports' names again"

# A register named exactly as its port bit (ahb_hrdata\[0\] beside the port
# ahb_hrdata[0]) makes the SPEF node names of that port's net ambiguous, so
# that a timer reads them as pins of the port (STA-1652) and leaves the net
# unannotated. Such registers take a _reg suffix; the chain list follows.
set register_names {}
foreach bterm [$block getBTerms] {
  if {![regexp {^(.*)\[([0-9]+)\]$} [$bterm getName] -> base index]} continue
  set inst [$block findInst "$base\\\[$index\\\]"]
  if {$inst eq "NULL"} continue
  set name "${base}_reg\\\[$index\\\]"
  if {[$block findInst $name] ne "NULL"} {
    utl::error FLW 99 "instance $name exists already"
  }
  dict set register_names [$inst getName] $name
  $inst rename $name
}
utl::info FLW 100 "[dict size $register_names] port registers renamed"

# A net that carries the name of an instance (each SRAM clock buffer drives
# a net of its own name) cannot be written as Verilog, where wires and cells
# share one name space. Such nets take a _net suffix.
set clashes 0
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] eq "NULL"} continue
  $net rename "[$net getName]_net"
  incr clashes
}
utl::info FLW 101 "$clashes nets named after instances renamed"

write_db $out_dir/final.odb
write_def $out_dir/final.def

# Fill of both flavours and taps have no logic view.
set physical $tap_cell
foreach master $fill_cells {
  lappend physical $master [regsub {_L$} $master _SL]
}
write_verilog -remove_cells $physical $out_dir/final.v
set chains_in  [open $out_dir/reports/scan_chains.txt]
set chains_out [open $out_dir/scan_chains.txt w]
while {[gets $chains_in line] >= 0} {
  set fields [split $line " "]
  if {[llength $fields] == 4 && [dict exists $register_names [lindex $fields 2]]} {
    lset fields 2 [dict get $register_names [lindex $fields 2]]
    set line [join $fields " "]
  }
  puts $chains_out $line
}
close $chains_in
close $chains_out

# ---------------------------------------------------------------------------
# Extraction for the project's own checks
# ---------------------------------------------------------------------------
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/final.spef
