# ---------------------------------------------------------------------------
# layer_rc.tcl: wire estimates fitted to the kit's extraction
# ---------------------------------------------------------------------------
# The platform's values come from other designs. A least-squares fit of
# extracted wire capacitance and resistance against routed length per layer,
# over the 4,534 nets longer than 30 um of run route-1, read them 15% low in
# capacitance and 17 to 93% low in resistance (the lower layers carry the
# vias' share), which hid about 100 ps on the longest paths until
# extraction. The fitted values replace them; vias keep the platform's.
# The table is printed by scripts/fit_layer_rc.py from that run's routed
# DEF and SPEF.
source $platform_dir/setRC.tcl

#                          layer  resistance   capacitance
#                                 kohm/um      fF/um
set fitted_layer_rc {
                           M2     0.08934      0.2158
                           M3     0.05134      0.1587
                           M4     0.02927      0.2343
                           M5     0.02305      0.1604
                           M6     0.01383      0.2164
                           M7     0.01534      0.1591
}
foreach {layer resistance capacitance} $fitted_layer_rc {
  set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance
}

# Placement estimates have no layers: the platform's signal wire, scaled by
# the fit's mean ratios (1.15 in capacitance, 1.35 in resistance).
set_wire_rc -signal -resistance 0.0436 -capacitance 0.1993
set_wire_rc -clock -layer M5
