# Scan chain stitch by location

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
source [file join [file dirname [info script]] scan_clock.tcl]
source $::env(FLOORPLAN_DATA)

proc scan_point {object} {
  if {[string match *dbITerm* $object]} {
    lassign [$object getAvgXY] - x y
    return [list $x $y]
  }
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc scan_distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Order flops by nearest neighbour from a point, so that the last one lies nearest to it
proc scan_tour_to {flops point} {
  set left {}
  foreach inst $flops {
    lappend left [list $inst [scan_point $inst]]
  }
  set order {}
  set here $point
  while {[llength $left] > 0} {
    set best 0
    set best_distance 1e18
    set index 0
    foreach entry $left {
      set distance [scan_distance $here [lindex $entry 1]]
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set entry [lindex $left $best]
    set left [lreplace $left $best $best]
    lappend order [lindex $entry 0]
    set here [lindex $entry 1]
  }
  return [lreverse $order]
}

# Keep a synchronizer's first stage off both ends of a segment. At the end it
# would feed a lockup latch, and at the start its scan input would come from
# another clock; the crossing check allows it neither.
proc scan_first_stage {inst} {
  return [string match *sync_stage_one* [$inst getName]]
}

proc scan_safe_ends {order} {
  set last [expr {[llength $order] - 1}]
  for {set index $last} {$index > 0 && [scan_first_stage [lindex $order $index]]} {incr index -1} {}
  if {$index != $last} {
    set keep [lindex $order $index]
    set order [linsert [lreplace $order $index $index] end $keep]
  }
  for {set index 0} {$index < $last && [scan_first_stage [lindex $order $index]]} {incr index} {}
  if {$index != 0} {
    set keep [lindex $order $index]
    set order [linsert [lreplace $order $index $index] 0 $keep]
  }
  if {[scan_first_stage [lindex $order 0]] || [scan_first_stage [lindex $order end]]} {
    error "scan: a segment of [llength $order] flops has only synchronizer first stages at its ends"
  }
  return $order
}

proc scan_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
  }
  return $net
}

# Find the slices, numbered by the last number in their name
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ipp_slice"} {
    regexp {(\d+)[^0-9]*$} [$inst getName] - index
    dict set slices $index $inst
  }
}
if {[lsort -integer [dict keys $slices]] ne {0 1 2 3 4 5 6 7}} {
  error "scan: expected slices 0 to 7, found [dict keys $slices]"
}

# Collect the scan flops by clock
set flops {clk {} pclk {}}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set clock [scan_clock_port [[$inst findITerm CLK] getNet]]
    if {$clock ni {clk pclk}} {
      error "scan: [$inst getName] is clocked from $clock"
    }
    dict lappend flops $clock $inst
  }
}
set apb_count [llength [dict get $flops pclk]]
set core_count [llength [dict get $flops clk]]
if {$apb_count < 8 || $core_count < 8} {
  error "scan: too few scan flops ($apb_count APB, $core_count core)"
}

# Split the APB flops west to east into eight groups, as the scan pins lie
set apb_sorted [lsort -integer -command {apply {{a b} {
  expr {[lindex [scan_point $a] 0] - [lindex [scan_point $b] 0]}
}}} [dict get $flops pclk]]
set total [expr {$apb_count + $core_count}]
set apb_groups {}
set start 0
for {set chain 0} {$chain < 8} {incr chain} {
  set size [expr {$apb_count / 8 + ($chain < $apb_count % 8 ? 1 : 0)}]
  lappend apb_groups [lrange $apb_sorted $start [expr {$start + $size - 1}]]
  incr start $size
}

# Give every chain the same number of top flops, give or take one
set core_room {}
for {set chain 0} {$chain < 8} {incr chain} {
  set target [expr {$total / 8 + ($chain < $total % 8 ? 1 : 0)}]
  lappend core_room [expr {$target - [llength [lindex $apb_groups $chain]]}]
}

# Give the core flops to the chains west to east in four columns, as the
# slices stand, each column's northern flops to its north slice
set pins {}
for {set chain 0} {$chain < 8} {incr chain} {
  lappend pins [scan_point [[dict get $slices $chain] findITerm scan_in]]
}
set core_sorted [lsort -integer -index 1 [lmap inst [dict get $flops clk] {list $inst {*}[scan_point $inst]}]]
set core_groups [lrepeat 8 {}]
set start 0
for {set column 0} {$column < 4} {incr column} {
  set north_room [lindex $core_room $column]
  set south_room [lindex $core_room [expr {$column + 4}]]
  set end [expr {$start + $north_room + $south_room - 1}]
  set by_height [lsort -integer -decreasing -index 2 [lrange $core_sorted $start $end]]
  lset core_groups $column [lmap entry [lrange $by_height 0 [expr {$north_room - 1}]] {lindex $entry 0}]
  lset core_groups [expr {$column + 4}] [lmap entry [lrange $by_height $north_room end] {lindex $entry 0}]
  set start [expr {$end + 1}]
}
if {$start != $core_count} {
  error "scan: [expr {$core_count - $start}] core flops were left out of the chains"
}

