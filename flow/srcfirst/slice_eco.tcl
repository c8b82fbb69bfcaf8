# Metal-only ECO on the routed slice

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PNR_HOOKS)
load_design 6_final.odb 6_final.sdc
set block [ord::get_db_block]

# Time the frozen layout on its own extracted wires
extract_wires $::env(RCX_RULES)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
puts "eco: setup [sta::format_time [sta::worst_slack_cmd max] 1] ps, hold [sta::format_time [sta::worst_slack_cmd min] 1] ps before the change"

# Record every cell's master, place and status, to check at the end
set frozen {}
foreach inst [$block getInsts] {
  dict set frozen [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] \
    [$inst getPlacementStatus]]
}

global_route -start_incremental

# Read the spares chosen for the cone
set file [open $::env(ECO_MAP)]
set map [lindex [regsub -all -line {^#.*$} [read $file] {}] 0]
close $file

# Find the register output net at each leaf of the cone
set nets {}
foreach leaf [dict get $map leaves] {
  set inst [$block findInst [dict get $leaf register]]
  if {$inst eq "NULL"} {
    error "eco: no register [dict get $leaf register] in the frozen layout"
  }
  set net [[$inst findITerm [dict get $leaf pin]] getNet]
  if {$net eq "NULL"} {
    error "eco: [dict get $leaf register]/[dict get $leaf pin] drives no net"
  }
  dict set nets [dict get $leaf net] $net
}

# Take each used spare input off its tie and wire the spare into the cone
set edited {}
set used {}
foreach spare [dict get $map spares] {
  set inst [$block findInst [dict get $spare spare]]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne [dict get $spare master]} {
    error "eco: no spare [dict get $spare spare] of [dict get $spare master]"
  }
  # Spares are kept from repair by do-not-touch, which also bars wiring:
  # lift it while the spare is wired, then set it again
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  dict for {pin name} [dict get $spare pins] {
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
      if {[$iterm isOutputSignal]} {
        error "eco: spare output [$inst getName]/$pin already drives [$old getName]"
      }
      dict set edited [$old getName] $old
      $iterm disconnect
    }
    if {[dict exists $nets $name]} {
      set net [dict get $nets $name]
    } else {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $net setSigType SIGNAL
      }
      dict set nets $name $net
    }
    $iterm connect $net
    dict set edited [$net getName] $net
  }
  $inst setDoNotTouch $kept
  lappend used [$inst getName]
}
puts "eco: wired [llength $used] spares: $used"

# Move each changed register input onto the cone. The old nets keep their
# drivers, which stay in place, and lose their wires.
foreach target [dict get $map targets] {
  set inst [$block findInst [dict get $target register]]
  set iterm [$inst findITerm [dict get $target pin]]
  set old [$iterm getNet]
  dict set edited [$old getName] $old
  $iterm disconnect
  set net [dict get $nets [dict get $target net]]
  $iterm connect $net
  puts "eco: [dict get $target register]/[dict get $target pin] moved from [$old getName] to [$net getName]"
}

# Route the changed nets: their old wires go, the rest stay
dict for {name net} $edited {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $edited] nets to route: [dict keys $edited]"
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

# Hold the base layers: every cell keeps its master, place and status
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
  if {![dict exists $frozen $name] || [dict get $frozen $name] ne $now} {
    puts "eco: cell $name changed: $now"
    incr changed
  }
}
if {$changed || [llength [$block getInsts]] != [dict size $frozen]} {
  error "eco: $changed cells changed, [llength [$block getInsts]] cells against [dict size $frozen]"
}
puts "eco: [dict size $frozen] cells unchanged"

# Time the change. Only spares and metal may repair it, so a path through
# the spares that misses the margins stops the stage.
extract_wires $::env(RCX_RULES)
puts "eco: setup [sta::format_time [sta::worst_slack_cmd max] 1] ps, hold [sta::format_time [sta::worst_slack_cmd min] 1] ps after routing"
set spare_pins [get_pins -of_objects [get_cells $used]]
report_checks -path_delay max -through $spare_pins -format end -digits 1
report_checks -path_delay min -through $spare_pins -format end -digits 1
set setup_spares [sta::format_time [[lindex [find_timing_paths -path_delay max -through $spare_pins] 0] slack] 3]
set hold_spares [sta::format_time [[lindex [find_timing_paths -path_delay min -through $spare_pins] 0] slack] 3]
puts "eco: through the spares setup $setup_spares ps, hold $hold_spares ps"
if {$setup_spares < $::env(ECO_SETUP_MARGIN) || $hold_spares < $::env(ECO_HOLD_MARGIN)} {
  error "eco: paths through the spares miss the margins of $::env(ECO_SETUP_MARGIN) and $::env(ECO_HOLD_MARGIN) ps"
}
report_checks -path_delay max -group_path_count 5 -format end -digits 1
report_checks -path_delay min -group_path_count 5 -format end -digits 1

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
