# Check that region members stayed in their regions

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tolerance [expr {2 * $dbu}]
dict for {name content} $::top_region_members {
  lassign $content boxes names
  set outside 0
  set worst 0
  foreach inst_name $names {
    set inst [$block findInst $inst_name]
    if { $inst == "NULL" } {
      continue
    }
    set bbox [$inst getBBox]
    set nearest {}
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      set dx [expr {max(0, $x0 - [$bbox xMin], [$bbox xMax] - $x1)}]
      set dy [expr {max(0, $y0 - [$bbox yMin], [$bbox yMax] - $y1)}]
      lappend nearest [expr {$dx + $dy}]
    }
    set distance [tcl::mathfunc::min {*}$nearest]
    if { $distance > $tolerance } {
      incr outside
    }
    set worst [expr {max($worst, $distance)}]
  }
  puts [format "regions: %s has %d of %d cells more than 2 um outside, worst %.2f um" \
    $name $outside [llength $names] [expr {$worst / double($dbu)}]]
  if { $outside > 0.02 * [llength $names] } {
    utl::error FLW 931 "Too many cells of $name left their region."
  }
}