# Each lockup latch hangs on its clock's root, so that the tree balances it
# with the registers. The core latch stands at the slice's scan input: the
# full cycle after the last core flop covers the way there, and only a
# short wire follows the latch's half cycle.
set latch_master [$db findMaster DLLx1_ASAP7_75t_R]
set spine_y [expr {round(([lindex $::floorplan_spine 1] + [lindex $::floorplan_spine 3]) / 2 * $dbu)}]
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
puts $report "chain apb core top_flops wire_um"
for {set chain 0} {$chain < 8} {incr chain} {
  set slice [dict get $slices $chain]
  set slice_in [$slice findITerm scan_in]
  set slice_out [$slice findITerm scan_out]
  set scan_in_term [$block findBTerm "scan_in\[$chain\]"]
  set scan_out_term [$block findBTerm "scan_out\[$chain\]"]

  # Take the slice's scan input off the scan pin, which now starts the chain
  set previous [$slice_in getNet]
  if {$previous eq "NULL"} {
    set previous [$scan_in_term getNet]
  }
  $slice_in disconnect

  # Order each segment towards the place where it ends
  set core_order [scan_safe_ends [scan_tour_to [lindex $core_groups $chain] [lindex $pins $chain]]]
  set core_start [scan_point [lindex $core_order 0]]
  set apb_order [scan_safe_ends [scan_tour_to [lindex $apb_groups $chain] $core_start]]

  # APB segment, a lockup latch on its clock, core segment, a lockup latch on its clock
  set wire 0
  set place [scan_point $scan_in_term]
  foreach segment [list $apb_order $core_order] tag {apb core} {
    foreach inst $segment {
      [$inst findITerm SI] connect $previous
      set previous [[$inst findITerm QN] getNet]
      set here [scan_point $inst]
      set wire [expr {$wire + [scan_distance $place $here]}]
      set place $here
    }
    set latch [odb::dbInst_create $block $latch_master scan_lockup_${tag}_$chain]
    [$latch findITerm D] connect $previous
    [$latch findITerm CLK] connect [[$block findBTerm [dict get {apb pclk core clk} $tag]] getNet]
    if {$tag eq "apb"} {
      $latch setLocation {*}[[lindex $segment end] getLocation]
    } else {
      $latch setLocation [lindex $pins $chain 0] $spine_y
    }
    $latch setPlacementStatus PLACED
    set previous [scan_net scan_${tag}_out_$chain]
    [$latch findITerm Q] connect $previous
  }
  $slice_in connect $previous
  set wire [expr {$wire + [scan_distance $place [lindex $pins $chain]]}]

  # Drive scan_out from the slice in place of its tie cell, through a port buffer
  set out_net [$scan_out_term getNet]
  set driver [scan_driver $out_net]
  if {$driver ne "NULL"} {
    $driver disconnect
  }
  if {[$slice_out getNet] ne "NULL"} {
    set old [$slice_out getNet]
    $slice_out disconnect
    if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
      odb::dbNet_destroy $old
    }
  }
  $slice_out connect $out_net
  lassign [scan_point $scan_out_term] x y
  set core [$block getCoreArea]
  set x [expr {min(max($x, [$core xMin] + $dbu), [$core xMax] - $dbu) / double($dbu)}]
  set y [expr {min(max($y, [$core yMin] + $dbu), [$core yMax] - $dbu) / double($dbu)}]
  insert_buffer -buffer_cell $::env(TOP_PORT_BUFFER) -net [$out_net getName] -location [list $x $y] \
    -buffer_name scan_out_buffer_$chain -net_name scan_out_driven_$chain

  set apb_length [llength $apb_order]
  set core_length [llength $core_order]
  puts $report [format "%d %d %d %d %.0f" $chain $apb_length $core_length [expr {$apb_length + $core_length}] \
    [expr {double($wire) / $dbu}]]
  puts [format "scan: chain %d from scan_in\[%d\]: %d APB flops, lockup, %d core flops, lockup, %s, %.0f um between flops" \
    $chain $chain $apb_length $core_length [$slice getName] [expr {double($wire) / $dbu}]]
}
close $report

# Remove tie cells left without a load
foreach inst [$block getInsts] {
  if {[string match TIE* [[$inst getMaster] getName]]} {
    set used 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set used 1
      }
    }
    if {!$used} {
      odb::dbInst_destroy $inst
    }
  }
}

global_connect
