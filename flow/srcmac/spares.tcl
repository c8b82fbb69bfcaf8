# Spare cells

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# Cluster contents, all RVT
# The library has no 2:1 multiplexer, so each cluster holds one built from an
# AO22 and an inverter for the inverted select, placed side by side.
set cluster_cells {
  nand2_0 NAND2x1_ASAP7_75t_R
  nand2_1 NAND2x1_ASAP7_75t_R
  nor2_0 NOR2x1_ASAP7_75t_R
  nor2_1 NOR2x1_ASAP7_75t_R
  inv_0 INVx2_ASAP7_75t_R
  inv_1 INVx2_ASAP7_75t_R
  buf BUFx2_ASAP7_75t_R
  mux_ao22 AO22x1_ASAP7_75t_R
  mux_inv INVx1_ASAP7_75t_R
  ao21 AO21x1_ASAP7_75t_R
  oa21 OA21x2_ASAP7_75t_R
  ao22 AO22x1_ASAP7_75t_R
  oa22 OA22x2_ASAP7_75t_R
  flop DFFHQNx1_ASAP7_75t_R
}
set tie_master [$db findMaster TIELOx1_ASAP7_75t_R]
if {$tie_master eq "NULL"} {
  error "spares: no tie cell master"
}
set cluster_size [expr {[llength $cluster_cells] / 2}]

# Count the logic cells
set logic_cells 0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    error "spares: the database already holds spare cells ([$inst getName])"
  }
  set type [[$inst getMaster] getType]
  if {[string match CORE* $type] && $type ni {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}} {
    incr logic_cells
  }
}

# Choose the number of clusters
if {[info exists ::env(SPARE_COUNT)] && $::env(SPARE_COUNT) ne ""} {
  set wanted $::env(SPARE_COUNT)
} elseif {[info exists ::env(SPARE_SHARE)] && $::env(SPARE_SHARE) ne ""} {
  set wanted [expr {$logic_cells * $::env(SPARE_SHARE) / 100.0}]
} else {
  error "spares: set SPARE_COUNT or SPARE_SHARE"
}
set clusters [expr {max(1, round($wanted / double($cluster_size)))}]
puts [format "spares: %d logic cells, %.0f spares asked, %d made in %d clusters of %d" \
  $logic_cells $wanted [expr {$clusters * $cluster_size}] $clusters $cluster_size]

# Measure a cluster's width
set cluster_width [$tie_master getWidth]
foreach {kind name} $cluster_cells {
  set master [$db findMaster $name]
  if {$master eq "NULL"} {
    error "spares: no master $name"
  }
  incr cluster_width [$master getWidth]
}

# Collect the stretches of row clear of macros and their halos
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set halo [$inst getHalo]
    if {$halo eq "NULL"} {
      set margins {0 0 0 0}
    } else {
      set margins [list [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]]
    }
    lassign $margins left bottom right top
    lappend macro_boxes [list [expr {[$box xMin] - $left}] [expr {[$box yMin] - $bottom}] \
      [expr {[$box xMax] + $right}] [expr {[$box yMax] + $top}]]
  }
}
set rows {}
set row_area 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set y0 [$box yMin]
  set y1 [$box yMax]
  set stretches [list [list [$box xMin] [$box xMax]]]
  foreach macro $macro_boxes {
    lassign $macro mx0 my0 mx1 my1
    if {$y0 >= $my1 || $y1 <= $my0} {
      continue
    }
    set kept {}
    foreach stretch $stretches {
      lassign $stretch x0 x1
      if {$x0 < $mx0} {
        lappend kept [list $x0 [expr {min($x1, $mx0)}]]
      }
      if {$x1 > $mx1} {
        lappend kept [list [expr {max($x0, $mx1)}] $x1]
      }
    }
    set stretches $kept
  }
  foreach stretch $stretches {
    lassign $stretch x0 x1
    if {$x1 - $x0 >= $cluster_width} {
      lappend rows [list $y0 $x0 $x1 $row]
      set row_area [expr {$row_area + double($x1 - $x0) * ($y1 - $y0)}]
    }
  }
}
if {![llength $rows]} {
  error "spares: no free row is wide enough for a cluster"
}
set rows [lsort -integer -index 0 [lsort -integer -index 1 $rows]]
set row_height [[[lindex $rows 0 3] getSite] getHeight]

