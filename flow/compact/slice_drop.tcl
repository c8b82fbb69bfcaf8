# Static drop of a placed slice

read_db $::env(DROP_ODB)
set block [ord::get_db_block]

# Supply straps of the candidate, when they differ from the database's
if {[info exists ::env(DROP_STRAPS)] && $::env(DROP_STRAPS) ne ""} {
  source $::env(FLOORPLAN_DATA)
  lassign $::env(DROP_STRAPS) m5_pitch m6_pitch
  lset ::floorplan_strap_m5 2 $m5_pitch
  lset ::floorplan_strap_m6 2 $m6_pitch
  pdngen -reset
  set ::env(FLOORPLAN_DATA) [file join $::env(DROP_OUT) straps.tcl]
  set stream [open $::env(FLOORPLAN_DATA) w]
  foreach name {strap_m5 strap_m6} {
    puts $stream "set ::floorplan_$name {[set ::floorplan_$name]}"
  }
  close $stream
  source $::env(DROP_PDN_TCL)
  pdngen
  puts "slice drop: M5 straps at $m5_pitch um, M6 straps at $m6_pitch um"
}

# Sheet and cut resistances of the sign-off drop analysis
source [file join [file dirname [info script]] trial_rc.tcl]

# Each cell's power at the workload, by its name without escapes
set names {}
foreach inst [$block getInsts] {
  dict set names [string map {\\ {}} [$inst getName]] [$inst getName]
}
set stream [open $::env(DROP_POWER)]
set count 0
set total 0.0
while {[gets $stream line] >= 0} {
  lassign $line name watts
  if {![dict exists $names $name]} {
    error "slice drop: no instance $name"
  }
  set_pdnsim_inst_power -inst [dict get $names $name] -power $watts
  incr count
  set total [expr {$total + $watts}]
}
close $stream
puts [format "slice drop: %d instances, %.3f mW" $count [expr {$total * 1e3}]]

set_pdnsim_net_voltage -net VDD -voltage 0.7
set_pdnsim_net_voltage -net VSS -voltage 0.0
foreach net {VDD VSS} {
  analyze_power_grid -net $net -voltage_file $::env(DROP_OUT)/$net.voltage.csv
}
