# ---------------------------------------------------------------------------
# auction_scheduler.toml: sign-off configuration of the auction scheduler
# ---------------------------------------------------------------------------
# The settings that every configuration of this block shares are in
# auction_scheduler.common.toml; this file adds the release flow's files.

include = "signoff/auction_scheduler.common.toml"

# ---------------------------------------------------------------------------
# Built files
# ---------------------------------------------------------------------------

[files]
synth = "build/auction_scheduler/synth.v"
odb   = "build/auction_scheduler/final.odb"
gds   = "build/auction_scheduler/final.gds"
