# ipp_top layout constraints, 1.2 GHz grade

# Time every mode at once at the functional clocks. scan_en and test_mode
# are left free, so that repair sees the shift paths between scan flops and
# pads them for hold; sign-off holds both by case analysis in each mode.
set mode func
source [file join [file dirname [info script]] clocks.tcl]
source [file join [file dirname [info script]] ports.tcl]
source [file join [file dirname [info script]] crossings.tcl]

# Leave the test controls' own paths untimed. Every sign-off mode holds
# them by case analysis, and padding them for hold would put buffers on
# functional paths through the scan multiplexers.
set_false_path -from [get_ports {scan_en test_mode}]
