# Scan chain stitch by location

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc output_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc net_of {block iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $iterm connect $net
  }
  return $net
}

# Collect the scan flops
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
  }
}
if {[llength $flops] == 0} {
  error "scan: no scan flops to stitch"
}

# Order them in bands of eight rows, up the west half and down the east
# half, each band snaking the other way, so that the chain runs from the
# scan input in the south-west to the scan output in the south-east
set die [$block getDieArea]
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
set band [expr {round(8 * 0.27 * $dbu)}]
set keyed {}
foreach flop $flops {
  lassign $flop inst x y
  set row_band [expr {$y / $band}]
  if {$x < $middle} {
    set leg 0
    set band_rank $row_band
  } else {
    set leg 1
    set band_rank [expr {100000 - $row_band}]
  }
  set sweep [expr {($leg * 100000 + $band_rank) % 2 == 0 ? $x : -$x}]
  lappend keyed [list $leg $band_rank $sweep $inst]
}
set chain [lsort -integer -index 2 $keyed]
set chain [lsort -integer -index 1 $chain]
set chain [lsort -integer -index 0 $chain]

# Link scan_in through every flop
set previous [[$block findBTerm scan_in] getNet]
if {$previous eq "NULL"} {
  set previous [odb::dbNet_create $block scan_in]
  [$block findBTerm scan_in] connect $previous
}
set count 0
set length 0
set last_place {}
foreach entry $chain {
  set inst [lindex $entry 3]
  [$inst findITerm SI] connect $previous
  set previous [net_of $block [$inst findITerm QN] "scan_net_$count"]
  lassign [$inst getLocation] x y
  if {$last_place ne ""} {
    set length [expr {$length + abs($x - [lindex $last_place 0]) + abs($y - [lindex $last_place 1])}]
  }
  set last_place [list $x $y]
  set last $inst
  incr count
}

# End the chain in a lockup latch at the slice boundary, open while the
# clock is low, so that the next chain's first flop takes the old value
set latch_master [$db findMaster DLLx1_ASAP7_75t_R]
set latch [odb::dbInst_create $block $latch_master scan_lockup]
[$latch findITerm D] connect $previous
[$latch findITerm CLK] connect [[$last findITerm CLK] getNet]
$latch setLocation {*}[$last getLocation]
$latch setPlacementStatus PLACED

# Drive scan_out from the latch in place of its tie cell, keeping any port buffer
set net [[$block findBTerm scan_out] getNet]
set driver [output_driver $net]
while {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
  set net [[[$driver getInst] findITerm A] getNet]
  set driver [output_driver $net]
}
if {$driver ne "NULL"} {
  set tie [$driver getInst]
  $driver disconnect
  if {[string match TIE* [[$tie getMaster] getName]]} {
    odb::dbInst_destroy $tie
  }
}
[$latch findITerm Q] connect $net
if {[llength [$net getITerms]] == 1 && [$net getName] eq "scan_out"} {
  insert_buffer -buffer_cell $::env(HOLD_BUF_CELL) -net scan_out \
    -buffer_name scan_out_buffer -net_name scan_out_latched
}

# Buffer the scan input, which had no load when the ports were buffered
set scan_in_net [[$block findBTerm scan_in] getNet]
if {[llength [$scan_in_net getITerms]] == 1} {
  insert_buffer -buffer_cell $::env(HOLD_BUF_CELL) -net [$scan_in_net getName] \
    -buffer_name scan_in_buffer -net_name scan_in_buffered
}

global_connect

puts "scan: one chain of $count flops, [format %.0f [expr {double($length) / $dbu}]] um between flops, lockup latch at scan_out"
