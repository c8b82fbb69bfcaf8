# ipp_top scan capture mode, 1.2 GHz grade

set mode capture
source [file join [file dirname [info script]] clocks.tcl]

# Capture at speed with the SRAMs bypassed and the chains off
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] ports.tcl]
source [file join [file dirname [info script]] crossings.tcl]
