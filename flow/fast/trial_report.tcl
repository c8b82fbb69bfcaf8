# Trial timing report

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PNR_HOOKS)
load_design $::env(VIEW_STAGE).odb $::env(VIEW_STAGE).sdc
estimate_parasitics -placement
report_worst_slack -max

# Classify a path by its ends: a port, a macro pin, a clock gate's enable,
# or a register at both ends
proc is_port {pin} {
  return [get_property $pin is_port]
}
proc master_of {pin} {
  return [get_property [get_cells -of_objects $pin] ref_name]
}
proc path_class {path} {
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  if {[is_port $start] || [is_port $end]} {
    return port
  }
  foreach pin [list $start $end] {
    if {[regexp {^(fakeram|ipp_slice)} [master_of $pin]]} {
      return macro
    }
  }
  if {[string match "ICG*" [master_of $end]]} {
    return clock_gate
  }
  return register
}
proc object_name {object} {
  return [get_full_name $object]
}

# Every setup endpoint within the period's loss of failing
set limit $::env(TRIAL_SLACK_MAX)
set paths [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max $limit]
set out [open $::env(TRIAL_OUT) w]
puts $out "# setup endpoints within $limit ps of failing at the $::env(VIEW_STAGE) stage: slack (ps), class, startpoint, endpoint"
set counts [dict create]
foreach path $paths {
  set slack [get_property $path slack]
  set class [path_class $path]
  puts $out [format "%8.1f %-10s %s %s" $slack $class [object_name [get_property $path startpoint]] \
    [object_name [get_property $path endpoint]]]
  dict incr counts $class
}
close $out
puts "trial: [llength $paths] endpoints within $limit ps of failing"
dict for {class count} $counts {
  puts "trial: $class $count"
}
