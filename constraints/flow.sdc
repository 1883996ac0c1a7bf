# ---------------------------------------------------------------------------
# flow.sdc: functional constraints for repair, scan enable free
# ---------------------------------------------------------------------------
# The flow repairs with these, so that the shift paths along the chains get
# their hold repair at both corners next to the functional paths.

set scan_enable_free 1
source [file join [file dirname [info script]] func.sdc]

# scan_en is static in functional operation and has the 10 ns shift cycle
# to settle, where the shift mode times it. Only its setup to the 1.25 ns
# clock is left out here; its hold stays.
set_false_path -setup -from [get_ports scan_en]
