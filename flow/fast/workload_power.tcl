# Workload power of one level

set label $::env(POWER_LABEL)
set out $::env(POWER_OUT)
set saif $::env(POWER_SAIF)
set scope [split $::env(POWER_SCOPE) .]
puts "power: $label: [file tail $::env(POWER_DB)], activity [file tail $saif] under [join $scope /]"

# Read the typical cells and macros, any hardened block, and the layout
foreach lib $::env(POWER_LIBS) {
  read_liberty $lib
}
read_db $::env(POWER_DB)
read_spef $::env(POWER_SPEF)

# Take the loads and drivers of the layout's constraints, with each driving
# cell from the typical library. Clocks are left out, because every pin of a
# defined clock's network takes the full clock rate in place of its counted
# activity, which overstates the power behind a clock gate.
set in [open $::env(POWER_SDC)]
set constraints {}
foreach line [split [read $in] \n] {
  if {[regexp {^set_(load|driving_cell) } $line]} {
    regsub {(-library \S+)_SS_} $line {\1_TT_} line
    append constraints $line \n
  }
}
close $in
if {$constraints eq ""} {
  error "power: no load or driver in $::env(POWER_SDC)"
}
set ports_sdc $out.ports.sdc
set port_file [open $ports_sdc w]
puts -nonewline $port_file $constraints
close $port_file
source $ports_sdc
puts "power: [llength [split [string trim $constraints] \n]] load and driver lines from [file tail $::env(POWER_SDC)]"

# Index the nets by name without escapes, as the SAIF file escapes them otherwise
set_cmd_units -time ns
set nets [dict create]
foreach net [get_nets *] {
  set key [string map {\\ {}} [get_full_name $net]]
  if {[dict exists $nets $key]} {
    error "power: two nets read as $key"
  }
  dict set nets $key $net
}

# Give every pin of each net in the scope that net's counted activity. The
# stack holds the open instances and sections, so that only the nets of the
# scope's own NET section are read.
set stack {}
set duration 0
set in_scope 0
set missing {}
set unknown_all 0
set annotated [dict create]
set line_number 0
set in [open $saif]
while {[gets $in line] >= 0} {
  incr line_number
  if {[regexp {^\s*\(DURATION\s+(\d+)\)\s*$} $line -> duration]} {
    continue
  }
  if {[regexp {^\s*\(TIMESCALE\s+(\S+)\s*(\S*)\)\s*$} $line -> scale unit]} {
    if {"$scale$unit" ne "1ps"} {
      error "power: $saif counts in $scale $unit, not 1 ps"
    }
    continue
  }
  if {[regexp {^\s*\(INSTANCE\s+(\S+)\s*$} $line -> name]} {
    lappend stack $name
    continue
  }
  if {[regexp {^\s*\((\w+)\s*$} $line -> section]} {
    lappend stack ($section
    continue
  }
  if {[regexp {^\s*\)\s*$} $line]} {
    set stack [lrange $stack 0 end-1]
    continue
  }
  if {[lindex $stack end] ne "(NET" || [lsearch -all -inline -not $stack (*] ne $scope} {
    continue
  }
  if {![regexp {^\s*\((\S+)\s+\(T0\s+(\d+)\)\s+\(T1\s+(\d+)\)\s+\(TX\s+(\d+)\)\s+\(TC\s+(\d+)\)\)\s*$} $line \
          -> name t0 t1 tx tc]} {
    error "power: $saif line $line_number not read: $line"
  }
  if {$duration <= 0} {
    error "power: $saif has no duration ahead of its nets"
  }
  incr in_scope
  set key [string map {\\ {}} $name]
  if {![dict exists $nets $key]} {
    lappend missing $key
    continue
  }
  if {$tx == $duration} {
    incr unknown_all
  }
  set pins [get_pins -quiet -of_objects [dict get $nets $key]]
  if {[llength $pins] > 0} {
    set_power_activity -pins $pins -density [expr {$tc * 1000.0 / $duration}] -duty [expr {double($t1) / $duration}]
    foreach pin $pins {
      dict set annotated [get_full_name $pin] 1
    }
  }
}
close $in
if {$in_scope == 0} {
  error "power: no net of $saif under [join $scope /]"
}
if {[llength $missing] > 0} {
  error "power: [llength $missing] nets of $saif are not in the layout, first [lrange $missing 0 4]"
}

# Count the leaf pins that took an activity
set pin_count 0
foreach cell [get_cells *] {
  incr pin_count [llength [get_pins -quiet -of_objects $cell]]
}
set share [expr {100.0 * [dict size $annotated] / $pin_count}]
puts [format "power: %d nets over %.1f ns, %d of them unknown throughout; %d of %d leaf pins annotated (%.2f%%)" \
  $in_scope [expr {$duration / 1000.0}] $unknown_all [dict size $annotated] $pin_count $share]
if {$share < 95.0} {
  error "power: only [format %.2f $share]% of the leaf pins annotated"
}

# Report by group, and the hardened blocks apart
report_power -digits 4
report_power -digits 6 -format json > $out.power.json
set blocks {}
foreach master $::env(POWER_BLOCKS) {
  lappend blocks {*}[get_cells -quiet -filter "ref_name == $master" *]
}
if {[llength $blocks] > 0} {
  report_power -instances $blocks -digits 6 -format json > $out.blocks.json
} else {
  set blocks_file [open $out.blocks.json w]
  puts $blocks_file {[]}
  close $blocks_file
}

# Write the session's counts for the collector
set figures [open $out.txt w]
puts $figures "label $label"
puts $figures "window_ns [expr {$duration / 1000.0}]"
puts $figures "nets $in_scope"
puts $figures "nets_unknown_throughout $unknown_all"
puts $figures "pins $pin_count"
puts $figures "pins_annotated [dict size $annotated]"
puts $figures "blocks [llength $blocks]"
close $figures
puts "power: $label: written to $out.*"
