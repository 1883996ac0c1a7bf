# ---------------------------------------------------------------------------
# auction_scheduler_eco.toml: sign-off of the metal-only ECO stage
# ---------------------------------------------------------------------------
# The block's shared settings, with the ECO stage's files. The netlist for
# equiv is the resynthesized RTL; the layout is compared with the release
# database that the stage started from.

include = "signoff/auction_scheduler.common.toml"
name    = "auction_scheduler-eco"

[vars]
eco_out = "build/metal_eco"
start   = "build/auction_scheduler/final.odb"

# ---------------------------------------------------------------------------
# Built files
# ---------------------------------------------------------------------------

[files]
synth = "$eco_out/synth.v"
odb   = "$eco_out/final.odb"
gds   = "$eco_out/final.gds"

# ---------------------------------------------------------------------------
# Frozen layout
# ---------------------------------------------------------------------------

[frozen]
start  = "$start"
keep   = ["base_layers", "placement", "pins", "pin_order", "outline"]
reason = "a metal-only ECO: the patch uses spare cells placed in the release, and no cell, fill or tap is added, moved or resized"
