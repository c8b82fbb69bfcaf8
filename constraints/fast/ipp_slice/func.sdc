# ipp_slice functional mode, 1.2 GHz grade

set mode func
source [file join [file dirname [info script]] clocks.tcl]

# Hold scan and test logic off in functional operation
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] ports.tcl]
