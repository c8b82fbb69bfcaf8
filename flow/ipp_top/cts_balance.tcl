# Trunk balance and timing repair with the tree

set block [ord::get_db_block]
set db [ord::get_db]

# Time with the tree from here on, against the layout constraints
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Read the slice's own clock insertion, which its slow view gives as the
# longest clock tree path from its pin
set stream [open $::env(SLICE_SLOW_LIB)]
set text [read $stream]
close $stream
if {![regexp {timing_type : max_clock_tree_path;\s*cell_rise\([^)]*\) \{\s*values\("([0-9.]+)} $text - ::slice_latency]} {
  error "cts: no max_clock_tree_path in $::env(SLICE_SLOW_LIB)"
}

proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# The top's own core registers, and the slices' clock pins
set ::own_pins {}
foreach pin [get_pins -of_objects [all_registers -clock clk] -filter "is_register_clock"] {
  if {![string match u_slice* [get_full_name $pin]]} {
    lappend ::own_pins $pin
  }
}
set ::slice_pins [get_pins u_slice*/clk]

proc trunk_report {tag} {
  set own [mean_arrival $::own_pins]
  set slices [mean_arrival $::slice_pins]
  puts [format "cts: %s: own registers at %.1f ps, slice pins at %.1f ps, slice registers at %.1f ps" \
    $tag $own $slices [expr {$slices + $::slice_latency}]]
  return [expr {$slices + $::slice_latency - $own}]
}

# Put one more trunk buffer in front of a buffer, on the same spot
proc trunk_delay {name index} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  set input [$inst findITerm A]
  set net [$input getNet]
  unset_dont_touch [get_cells $name]
  set delay [odb::dbInst_create $block [[ord::get_db] findMaster $::env(TOP_TRUNK_BUFFER)] ${name}_delay_$index]
  set delayed [odb::dbNet_create $block ${name}_delay_${index}_net]
  $delayed setSigType CLOCK
  $input disconnect
  [$delay findITerm A] connect $net
  [$delay findITerm Y] connect $delayed
  $input connect $delayed
  $delay setLocation {*}[$inst getLocation]
  $delay setPlacementStatus PLACED
  set_dont_touch [get_cells [list $name [$delay getName]]]
  estimate_parasitics -placement
}

# Delay the top's own tree, or the slices' trunk, until the top's registers
# stand level with the slices' registers
set gap [trunk_report "built"]
set added 0
while {abs($gap) > $::env(TOP_TRUNK_TOLERANCE) && $added < 24} {
  if {$gap > 0} {
    trunk_delay clock_own_root $added
  } else {
    trunk_delay clock_trunk_spine $added
  }
  set before $gap
  set gap [trunk_report "delay $added"]
  incr added
  if {abs($gap) >= abs($before)} {
    break
  }
}
puts [format "cts: %d delay buffers, top registers %.1f ps from the slices' registers" $added [expr {-$gap}]]

# Delay the APB tree until its registers stand level with the core's,
# because both clocks shift in phase and every path between them is timed
# then. The APB tree gets a root of its own at its clock pin first.
set apb_net [[$block findBTerm pclk] getNet]
set apb_loads [$apb_net getITerms]
set apb_root [odb::dbInst_create $block [$db findMaster $::env(TOP_TRUNK_BUFFER)] clock_apb_root]
set apb_root_net [odb::dbNet_create $block clock_apb_root_net]
$apb_root_net setSigType CLOCK
[$apb_root findITerm A] connect $apb_net
[$apb_root findITerm Y] connect $apb_root_net
foreach iterm $apb_loads {
  $iterm disconnect
  $iterm connect $apb_root_net
}
$apb_root setLocation {*}[[[lindex $apb_loads 0] getInst] getLocation]
$apb_root setPlacementStatus PLACED
set_dont_touch [get_cells clock_apb_root]
estimate_parasitics -placement
set apb_pins [get_pins -of_objects [all_registers -clock pclk] -filter "is_register_clock"]
set core [mean_arrival $::own_pins]
set apb [mean_arrival $apb_pins]
set added 0
set step 15.0
while {$core - $apb > $step / 2 && $added < 40} {
  trunk_delay clock_apb_root $added
  set before $apb
  set apb [mean_arrival $apb_pins]
  set step [expr {$apb - $before}]
  incr added
}
puts [format "cts: %d delay buffers in front of the APB tree, its registers at %.1f ps against the core's %.1f ps" \
  $added $apb $core]

# Pad each scan input for hold. In shift mode its port delay counts from
# the core registers' mean arrival, and the 5% derates on two clock paths of
# about 470 ps each left the first APB flop of each chain 67 ps short at SS
# and 45 ps at FF; eight small buffers give about 120 and 65 ps. They are kept
# from removal, because the flow's constraints time that path as a crossing
# without hold, and repair would take them out again.
set pads 8
set padded 0
for {set chain 0} {$chain < 8} {incr chain} {
  set first ""
  foreach pin [get_fanout -from [get_ports "scan_in\[$chain\]"] -flat -endpoints_only] {
    if {[get_property $pin name] eq "SI"} {
      set first $pin
    }
  }
  if {$first eq ""} {
    error "cts: scan_in\[$chain\] reaches no scan input"
  }
  for {set pad 0} {$pad < $pads} {incr pad} {
    set buffer [insert_buffer -buffer_cell $::env(HOLD_BUF_CELL) -net [get_full_name [get_nets -of_objects $first]] \
      -load_pins $first -buffer_name scan_in_pad_$chain -net_name scan_in_pad_net_$chain]
    set_dont_touch $buffer
    incr padded
  }
}
puts "cts: $padded hold buffers on the scan inputs"

# Spread of the port registers, whose budgets count from their mean arrival
set port_pins {}
foreach pin [get_fanin -to [get_ports {dec_valid[*] dec_data[*]}] -flat -startpoints_only] {
  lappend port_pins {*}[get_pins -of_objects [get_cells -of_objects $pin] -filter "is_register_clock"]
}
foreach pin [get_fanout -from [get_ports {dec_ready[*]}] -flat -endpoints_only] {
  lappend port_pins {*}[get_pins -of_objects [get_cells -of_objects $pin] -filter "is_register_clock"]
}
set port_pins [lsort -unique $port_pins]
foreach kind {max min} {
  set arrivals [lmap pin $port_pins {get_property $pin arrival_${kind}_rise}]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  puts [format "cts: %d port registers, %s arrival %.1f to %.1f ps about a mean of %.1f ps" [llength $port_pins] \
    $kind [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $mean]
}

# Repair setup and hold, the shift paths included
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
