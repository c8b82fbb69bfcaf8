# ipp_slice layout constraints, 1.2 GHz grade

# Time every mode at once at the functional clock. scan_en and test_mode
# are left free, so that the repair sees the shift and test paths, hold
# included; sign-off holds them by case analysis in each mode.
set mode func
source [file join [file dirname [info script]] clocks.tcl]
source [file join [file dirname [info script]] ports.tcl]

# Leave the test controls' own paths untimed. Every sign-off mode holds
# them by case analysis, and padding them for hold put buffers on the
# functional paths through the test multiplexers.
set_false_path -from [get_ports {scan_en test_mode}]
