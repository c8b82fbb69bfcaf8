# Region check and setup repair after legalisation

source [file join [file dirname [info script]] place_regions.tcl]

# Repair setup now, because the port paths cross the die and their repeaters are placement work;
# the clock tree step repairs again with the real clock
estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement
utl::info FLW 932 "Placement violations after repair [check_placement -verbose]."
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
