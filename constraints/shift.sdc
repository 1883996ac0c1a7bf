# ---------------------------------------------------------------------------
# shift.sdc: scan shift mode constraints
# ---------------------------------------------------------------------------

set clk_period              10000
set clk_setup_uncertainty   300
set hclk_period             10000
set hclk_setup_uncertainty  300

source [file join [file dirname [info script]] common.sdc]

# Every scan flop takes its scan input and every clock gate is open. Note
# that OpenSTA passes no clock through an ICG whose SE is held at 1, so an
# OpenSTA session of this mode leaves the gated registers untimed.
set_case_analysis 1 [get_ports scan_en]

# Port budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set core   [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

# ---------------------------------------------------------------------------
# Core clock ports
# ---------------------------------------------------------------------------
set core_inputs  [get_ports {book_evt_valid book_evt_data[*] book_cls_ready book_fence_valid book_fence_tag[*]
                             gw_start_valid gw_start_data[*] pub_res_ready tbase_time[*]}]
set core_outputs [get_ports {book_evt_ready book_cls_valid book_cls_data[*] gw_start_ready pub_res_valid pub_res_data[*]}]
set_input_delay  {*}$core -max 4000 $core_inputs
set_input_delay  {*}$core -min 0    $core_inputs
set_output_delay {*}$core -max 4000 $core_outputs
set_output_delay {*}$core -min 0    $core_outputs

# ---------------------------------------------------------------------------
# Fabric clock ports
# ---------------------------------------------------------------------------
set ahb_inputs  [get_ports {ahb_hresetn ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp}]
set_input_delay  {*}$fabric -max 4000 $ahb_inputs
set_input_delay  {*}$fabric -min 0    $ahb_inputs
set_output_delay {*}$fabric -max 4000 $ahb_outputs
set_output_delay {*}$fabric -min 0    $ahb_outputs

# ---------------------------------------------------------------------------
# Scan chains
# ---------------------------------------------------------------------------
# Chains 0 to 6 hold core clock flops and chain 7 the fabric clock flops.
set core_scan_inputs  [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay  {*}$core -max 4000 $core_scan_inputs
set_input_delay  {*}$core -min 0    $core_scan_inputs
set_output_delay {*}$core -max 4000 $core_scan_outputs
set_output_delay {*}$core -min 0    $core_scan_outputs

set_input_delay  {*}$fabric -max 4000 [get_ports {scan_in[7]}]
set_input_delay  {*}$fabric -min 0    [get_ports {scan_in[7]}]
set_output_delay {*}$fabric -max 4000 [get_ports {scan_out[7]}]
set_output_delay {*}$fabric -min 0    [get_ports {scan_out[7]}]
