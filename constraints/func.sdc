# ---------------------------------------------------------------------------
# func.sdc: functional mode constraints
# ---------------------------------------------------------------------------

set clk_period              1250
set clk_setup_uncertainty   37.5
set hclk_period             2500
set hclk_setup_uncertainty  75

source [file join [file dirname [info script]] common.sdc]

# Port budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set core   [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

# ---------------------------------------------------------------------------
# Core clock: book engine link (west)
# ---------------------------------------------------------------------------
set book_inputs  [get_ports {book_evt_valid book_evt_data[*] book_cls_ready book_fence_valid book_fence_tag[*]}]
set book_outputs [get_ports {book_evt_ready book_cls_valid book_cls_data[*]}]
set_input_delay  {*}$core -max 500 $book_inputs
set_input_delay  {*}$core -min 0   $book_inputs
set_output_delay {*}$core -max 500 $book_outputs
set_output_delay {*}$core -min 0   $book_outputs

# ---------------------------------------------------------------------------
# Core clock: gateway and publisher links (east)
# ---------------------------------------------------------------------------
set east_inputs  [get_ports {gw_start_valid gw_start_data[*] pub_res_ready}]
set east_outputs [get_ports {gw_start_ready pub_res_valid pub_res_data[*]}]
set_input_delay  {*}$core -max 650 $east_inputs
set_input_delay  {*}$core -min 0   $east_inputs
set_output_delay {*}$core -max 650 $east_outputs
set_output_delay {*}$core -min 0   $east_outputs

# ---------------------------------------------------------------------------
# Core clock: timebase (north)
# ---------------------------------------------------------------------------
set_input_delay  {*}$core -max 625 [get_ports {tbase_time[*]}]
set_input_delay  {*}$core -min 0   [get_ports {tbase_time[*]}]

# ---------------------------------------------------------------------------
# Fabric clock: AHB-Lite subordinate (north)
# ---------------------------------------------------------------------------
# ahb_hresetn is released synchronously to hclk and is timed with the bus.
set ahb_inputs  [get_ports {ahb_hresetn ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp}]
set_input_delay  {*}$fabric -max 1000 $ahb_inputs
set_input_delay  {*}$fabric -min 0    $ahb_inputs
set_output_delay {*}$fabric -max 1000 $ahb_outputs
set_output_delay {*}$fabric -min 0    $ahb_outputs

# ---------------------------------------------------------------------------
# Scan (south)
# ---------------------------------------------------------------------------
# Chains 0 to 6 hold core clock flops and chain 7 the fabric clock flops.
# The ports keep their budgets, timed against clk.
set core_scan_inputs  [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay  {*}$core -max 500 $core_scan_inputs
set_input_delay  {*}$core -min 0   $core_scan_inputs
set_output_delay {*}$core -max 500 $core_scan_outputs
set_output_delay {*}$core -min 0   $core_scan_outputs

set_input_delay  {*}$fabric -max 1000 [get_ports {scan_in[7]}]
set_input_delay  {*}$fabric -min 0    [get_ports {scan_in[7]}]
set_output_delay {*}$fabric -max 1000 [get_ports {scan_out[7]}]
set_output_delay {*}$fabric -min 0    [get_ports {scan_out[7]}]

# scan_en is low in functional operation; the shift mode times the chains.
# The flow's own constraints leave it free (flow.sdc).
if {![info exists scan_enable_free]} {
  set_case_analysis 0 [get_ports scan_en]
}
