# ---------------------------------------------------------------------------
# input_hold.tcl: flow-only hold margin on input ports
# ---------------------------------------------------------------------------
# Sign-off counts each input from the register nearest the tree's mean
# arrival. In run route-1 the routed tree moved capturing flops up to 26 ps
# against that reference after the flow had met hold with 5 ps to spare, so
# the flow asks inputs for the larger margin derived in the specification
# (repair margins). Only the flow reads this; the budgets are unchanged.
set input_hold_margin_ps 30

set core   [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]
set fabric_inputs [get_ports {ahb_hresetn ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*]
                              ahb_hwdata[*] ahb_hready scan_in[7]}]
set core_inputs {}
foreach port [get_ports -filter "direction == input"] {
  set name [get_full_name $port]
  if {$name in {clk hclk rst_n scan_en}} continue
  if {[string match ahb_* $name] || $name eq "scan_in\[7\]"} continue
  lappend core_inputs $port
}
set_input_delay {*}$core   -min [expr {-$input_hold_margin_ps}] $core_inputs
set_input_delay {*}$fabric -min [expr {-$input_hold_margin_ps}] $fabric_inputs
utl::info FLW 90 "input hold margin $input_hold_margin_ps ps on [llength $core_inputs] clk and [llength $fabric_inputs] hclk inputs"
