# Top floorplan: slices and placement regions

source $::env(FLOORPLAN_DATA)
set block [ord::get_db_block]

proc top_dbu {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Check that the taps leave the same halo that the regions assume
lassign $::floorplan_row_halo halo_x halo_y
if { $::env(MACRO_ROWS_HALO_X) != $halo_x || $::env(MACRO_ROWS_HALO_Y) != $halo_y } {
  utl::error FLW 910 "Row halo $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y) differs from the floorplan's $halo_x $halo_y."
}

# Find the slices, numbered by the last number in their instance name
set slices {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] != "ipp_slice" } {
    continue
  }
  if { ![regexp {(\d+)[^0-9]*$} [$inst getName] - index] || [dict exists $slices $index] } {
    utl::error FLW 911 "Slice instance [$inst getName] has no number of its own."
  }
  dict set slices $index $inst
}
if { [lsort -integer [dict keys $slices]] != {0 1 2 3 4 5 6 7} } {
  utl::error FLW 912 "Expected slices 0 to 7, found [lsort -integer [dict keys $slices]]."
}

# Place them, north row R0 and south row MX
lassign $::floorplan_slice_size slice_width slice_height
foreach place $::floorplan_slices {
  lassign $place index x y orient
  set inst [dict get $slices $index]
  $inst setOrient $orient
  $inst setLocation [top_dbu $x] [top_dbu $y]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  if { [$box xMin] != [top_dbu $x] || [$box yMin] != [top_dbu $y] ||
       [$box xMax] != [top_dbu [expr {$x + $slice_width}]] ||
       [$box yMax] != [top_dbu [expr {$y + $slice_height}]] } {
    utl::error FLW 913 "[$inst getName] landed at [$box xMin] [$box yMin] [$box xMax] [$box yMax]."
  }
  puts "floorplan: [$inst getName] at $x $y $orient"
}

# Swap in the scan flops before the regions take their members by name
source [file join [file dirname [info script]] floorplan_scan.tcl]

# Find the cells of a unit: instance names or output nets that match a pattern
proc top_unit_cells {patterns} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getType] != "CORE" } {
      continue
    }
    set names [list [$inst getName]]
    foreach iterm [$inst getITerms] {
      if { [$iterm isOutputSignal] && [$iterm getNet] != "NULL" } {
        lappend names [[$iterm getNet] getName]
      }
    }
    foreach pattern $patterns {
      if { [llength [lsearch -all -glob $names $pattern]] > 0 } {
        dict set found [$inst getName] $inst
        break
      }
    }
  }

  # Add the unit's own logic, which synthesis leaves unnamed: cells that drive only members
  set grown 1
  while { $grown } {
    set grown 0
    foreach inst [[ord::get_db_block] getInsts] {
      if { [dict exists $found [$inst getName]] || [[$inst getMaster] getType] != "CORE" } {
        continue
      }
      set loads 0
      set inside 1
      foreach iterm [$inst getITerms] {
        if { ![$iterm isOutputSignal] || [$iterm getNet] == "NULL" } {
          continue
        }
        set net [$iterm getNet]
        if { [llength [$net getBTerms]] > 0 } {
          set inside 0
          break
        }
        foreach load [$net getITerms] {
          if { [$load isInputSignal] } {
            incr loads
            if { ![dict exists $found [[$load getInst] getName]] } {
              set inside 0
              break
            }
          }
        }
      }
      if { $inside && $loads > 0 } {
        dict set found [$inst getName] $inst
        set grown 1
      }
    }
  }
  return [dict values $found]
}

# Keep cells inside boxes during global placement
proc top_region {name boxes cells} {
  if { [llength $cells] == 0 } {
    utl::error FLW 914 "No cells for the $name region."
  }
  set region [odb::dbRegion_create [ord::get_db_block] $name]
  $region setRegionType INCLUSIVE
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    odb::dbBox_create $region [top_dbu $x0] [top_dbu $y0] [top_dbu $x1] [top_dbu $y1]
  }
  set group [odb::dbGroup_create $region $name]
  foreach inst $cells {
    $group addInst $inst
  }
  puts "floorplan: [llength $cells] cells kept in the $name region"
}

# Buffer every port that meets a slice pin with no cell between, because each port that switches
# needs a buffer of its own. The buffers are kept from removal, so that later repair builds
# the repeaters behind them.
set west_buffers {}
set other_buffers 0
set dbu [$block getDbUnitsPerMicron]
lassign $::floorplan_core core_x0 core_y0 core_x1 core_y1
lassign $::floorplan_west_margin west_x0 - west_x1
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { [$net getSigType] != "SIGNAL" } {
    continue
  }
  set blocks 0
  set cells 0
  foreach iterm [$net getITerms] {
    if { [[[$iterm getInst] getMaster] isBlock] } {
      incr blocks
    } else {
      incr cells
    }
  }
  if { $blocks == 0 || $cells > 0 } {
    continue
  }
  lassign [$bterm getFirstPinLocation] - x y
  set x [expr {min(max(double($x) / $dbu, $core_x0 + 1), $core_x1 - 1)}]
  set y [expr {min(max(double($y) / $dbu, $core_y0 + 1), $core_y1 - 1)}]
  set buffer [insert_buffer -buffer_cell $::env(TOP_PORT_BUFFER) -net [$net getName] -location [list $x $y] \
    -buffer_name port_buffer -net_name port_net]
  set_dont_touch $buffer
  if { $x < $west_x1 } {
    lappend west_buffers [$block findInst [get_full_name $buffer]]
  } else {
    incr other_buffers
  }
}
puts "floorplan: [expr {[llength $west_buffers] + $other_buffers}] port buffers, [llength $west_buffers] on the west edge"

# Descriptor port buffers in the west margin
top_region ports [list $::floorplan_west_margin] $west_buffers

# Skids in the east margin next to the decision pins
top_region skids [list $::floorplan_east_margin] [top_unit_cells $::env(TOP_SKID_CELLS)]

# Spine buses, broadcaster and MBIST sequencer in the spine
top_region spine [list $::floorplan_spine] [top_unit_cells $::env(TOP_SPINE_CELLS)]
