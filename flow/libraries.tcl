# ---------------------------------------------------------------------------
# libraries.tcl: timing views at the SS and FF corners
# ---------------------------------------------------------------------------

# The kit's SIMPLE views carry timing groups on output pins; harmless.
suppress_message STA 1212

define_corners ss ff

foreach lib $libs_ss {
  read_liberty -corner ss $lib
}
foreach lib $libs_ff {
  read_liberty -corner ff $lib
}

# The SRAMs have one typical view, read for both corners; the SDC derates
# it. Reading it twice makes a second library of the same name.
suppress_message STA 1140
foreach lib $macro_libs {
  read_liberty -corner ss $lib
  read_liberty -corner ff $lib
}
