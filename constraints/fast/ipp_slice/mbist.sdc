# ipp_slice MBIST mode, 1.2 GHz grade

set mode mbist
source [file join [file dirname [info script]] clocks.tcl]

# Run MBIST with scan and test logic off
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] ports.tcl]
