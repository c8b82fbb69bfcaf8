# Clock trunk to the slices

# The trunk runs from the clock pin beside the root of the top's own tree,
# which the tree builder has made by now
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
source $::env(FLOORPLAN_DATA)

proc trunk_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc trunk_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

# Place a trunk buffer at a point in um, driven by a net, and return its output net
proc trunk_buffer {name x y input} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(TOP_TRUNK_BUFFER)] $name]
  [$buffer findITerm A] connect $input
  set output [trunk_net ${name}_net]
  [$buffer findITerm Y] connect $output
  $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $buffer setPlacementStatus PLACED
  lappend ::trunk_buffers $buffer
  return $output
}

# Put the top's own tree behind a buffer of its own at the clock pin, where
# the balance below can delay it
set clock_net [[$block findBTerm clk] getNet]
set slice_pins $::slice_clock_pins
set ::trunk_buffers {}
set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
set root_y [expr {[lindex $::floorplan_core 1] + 1.0}]
set tree_roots [$clock_net getITerms]
set own_net [trunk_buffer clock_own_root [expr {$pin_x + 2.0}] $root_y $clock_net]
foreach iterm $tree_roots {
  $iterm disconnect
  $iterm connect $own_net
}

# Column points on the spine, one for each north and south pair, whose
# pins share an x
set columns {}
set spine_y [expr {([lindex $::floorplan_spine 1] + [lindex $::floorplan_spine 3]) / 2}]
for {set column 0} {$column < 4} {incr column} {
  lassign [[dict get $slice_pins $column] getAvgXY] - north_x -
  lassign [[dict get $slice_pins [expr {$column + 4}]] getAvgXY] - south_x -
  if {$north_x != $south_x} {
    error "cts: slices $column and [expr {$column + 4}] have their clock pins at different x"
  }
  lappend columns [expr {double($north_x) / $dbu}]
}
set centre [expr {([lindex $columns 1] + [lindex $columns 2]) / 2}]
set west_branch [expr {([lindex $columns 0] + [lindex $columns 1]) / 2}]
set east_branch [expr {([lindex $columns 2] + [lindex $columns 3]) / 2}]
if {abs(($centre - $west_branch) - ($east_branch - $centre)) > 1.0} {
  error "cts: the slice columns are not symmetric about the centre"
}

# Root at the clock pin, then up the middle channel to the spine in equal steps
set net [trunk_buffer clock_trunk_root $pin_x $root_y $clock_net]
set steps [expr {max(1, int(ceil(($spine_y - $root_y) / $::env(TOP_TRUNK_STEP))))}]
for {set step 1} {$step < $steps} {incr step} {
  set y [expr {$root_y + ($spine_y - $root_y) * $step / $steps}]
  set net [trunk_buffer clock_trunk_up_$step $centre $y $net]
}
set spine_feed $net

# Spine: the centre drives two equal halves, each half two equal columns,
# and each column buffer its north and south slices
set centre_net [trunk_buffer clock_trunk_spine $centre $spine_y $spine_feed]
foreach side {west east} branch [list $west_branch $east_branch] pair {{0 1} {2 3}} {
  set half [expr {($centre + $branch) / 2}]
  set net [trunk_buffer clock_trunk_${side}_half $half $spine_y $centre_net]
  set net [trunk_buffer clock_trunk_${side}_branch $branch $spine_y $net]
  foreach column $pair {
    set column_net [trunk_buffer clock_trunk_column_$column [lindex $columns $column] $spine_y $net]
    [dict get $slice_pins $column] connect $column_net
    [dict get $slice_pins [expr {$column + 4}]] connect $column_net
  }
}

foreach buffer $::trunk_buffers {
  set_dont_touch [get_cells [$buffer getName]]
}
puts "cts: trunk of [llength $::trunk_buffers] $::env(TOP_TRUNK_BUFFER) from the clock pin at x $pin_x, [expr {$steps - 1}] steps up the channel, columns at [join [lmap x $columns {format %.2f $x}] {, }]"
global_connect

source [file join [file dirname [info script]] cts_balance.tcl]
