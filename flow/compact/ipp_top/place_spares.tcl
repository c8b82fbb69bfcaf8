# Setup repair, then spare cells

source [file join [file dirname [info script]] .. .. ipp_top place_repair.tcl]
source [file join [file dirname [info script]] .. .. srcmac spares.tcl]

# Connect the new cells' supplies
global_connect
