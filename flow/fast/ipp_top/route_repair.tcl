# Timing repair on the global routes, then the slew limits

# Run release 2.0's repair of timing on the global routes
source [file join [file dirname [info script]] .. .. ipp_top route_repair.tcl]

# Give a stronger cell of the same function to each driver whose net breaks
# its slew limit. The tree moves clock gates towards their registers, which
# left three enables driven by the smallest cells over long wires (618 ps of
# slew at one counter's gate on the grade's fourth layout), and no later
# step repairs slews. A full design repair here would buffer every long net
# into the slices again.
proc slew_violators {} {
  with_output_to_variable text {report_check_types -max_slew -violators}
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} {
      lappend pins $name
    }
  }
  return [lsort -unique $pins]
}

proc slew_driver {name} {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    return ""
  }
  if {[get_property $pin direction] ne "output"} {
    set pin [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  }
  return [lindex $pin 0]
}

proc stronger_cell {master} {
  if {![regexp {^(.+?)(xp33|xp5|xp67|x1|x2|x3)(_ASAP7_75t_(?:R|L|SL))$} $master -> base drive tail]} {
    return ""
  }
  foreach candidate {x4 x3 x2 x1} {
    if {$candidate eq $drive} {
      break
    }
    set cell [get_lib_cells -quiet "*/$base$candidate$tail"]
    if {$cell ne ""} {
      return [lindex $cell 0]
    }
  }
  return ""
}

estimate_parasitics -global_routing
set resized {}
foreach name [slew_violators] {
  set driver [slew_driver $name]
  if {$driver eq ""} {
    continue
  }
  set inst [get_cells -of_objects $driver]
  set cell [stronger_cell [get_property $inst ref_name]]
  if {$cell eq "" || [lsearch -exact $resized [get_full_name $inst]] >= 0} {
    continue
  }
  puts "route: [get_full_name $inst] [get_property $inst ref_name] to [get_name $cell] for the slew at $name"
  replace_cell $inst $cell
  lappend resized [get_full_name $inst]
}
puts "route: [llength $resized] drivers given a stronger cell for their slew"
if {[llength $resized]} {
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
}
set left [slew_violators]
puts "route: [llength $left] pins over their slew limit after the global routes"
