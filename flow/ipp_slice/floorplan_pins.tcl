# Pin placement

source $::env(FLOORPLAN_DATA)

proc port_order {a b} {
  regexp {^([^\[]*)(?:\[([0-9]+)\])?$} $a -> a_base a_bit
  regexp {^([^\[]*)(?:\[([0-9]+)\])?$} $b -> b_base b_bit
  if {$a_base ne $b_base} {
    return 0
  }
  if {$a_bit eq "" || $b_bit eq ""} {
    return 0
  }
  return [expr {$a_bit - $b_bit}]
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set layer [[ord::get_db_tech] findLayer $::floorplan_pin_layer]
set die_top [lindex $::floorplan_die 3]

# Take the vertical tracks that keep clear of the supply straps
lassign $::floorplan_strap_m5 width spacing pitch offset
set strap_start [expr {[lindex $::floorplan_core 0] + $offset}]
set strap_span [expr {2 * $width + $spacing}]
set clearance 0.1
set tracks {}
foreach x_dbu [[$block findTrackGrid $layer] getGridX] {
  set x [expr {double($x_dbu) / $dbu}]
  set phase [expr {fmod($x - $strap_start + 100 * $pitch, $pitch)}]
  if {$phase > $strap_span + $clearance && $phase < $pitch - $clearance} {
    lappend tracks $x
  }
}

# Spread each group's ports in bit order over its share of the edge
set placed {}
foreach group $::floorplan_pins {
  lassign $group name edge low high patterns
  set ports {}
  foreach pattern $patterns {
    set names {}
    foreach port [get_ports -quiet $pattern] {
      lappend names [get_name $port]
    }
    foreach port_name [lsort -command port_order [lsort $names]] {
      if {[lsearch -exact $placed $port_name] < 0 && [lsearch -exact $ports $port_name] < 0} {
        lappend ports $port_name
      }
    }
  }
  if {[llength $ports] == 0} {
    error "pin group $name matches no port"
  }
  set slots {}
  foreach x $tracks {
    if {$x >= $low && $x <= $high} {
      lappend slots $x
    }
  }
  set count [llength $ports]
  if {[llength $slots] < 2 * $count} {
    error "pin group $name: $count ports for [llength $slots] tracks"
  }
  set y [expr {$edge eq "north" ? $die_top : 0.0}]
  set step [expr {$count > 1 ? double([llength $slots] - 1) / ($count - 1) : 0}]
  set index 0
  foreach port_name $ports {
    set slot [expr {$count > 1 ? round($index * $step) : [llength $slots] / 2}]
    place_pin -pin_name $port_name -layer $::floorplan_pin_layer \
      -location [list [lindex $slots $slot] $y] -force_to_die_boundary
    lappend placed $port_name
    incr index
  }
  puts "pins: $name, $count ports on the $edge edge from $low to $high um"
}

# Every port must belong to a group
foreach bterm [$block getBTerms] {
  if {[lsearch -exact $placed [$bterm getName]] < 0 && [$bterm getSigType] ni {POWER GROUND}} {
    error "port [$bterm getName] is in no pin group"
  }
}
