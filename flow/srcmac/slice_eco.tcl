# Functional ECO on the routed slice

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PNR_HOOKS)
load_design 6_final.odb 6_final.sdc
set block [ord::get_db_block]
set db [ord::get_db]

# Time the frozen layout on its own extracted wires
extract_wires $::env(RCX_RULES)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
puts "eco: setup [sta::format_time [sta::worst_slack_cmd max] 1] ps, hold [sta::format_time [sta::worst_slack_cmd min] 1] ps before the change"

# Keep every frozen cell where it is: record each status, so that only new
# cells move when the rows are legalized
set frozen_status {}
foreach inst [$block getInsts] {
  dict set frozen_status [$inst getName] [$inst getPlacementStatus]
}

remove_fillers
global_route -start_incremental

# Read the cones of the changed registers, taken from the resynthesized netlist
set file [open $::env(ECO_CONES)]
set cones [lindex [regsub -all -line {^#.*$} [read $file] {}] 0]
close $file
set prefix $::env(ECO_PREFIX)

# Find the frozen net at each leaf of the cones
set leaf_net {}
foreach leaf [dict get $cones leaves] {
  lassign [dict get $leaf from] name pin
  if {[dict get $leaf kind] ne "cell"} {
    error "eco: leaf [dict get $leaf net] is a [dict get $leaf kind]; only register and macro outputs are handled"
  }
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no cell $name in the frozen layout"
  }
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "eco: $name/$pin drives no net in the frozen layout"
  }
  dict set leaf_net [dict get $leaf net] $net
}

# Add the cone cells and their nets under names of their own
set added {}
set edited_nets {}
foreach cell [dict get $cones cells] {
  set master [$db findMaster [dict get $cell master]]
  set inst [odb::dbInst_create $block $master $prefix[dict get $cell name]]
  lappend added $inst
  dict for {pin net_name} [dict get $cell pins] {
    if {[dict exists $leaf_net $net_name]} {
      set net [dict get $leaf_net $net_name]
    } else {
      set net [$block findNet $prefix$net_name]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $prefix$net_name]
      }
    }
    [$inst findITerm $pin] connect $net
    dict set edited_nets [$net getName] $net
  }
}
puts "eco: added [llength $added] cells"

# Move each changed register input onto its new cone
set old_nets {}
foreach target [dict get $cones targets] {
  set inst [$block findInst [dict get $target register]]
  set iterm [$inst findITerm [dict get $target pin]]
  lappend old_nets [$iterm getNet]
  $iterm disconnect
  $iterm connect [$block findNet $prefix[dict get $target net]]
}

# Remove the gates that fed only the old inputs, back to the first gate
# that still has another load. Registers and macros stay.
set removed {}
while {[llength $old_nets]} {
  set net [lindex $old_nets 0]
  set old_nets [lrange $old_nets 1 end]
  if {[llength [$net getBTerms]]} {
    continue
  }
  set driver NULL
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } else {
      incr loads
    }
  }
  if {$loads > 0} {
    continue
  }
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master isSequential] || [$master getType] ne "CORE" || [$inst isDoNotTouch]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set input [$iterm getNet]
      if {$input ne "NULL" && [$iterm isInputSignal]} {
        lappend old_nets $input
      }
    }
    lappend removed [$inst getName]
    odb::dbInst_destroy $inst
  }
  puts "eco: removed net [$net getName]"
  odb::dbNet_destroy $net
}
puts "eco: removed [llength $removed] cells: $removed"

# Place each new cell at the mean of the cells it connects, then legalize
# the new cells alone
foreach inst $added {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst ne $inst && [$other_inst isPlaced]} {
        lassign [$other_inst getLocation] x y
        incr sum_x $x
        incr sum_y $y
        incr count
      }
    }
  }
  $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
  $inst setPlacementStatus PLACED
}

foreach inst [$block getInsts] {
  if {[dict exists $frozen_status [$inst getName]] && [$inst isPlaced]} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $frozen_status $name]} {
    $inst setPlacementStatus [dict get $frozen_status $name]
  }
}

# Spare cells for later metal-only changes, legalized around the rest
source $::env(ECO_SPARES_TCL)
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        dict set edited_nets [$net getName] $net
      }
    }
  }
}
check_placement

# Route the changed nets: their old wires go, the rest stay
dict for {name net} $edited_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
set drc_report $::env(REPORTS_DIR)/5_eco_drc.rpt
detailed_route -output_drc $drc_report -verbose 1
if {![design_is_routed]} {
  error "eco: nets left unrouted"
}
check_antennas -report_file $::env(REPORTS_DIR)/5_eco_antennas.log
set stream [open $drc_report]
set violations [regexp -all -line {^\s*violation type:} [read $stream]]
close $stream
puts "eco: $violations routing violations"
if {$violations} {
  error "eco: routing left $violations violations, listed in $drc_report"
}

# Time the change. Repair runs only where a path through the new cells
# misses the margins: the repair works on every endpoint below them, and
# paths that the change did not touch must stay as they are.
extract_wires $::env(RCX_RULES)
puts "eco: setup [sta::format_time [sta::worst_slack_cmd max] 1] ps, hold [sta::format_time [sta::worst_slack_cmd min] 1] ps after routing"
set changed_pins [get_pins -of_objects [get_cells $prefix*]]
report_checks -path_delay max -through $changed_pins -format end -digits 1
report_checks -path_delay min -through $changed_pins -format end -digits 1
set setup_changed [sta::format_time [[lindex [find_timing_paths -path_delay max -through $changed_pins] 0] slack] 3]
set hold_changed [sta::format_time [[lindex [find_timing_paths -path_delay min -through $changed_pins] 0] slack] 3]
puts "eco: through the new cells setup $setup_changed ps, hold $hold_changed ps"
if {$setup_changed < $::env(ECO_SETUP_MARGIN) || $hold_changed < $::env(ECO_HOLD_MARGIN)} {
  repair_routed $::env(RCX_RULES) $::env(ECO_SETUP_MARGIN) $::env(ECO_HOLD_MARGIN) 2
} else {
  puts "eco: no repair needed"
}

# Fill the rows again and report
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
extract_wires $::env(RCX_RULES)
report_checks -path_delay max -group_path_count 5 -format end -digits 1
report_checks -path_delay min -group_path_count 5 -format end -digits 1
puts "eco: setup [sta::format_time [sta::worst_slack_cmd max] 1] ps, hold [sta::format_time [sta::worst_slack_cmd min] 1] ps after repair"

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
