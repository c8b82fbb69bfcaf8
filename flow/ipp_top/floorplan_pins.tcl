# Top pin placement

source $::env(FLOORPLAN_DATA)
set block [ord::get_db_block]
lassign $::floorplan_die - - die_width die_height

# Pitches: three M4 tracks for descriptors, ten M5 tracks on the south edge, where the APB and
# test pins stand over the logic that the south bus strip also carries
set ::top_pin_depth 0.24
set edge_pitch 0.144
set south_pitch 0.48
set group_gap 0.96

proc top_port {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if { $bterm == "NULL" } {
    utl::error FLW 901 "Port $name is not in the netlist."
  }
  return $name
}

proc top_bus {base first count} {
  set names {}
  for {set bit $first} {$bit < $first + $count} {incr bit} {
    lappend names [top_port "$base\[$bit\]"]
  }
  return $names
}

# Pitch of a layer's tracks in um
proc track_pitch {layer direction} {
  set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  set tracks [expr {$direction == "y" ? [$grid getGridY] : [$grid getGridX]}]
  return [expr {([lindex $tracks 1] - [lindex $tracks 0]) / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Snap a coordinate to the nearest track of a layer
proc on_track {value layer direction} {
  set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  if { $direction == "y" } {
    set tracks [$grid getGridY]
  } else {
    set tracks [$grid getGridX]
  }
  set first [lindex $tracks 0]
  set pitch [expr {[lindex $tracks 1] - $first}]
  set index [expr {round(($value * $dbu - $first) / double($pitch))}]
  return [expr {($first + $index * $pitch) / double($dbu)}]
}

# Put a list of ports along a side edge or the south edge, from one end by a step
proc place_column {names layer x y step} {
  set y [on_track $y $layer y]
  set depth $::top_pin_depth
  set x [expr {$x == 0 ? $depth / 2 : $x - $depth / 2}]
  foreach name $names {
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $depth 0.024] \
      -force_to_die_boundary
    set y [expr {$y + $step}]
  }
  return $y
}

proc place_row {names layer x y step} {
  set x [on_track $x $layer x]
  set depth $::top_pin_depth
  foreach name $names {
    place_pin -pin_name $name -layer $layer -location [list $x [expr {$y + $depth / 2}]] \
      -pin_size [list 0.024 $depth] -force_to_die_boundary
    set x [expr {$x + $step}]
  }
  return $x
}

# Descriptor ports on the west edge: the far slices nearest their bus strips
set y [expr {$die_height - 2.0}]
foreach slice {3 2 1 0} {
  set names [concat [top_port "dsc_valid\[$slice\]"] [top_bus dsc_data [expr {128 * $slice}] 128] \
    [top_port "dsc_ready\[$slice\]"]]
  set y [expr {[place_column $names M4 0 $y -$edge_pitch] - $group_gap}]
}
puts [format "pins: north descriptors down to y %.2f" $y]
set y 2.0
foreach slice {7 6 5 4} {
  set names [concat [top_port "dsc_valid\[$slice\]"] [top_bus dsc_data [expr {128 * $slice}] 128] \
    [top_port "dsc_ready\[$slice\]"]]
  set y [expr {[place_column $names M4 0 $y $edge_pitch] + $group_gap}]
}
puts [format "pins: south descriptors up to y %.2f" $y]

# Decision ports on the east edge, spread over each half so that the skids spread along the
# margin: the far slices nearest their bus strips
set decision_gap 6.0
set m4_pitch [track_pitch M4 y]
set group_span [expr {($die_height / 2 - 4.0) / 4 - $decision_gap}]
set decision_pitch [expr {floor($group_span / 65 / $m4_pitch) * $m4_pitch}]
set y [expr {$die_height - 2.0}]
foreach slice {0 1 2 3} {
  set names [concat [top_port "dec_valid\[$slice\]"] [top_bus dec_data [expr {64 * $slice}] 64] \
    [top_port "dec_ready\[$slice\]"]]
  set y [expr {[place_column $names M4 $die_width $y -$decision_pitch] - $decision_gap}]
}
puts [format "pins: north decisions down to y %.2f" $y]
set north_end $y
set y 2.0
foreach slice {4 5 6 7} {
  set names [concat [top_port "dec_valid\[$slice\]"] [top_bus dec_data [expr {64 * $slice}] 64] \
    [top_port "dec_ready\[$slice\]"]]
  set y [expr {[place_column $names M4 $die_width $y $decision_pitch] + $decision_gap}]
}
puts [format "pins: south decisions up to y %.2f" $y]
if { $y >= $north_end } {
  utl::error FLW 903 "North and south decision pins overlap on the east edge."
}

# Clock at the foot of the middle channel, APB to its west, reset, TAP and test to its east
set clock_x [on_track $::floorplan_clock_x M5 x]
place_row [top_port clk] M5 $clock_x 0 0

set apb [concat [top_port pclk] [top_port apb_presetn] [top_port apb_psel] [top_port apb_penable] \
  [top_port apb_pwrite] [top_bus apb_paddr 0 16] [top_bus apb_pwdata 0 32] [top_bus apb_prdata 0 32] \
  [top_port apb_pready] [top_port apb_pslverr]]
set x [expr {$clock_x - 2 * $south_pitch - ([llength $apb] - 1) * $south_pitch}]
place_row $apb M5 $x 0 $south_pitch

set test [concat [top_port rst_n] [top_port tck] [top_port tms] [top_port tdi] [top_port tdo] \
  [top_bus scan_in 0 8] [top_port scan_en] [top_port test_mode]]
set test_end [place_row $test M5 [expr {$clock_x + 2 * $south_pitch}] 0 $south_pitch]

# Each scan output below its slice's scan output, so that the half cycle
# after the slice's lockup latch is not spent crossing the die; one that
# would fall among the centre's pins goes just west of them
set apb_start [expr {$x - 2 * $south_pitch}]
set slice_master [[ord::get_db] findMaster ipp_slice]
set slice_pin [[lindex [[$slice_master findMTerm scan_out] getMPins] 0] getBBox]
set pin_offset [expr {([$slice_pin xMin] + [$slice_pin xMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
foreach place $::floorplan_slices {
  lassign $place index slice_x
  set target [expr {$slice_x + $pin_offset + ($index < 4 ? -0.5 : 0.5)}]
  if {$target > $apb_start && $target < $test_end + 2 * $south_pitch} {
    set target [expr {$apb_start - ($index < 4 ? 2 : 1) * $south_pitch}]
  }
  place_row [list [top_port "scan_out\[$index\]"]] M5 $target 0 0
}

# Check every port
set unplaced {}
foreach bterm [$block getBTerms] {
  if { [$bterm getFirstPinPlacementStatus] == "NONE" || [$bterm getFirstPinPlacementStatus] == "UNPLACED" } {
    lappend unplaced [$bterm getName]
  }
}
if { [llength $unplaced] > 0 } {
  utl::error FLW 902 "[llength $unplaced] ports have no place: [lrange $unplaced 0 9]"
}
puts "pins: [llength [$block getBTerms]] ports placed"
