# ipp_top scan shift mode, 1.2 GHz grade

set mode shift
source [file join [file dirname [info script]] clocks.tcl]

# Shift the chains with the SRAMs bypassed
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] ports.tcl]
source [file join [file dirname [info script]] crossings.tcl]