# Lay a grid of candidate points over those rows
# About 200 candidates for each cluster, so that the cluster points below
# follow the shape of the free rows
set step [expr {max($row_height, sqrt($row_area / (200.0 * $clusters)))}]
set row_stride [expr {max(1, round($step / $row_height))}]
set candidates {}
set last_y ""
set band -1
foreach entry $rows {
  lassign $entry y x0 x1 row
  if {$y ne $last_y} {
    incr band
    set last_y $y
  }
  if {$band % $row_stride} {
    continue
  }
  set found 0
  for {set x [expr {$x0 + $step / 2}]} {$x + $cluster_width / 2 <= $x1} {set x [expr {$x + $step}]} {
    if {$x - $cluster_width / 2 >= $x0} {
      lappend candidates [list $x [expr {$y + $row_height / 2}] $row]
      incr found
    }
  }

  # A stretch narrower than the grid step still gets its middle
  if {!$found} {
    lappend candidates [list [expr {($x0 + $x1) / 2}] [expr {$y + $row_height / 2}] $row]
  }
}
if {[llength $candidates] < $clusters} {
  error "spares: [llength $candidates] candidate points for $clusters clusters"
}

# Spread the cluster points over the candidates
# Take the candidate nearest the middle of the core, then each time the one
# farthest from every point taken so far. This bounds the distance from any
# free row to its nearest cluster, which is what a later metal change pays
# in wire.
set core [$block getCoreArea]
set middle_x [expr {([$core xMin] + [$core xMax]) / 2.0}]
set middle_y [expr {([$core yMin] + [$core yMax]) / 2.0}]
set distances {}
foreach candidate $candidates {
  lassign $candidate x y
  lappend distances [expr {-hypot($x - $middle_x, $y - $middle_y)}]
}
# Where SPARE_CHANNELS is set, first give each channel between two macros the
# candidate nearest its middle: the channels hold logic of their own but are
# too narrow for the farthest point to fall in them.
set seeds {}
if {[info exists ::env(SPARE_CHANNELS)] && $::env(SPARE_CHANNELS)} {
  set channels {}
  set index 0
  foreach candidate $candidates {
    lassign $candidate x y
    set left ""
    set right ""
    foreach macro $macro_boxes {
      lassign $macro mx0 my0 mx1 my1
      if {$y < $my0 || $y > $my1} {
        continue
      }
      if {$mx1 <= $x && ($left eq "" || $mx1 > [lindex $left 2])} {
        set left $macro
      }
      if {$mx0 >= $x && ($right eq "" || $mx0 < [lindex $right 0])} {
        set right $macro
      }
    }
    if {$left ne "" && $right ne ""} {
      dict lappend channels [list $left $right] $index
    }
    incr index
  }
  dict for {pair members} $channels {
    set sum_x 0.0
    set sum_y 0.0
    foreach member $members {
      lassign [lindex $candidates $member] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set mean_x [expr {$sum_x / [llength $members]}]
    set mean_y [expr {$sum_y / [llength $members]}]
    set nearest [lindex [lsort -real -index 1 [lmap member $members {
      lassign [lindex $candidates $member] x y
      list $member [expr {hypot($x - $mean_x, $y - $mean_y)}]
    }]] 0 0]
    lappend seeds $nearest
  }
  puts "spares: [llength $seeds] channels between macros, one cluster each"
}

set centers {}
for {set i 0} {$i < $clusters} {incr i} {
  set best 0
  set best_distance -inf
  set index 0
  foreach distance $distances {
    if {$distance > $best_distance} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  if {$i < [llength $seeds]} {
    set best [lindex $seeds $i]
  }
  lassign [lindex $candidates $best] cx cy
  lappend centers [list $cx $cy]
  set updated {}
  foreach candidate $candidates distance $distances {
    lassign $candidate x y
    set here [expr {hypot($x - $cx, $y - $cy)}]
    lappend updated [expr {$i == 0 ? $here : min($distance, $here)}]
  }
  set distances $updated
}
set reach [tcl::mathfunc::max {*}$distances]
puts [format "spares: clusters %.2f um wide, %d candidate points, each within %.1f um of a cluster" \
  [expr {$cluster_width / $dbu}] [llength $candidates] [expr {$reach / $dbu}]]

# Lock every placed cell so that only the spares move
set locked {}
set before {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
    dict set before [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
  }
}

# Make the clusters and set each at its point
set spares {}
set points {}
set index 0
foreach center [lsort -real -index 0 [lsort -real -index 1 $centers]] {
  lassign $center cx cy
  foreach candidate $candidates {
    if {[lindex $candidate 0] == $cx && [lindex $candidate 1] == $cy} {
      set row [lindex $candidate 2]
      break
    }
  }
  set name [format spare_%02d $index]
  set origin [[$row getBBox] xMin]
  set site [[$row getSite] getWidth]
  set x [expr {$origin + int(($cx - $cluster_width / 2 - $origin) / $site) * $site}]
  set y [[$row getBBox] yMin]
  dict set points $name [list $cx $cy]

  # Tie cell and its net
  set net [odb::dbNet_create $block $name]
  set tie [odb::dbInst_create $block $tie_master ${name}_tie]
  foreach mterm [$tie_master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "OUTPUT"} {
      [$tie findITerm [$mterm getName]] connect $net
    }
  }
  set cells [list $tie]

  # Spares with every input on the tie net
  foreach {kind master_name} $cluster_cells {
    set master [$db findMaster $master_name]
    set inst [odb::dbInst_create $block $master ${name}_$kind]
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {SIGNAL CLOCK} && [$mterm getIoType] eq "INPUT"} {
        [$inst findITerm [$mterm getName]] connect $net
      }
    }
    lappend cells $inst
  }

  foreach inst $cells {
    $inst setOrient [$row getOrient]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr x [[$inst getMaster] getWidth]
    lappend spares $inst
  }
  incr index
}

