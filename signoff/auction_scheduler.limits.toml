# ---------------------------------------------------------------------------
# auction_scheduler.limits.toml: sign-off limits of the auction scheduler
# ---------------------------------------------------------------------------

kind  = "block"
kit   = "asap7"
cells = 96000               # ceiling: twice the 48,000 estimate

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"            # M8 and M9 carry power only

[timing]
max_delay_ns = 1.25         # crossings and asynchronous inputs

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------

[[timing.clock]]
name           = ["clk"]
modes          = ["func"]
period_ns      = 1.25
uncertainty_ns = [0.008, 0.0375]

[[timing.clock]]
name           = ["hclk"]
modes          = ["func"]
period_ns      = 2.5
uncertainty_ns = [0.008, 0.075]

[[timing.clock]]
name           = ["*"]
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.3]

# ---------------------------------------------------------------------------
# Ports
# ---------------------------------------------------------------------------

[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name      = ["book_*"]
modes     = ["func"]
input_ns  = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name      = ["gw_*", "pub_*"]
modes     = ["func"]
input_ns  = [0.0, 0.65]
output_ns = [0.0, 0.65]

[[timing.port]]
name      = ["ahb_*"]
modes     = ["func"]
input_ns  = [0.0, 1.0]
output_ns = [0.0, 1.0]

[[timing.port]]
name     = ["tbase_*"]
modes    = ["func"]
input_ns = [0.0, 0.625]

[[timing.port]]
name       = ["scan_*"]
modes      = ["func"]
input_pct  = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name       = ["*"]
modes      = ["shift"]
input_pct  = [0, 40]
output_pct = [0, 40]

# ---------------------------------------------------------------------------
# SRAM power for IR analysis (estimates)
# ---------------------------------------------------------------------------

[power]
macro_mw = { fakeram_256x64 = 1.8, fakeram7_256x32 = 1.0 }

# ---------------------------------------------------------------------------
# Rate and latency
# ---------------------------------------------------------------------------

[[goal]]
figure = "bench_event_interval_cycles"
max    = 3.0

[[goal]]
figure = "bench_start_interval_cycles"
max    = 8.0

[[goal]]
figure = "bench_max_decision_latency_cycles"
max    = 7

# ---------------------------------------------------------------------------
# Outline, fixed at RTL freeze (1.5:1, 56% at the floorplan)
# ---------------------------------------------------------------------------

[[goal]]
figure = "die_area_um2"
min    = 23609.0
max    = 23611.0
