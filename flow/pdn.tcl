# ---------------------------------------------------------------------------
# pdn.tcl: rails, straps and the M8/M9 supply mesh
# ---------------------------------------------------------------------------

# ---------------------------------------------------------------------------
# Supply nets
# ---------------------------------------------------------------------------
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ---------------------------------------------------------------------------
# Core grid
# ---------------------------------------------------------------------------
define_pdn_grid -name core -voltage_domains CORE -pins M9

# M8 and M9 carry power only, so their straps are as wide as the deck
# allows (2.0 um, rules M8.W.5 and M9.W.5) and one of each net stands every
# 10.8 um, so that every 16 um bump pad covers a strap of its own net. The
# SRAMs draw most of the block's current; at 1.6 um every 21.6 um the thin
# M9 and M8 (0.4 ohm a square) between a bump and the west-edge SRAMs held
# most of the drop (run grid-1). M7 and below are unchanged, so signal
# routing sees the same grid.
#
#              layer  width  spacing  pitch  offset
set straps {
               M5     0.120  0.072    5.4    0.300
               M6     0.288  0.096    5.4    0.513
               M7     0.544  0.544    10.8   2.000
               M8     2.000  1.600    10.8   3.000
               M9     2.000  1.600    10.8   3.000
}

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
foreach {layer width spacing pitch offset} $straps {
  add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
}

# pdngen's default via arrays above M6 break the deck's cut spacing (V6 and
# V7 need 45 nm, V8 needs the wider pitch for the GDS wires).
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.080 0.080}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.080 0.080}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# ---------------------------------------------------------------------------
# SRAM grid
# ---------------------------------------------------------------------------
# The core's M5 straps run over every SRAM and take its M4 supply stripes
# down from there.
define_pdn_grid -name sram -macro -cells $macro_cells -voltage_domains CORE \
  -halo {2.0 2.0 2.0 2.0} -grid_over_boundary
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# ---------------------------------------------------------------------------
# Parasitics of the upper mesh
# ---------------------------------------------------------------------------
# The platform gives M8 and M9 no resistance, which stops drop analysis
# (PSM-0021). Values from the extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
