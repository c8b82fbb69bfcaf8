# Static drop of the placed top at its bump feed points

source $::env(SCRIPTS_DIR)/load.tcl
set stage [expr {[info exists ::env(TOP_REPORT_STAGE)] ? $::env(TOP_REPORT_STAGE) : "3_5_place_dp"}]
load_design $stage.odb 3_place.sdc
source [file join [file dirname [info script]] final_rc.tcl]

# Give each slice its own power, which its abstract does not carry
set slice_mw [expr {[info exists ::env(SLICE_POWER_MW)] ? $::env(SLICE_POWER_MW) : 50.0}]
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] getName] == "ipp_slice" } {
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {$slice_mw * 1e-3}]
  }
}
puts "report_drop: $stage, each slice taken at $slice_mw mW"

foreach net {VDD VSS} {
  analyze_power_grid -net $net -vsrc $::env(FLOW_BUILD)/floorplan/bumps_$net.vsrc \
    -voltage_file $::env(REPORTS_DIR)/drop_$net.csv
}
