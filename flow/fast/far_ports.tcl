# Far port paths of the grade, timed flat

# Time both levels flat as flow/fast/flat_timing.tcl does, then read the
# descriptor inputs and ready outputs of the slices farthest from the west
# edge, where the top's wire takes the most of the port budgets
source [file join [file dirname [info script]] flat_timing.tcl]

set stream [open $::env(FLAT_OUT)/$mode.$corner.far_ports.txt w]
puts $stream "# far port group, worst setup and hold slack (ps), flow/fast/far_ports.tcl, $mode at the $corner corner"
foreach slice {3 7} {
  set first [expr {$slice * 128}]
  set inputs [list "dsc_valid\[$slice\]"]
  for {set bit $first} {$bit < $first + 128} {incr bit} {
    lappend inputs "dsc_data\[$bit\]"
  }
  set line [format "slice_%d_descriptor_in %8s %8s" $slice [group_slack max from $inputs] [group_slack min from $inputs]]
  puts $stream $line
  puts "far: $line"
  set line [format "dsc_ready\[%d\]_out      %8s %8s" $slice [group_slack max to "dsc_ready\[$slice\]"] \
    [group_slack min to "dsc_ready\[$slice\]"]]
  puts $stream $line
  puts "far: $line"
}
close $stream
