# Top power grid checks

source $::env(FLOORPLAN_DATA)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Check that each net is one piece
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

# Check that every bump feed point lies on an M9 strap of its own net
set missing 0
foreach net {VDD VSS} {
  set points [set ::floorplan_sources_[string tolower $net]]
  set straps {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if { ![$wire isVia] && [[$wire getTechLayer] getName] == "M9" } {
        lappend straps [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
      }
    }
  }
  foreach point $points {
    set x [expr {round([lindex $point 0] * $dbu)}]
    set y [expr {round([lindex $point 1] * $dbu)}]
    set hit 0
    foreach strap $straps {
      lassign $strap x0 y0 x1 y1
      if { $x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1 } {
        set hit 1
        break
      }
    }
    if { !$hit } {
      incr missing
      puts "pdn: $net feed point $point is on no $net M9 strap"
    }
  }
  puts "pdn: $net has [llength $straps] M9 straps and [llength $points] feed points"
}
if { $missing > 0 } {
  utl::error FLW 921 "$missing bump feed points miss their straps."
}
