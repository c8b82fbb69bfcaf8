# Spare cells

source [file join [file dirname [info script]] .. .. srcmac spares.tcl]

# Connect the new cells' supplies
global_connect
