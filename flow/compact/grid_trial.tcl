# Grid trial: static drop of a floorplanned top

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $::env(TRIAL_SLICE_LEF)
read_lef $::env(TRIAL_LOAD_LEF)
read_verilog $::env(TRIAL_NETLIST)
link_design ipp_top

# Die, tracks and the slices where the floorplan puts them
source $::env(TRIAL_DIR)/floorplan.tcl
initialize_floorplan -die_area $::floorplan_die -core_area $::floorplan_core -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach slice $::floorplan_slices {
  lassign $slice index x y orient
  set inst [$block findInst u_slice$index]
  $inst setOrient [dict get {R0 R0 MX MX} $orient]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM

  # A load down the middle of each slice, with the slice's supply straps
  set width [[$inst getMaster] getWidth]
  set load [odb::dbInst_create $block [$db findMaster trial_load] u_load$index]
  $load setOrient [dict get {R0 R0 MX MX} $orient]
  $load setLocation [expr {round($x * $dbu) + $width / 2 - [[$load getMaster] getWidth] / 2}] [expr {round($y * $dbu)}]
  $load setPlacementStatus FIRM
}

# Rows stop short of the slices, as in the top's flow
cut_rows -halo_width_x 1.08 -halo_width_y 0.81

# Supply grid of the candidate
source $::env(TRIAL_PDN_TCL)
pdngen

# Sheet and cut resistances of the sign-off drop analysis
source [file join [file dirname [info script]] trial_rc.tcl]

# Each slice draws its share of the block's power at its load. The drop
# analysis of sign-off takes a block's current at its middle, along each
# supply strap, and the load does the same here.
set slice_watts [expr {$::env(TRIAL_SLICE_MW) * 1e-3}]
foreach slice $::floorplan_slices {
  set_pdnsim_inst_power -inst u_slice[lindex $slice 0] -power 0.0
  set_pdnsim_inst_power -inst u_load[lindex $slice 0] -power $slice_watts
}
set_pdnsim_net_voltage -net VDD -voltage 0.7
set_pdnsim_net_voltage -net VSS -voltage 0.0

foreach net {VDD VSS} {
  analyze_power_grid -net $net -vsrc $::env(TRIAL_DIR)/bumps_$net.vsrc \
    -voltage_file $::env(TRIAL_DIR)/$net.voltage.csv -enable_em -em_outfile $::env(TRIAL_DIR)/$net.current.csv
}
