# Stage checks of the derivative: constraints, macros and supplies

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(VIEW_STAGE).odb $::env(VIEW_STAGE).sdc

set block [ord::get_db_block]
set failures {}

# Read the committed constraints again, noting every query that finds nothing
set ::empty_queries {}
foreach command {get_ports get_pins get_cells get_nets get_clocks} {
  rename ::$command ::check_$command
  proc ::$command {args} [string map [list @COMMAND@ $command] {
    set found [uplevel 1 [list ::check_@COMMAND@ {*}$args]]
    if {[llength $found] == 0 && [lsearch -exact $args -quiet] < 0} {
      lappend ::empty_queries "@COMMAND@ $args"
    }
    return $found
  }]
}
# A sign-off mode's constraints when the caller names one, else the flow's
if {[info exists ::env(CHECK_SDC)]} {
  puts "check: constraints of $::env(CHECK_SDC)"
  read_sdc $::env(CHECK_SDC)
} else {
  read_sdc $::env(SDC_FILE)
}
foreach command {get_ports get_pins get_cells get_nets get_clocks} {
  rename ::$command {}
  rename ::check_$command ::$command
}
foreach query $::empty_queries {
  lappend failures "constraint matches nothing: $query"
}

# Every timing endpoint must be constrained. Spare flops hold their clock
# pin on the cluster's tie until a change uses them, so their clock pins are
# the only lines that the report may hold.
report_worst_slack -max > /dev/null
set report $::env(VIEW_OUT).check_setup.txt
check_setup -unconstrained_endpoints -no_clock -verbose > $report
set stream [open $report]
set spares 0
set faults 0
foreach line [split [string trim [read $stream]] "\n"] {
  set line [string trim $line]
  if {[regexp {^spare_[0-9]+_flop/CLK$} $line]} {
    incr spares
  } elseif {$line ne "" && ![regexp {^Warning: There (is|are) [0-9]+ unclocked register/latch pins?\.$} $line]} {
    incr faults
  }
}
close $stream
if {$faults} {
  lappend failures "unconstrained endpoints or unclocked registers, listed in $report"
}
puts "check: $spares spare flops unclocked on their ties"

# Macros: placed and fixed, inside the core, on the grid, apart
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$grid > 0 && ($x % $grid != 0 || $y % $grid != 0)} {
    lappend failures "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macro $name overlaps [$other getName]"
    }
  }
  lappend macros $inst
}

# Supplies: every supply pin on a net of its kind, and each grid connected
set open 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      if {$open < 10} {
        lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
      incr open
    }
  }
}
if {$open > 10} {
  lappend failures "[expr {$open - 10}] more supply pins are open"
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    if {[catch {check_power_grid -net [$net getName]} message]} {
      lappend failures "supply net [$net getName] is not connected: $message"
    }
  }
}

foreach failure $failures {
  puts "check: FAIL $failure"
}
if {[llength $failures] > 0} {
  error "check: [llength $failures] failures in $::env(VIEW_STAGE)"
}
puts "check: $::env(VIEW_STAGE) passes: constraints all match, endpoints constrained, [llength $macros] macros legal, supplies connected"
