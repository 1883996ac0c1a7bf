# ---------------------------------------------------------------------------
# common.sdc: clocks, port loads, derates and crossings of both modes
# ---------------------------------------------------------------------------
# Sourced by func.sdc and shift.sdc after they set the periods and the setup
# uncertainties. Times are in ps and capacitances in fF.

set_units -time ps -capacitance fF

# ---------------------------------------------------------------------------
# Core clock
# ---------------------------------------------------------------------------
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup $clk_setup_uncertainty [get_clocks clk]
set_clock_uncertainty -hold  8                      [get_clocks clk]

# ---------------------------------------------------------------------------
# Fabric clock
# ---------------------------------------------------------------------------
create_clock -name hclk -period $hclk_period [get_ports hclk]
set_clock_uncertainty -setup $hclk_setup_uncertainty [get_clocks hclk]
set_clock_uncertainty -hold  8                       [get_clocks hclk]

# ---------------------------------------------------------------------------
# Port drivers and loads
# ---------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# ---------------------------------------------------------------------------
# On-chip variation
# ---------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAMs have a typical view only, so their delays take a 10% derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32}]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32}]

# ---------------------------------------------------------------------------
# Crossings between clk and hclk
# ---------------------------------------------------------------------------
# The clocks are asynchronous and every crossing ends in a two-flop
# synchronizer or in a bundle held stable by one. The bound keeps each
# crossing within one core period, independent of the clock trees.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_max_delay 1250 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]

# Asynchronous crossings have no hold relation between the clocks.
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]

# ---------------------------------------------------------------------------
# Core reset
# ---------------------------------------------------------------------------
# rst_n is asynchronous and enters the two-flop reset synchronizer only. Its
# input delay just gives the path a clock, the bound keeps the wire to the
# first stage within one core period.
set_input_delay 0 -clock clk [get_ports rst_n]
set_max_delay 1250 -ignore_clock_latency -from [get_ports rst_n]

# An asynchronous input has no hold relation to clk.
set_false_path -hold -from [get_ports rst_n]