# Legalize the spares alone
detailed_placement

# Release the other cells and check that none moved
set moved 0
foreach inst $locked {
  $inst setPlacementStatus PLACED
  if {[list {*}[$inst getLocation] [$inst getOrient]] ne [dict get $before [$inst getName]]} {
    incr moved
    if {$moved <= 10} {
      puts "spares: [$inst getName] moved from [dict get $before [$inst getName]]"
    }
  }
}
if {$moved} {
  error "spares: legalization moved $moved cells besides the spares"
}

# Report where each cluster landed
set unplaced 0
set farthest 0
foreach inst $spares {
  if {![$inst isPlaced]} {
    incr unplaced
  }
  regexp {^spare_[0-9]+} [$inst getName] cluster
  lassign [dict get $points $cluster] cx cy
  lassign [$inst getLocation] x y
  set distance [expr {(abs($x - $cx) + abs($y - $cy)) / $dbu}]
  set farthest [expr {max($farthest, $distance)}]
}
if {$unplaced} {
  error "spares: $unplaced spare cells left unplaced"
}
dict for {name point} $points {
  lassign $point cx cy
  puts [format "spares: %s at %.2f %.2f um" $name [expr {$cx / $dbu}] [expr {$cy / $dbu}]]
}
puts [format "spares: %d cells with ties, at most %.1f um from their cluster point" [llength $spares] $farthest]

# Keep repair away from the spares and ties
# A later change that wires up a spare must clear the flag on it first.
foreach inst $spares {
  $inst setDoNotTouch 1
}
