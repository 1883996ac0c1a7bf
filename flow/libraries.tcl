# ---------------------------------------------------------------------------
# libraries.tcl: timing views at the SS and FF corners
# ---------------------------------------------------------------------------

# The kit's SIMPLE views carry timing groups on output pins; harmless.
suppress_message STA 1212

# The tree builder takes one corner (lib_corners set by its stage).
if {![info exists lib_corners]} {
  set lib_corners {ss ff}
}
define_corners {*}$lib_corners

foreach corner $lib_corners {
  foreach lib [set libs_$corner] {
    read_liberty -corner $corner $lib
  }
}

# The SRAMs have one typical view, read for both corners; the SDC derates
# it. Reading it twice makes a second library of the same name.
suppress_message STA 1140
foreach lib $macro_libs {
  foreach corner $lib_corners {
    read_liberty -corner $corner $lib
  }
}
