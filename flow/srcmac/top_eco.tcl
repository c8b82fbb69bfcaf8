# Spare cells at the top

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PNR_HOOKS)
load_design 6_final.odb 6_final.sdc

# Hold the slice views to the abstract in the database
# The database keeps the slice abstract that it was built with and reads no
# LEF, while Liberty and GDS come from the slice views. New views are
# therefore taken only when their LEF equals that abstract.
set lef_file $::env(SLICE_LEF)
set master [[ord::get_db] findMaster ipp_slice]
if {$master eq "NULL"} {
  error "eco: no ipp_slice master in the database"
}
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set lef_shapes {}
set section ""
set layer ""
set size ""
set stream [open $lef_file]
foreach line [split [read $stream] "\n"] {
  set words [regexp -all -inline {\S+} $line]
  switch -- [lindex $words 0] {
    SIZE {
      set size [list [expr {round([lindex $words 1] * $dbu)}] [expr {round([lindex $words 3] * $dbu)}]]
    }
    PIN {
      set section [lindex $words 1]
      dict set lef_shapes $section {}
    }
    OBS {
      set section OBS
      dict set lef_shapes $section {}
    }
    LAYER {
      set layer [lindex $words 1]
    }
    RECT {
      set corners [lrange $words 1 4]
      if {[lindex $corners 0] eq "MASK"} {
        error "eco: $lef_file: masked shape in $section"
      }
      set shape [list $layer]
      foreach value $corners {
        lappend shape [expr {round($value * $dbu)}]
      }
      dict lappend lef_shapes $section $shape
    }
    POLYGON - VIA {
      error "eco: $lef_file: [lindex $words 0] in $section is not compared"
    }
  }
}
close $stream

set db_shapes {}
foreach mterm [$master getMTerms] {
  set shapes {}
  foreach pin [$mterm getMPins] {
    foreach box [$pin getGeometry] {
      lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  dict set db_shapes [$mterm getName] $shapes
}
set shapes {}
foreach box [$master getObstructions] {
  lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
dict set db_shapes OBS $shapes

set differences 0
if {$size ne [list [$master getWidth] [$master getHeight]]} {
  puts "eco: slice outline [$master getWidth] x [$master getHeight] in the database, $size in $lef_file"
  incr differences
}
foreach name [lsort -unique [concat [dict keys $db_shapes] [dict keys $lef_shapes]]] {
  if {![dict exists $db_shapes $name] || ![dict exists $lef_shapes $name]} {
    puts "eco: slice pin $name is in only one of the database and $lef_file"
    incr differences
  } elseif {[lsort [dict get $db_shapes $name]] ne [lsort [dict get $lef_shapes $name]]} {
    puts "eco: slice pin $name differs between the database and $lef_file"
    incr differences
  }
}
if {$differences} {
  error "eco: $differences differences between the slice abstract in the database and $lef_file"
}
puts "eco: slice abstract in the database equals $lef_file ([dict size $lef_shapes] pins and obstructions)"

# Time the frozen layout on its own extracted wires
extract_wires $::env(RCX_RULES)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
puts "eco: setup [sta::format_time [sta::worst_slack_cmd max] 1] ps, hold [sta::format_time [sta::worst_slack_cmd min] 1] ps before the spares"

# Add the spares in the free rows
remove_fillers
if {[info exists ::env(FASTROUTE_TCL)] && $::env(FASTROUTE_TCL) ne ""} {
  source $::env(FASTROUTE_TCL)
}
global_route -start_incremental
source $::env(ECO_SPARES_TCL)

# Route the tie nets
global_route -end_incremental
set drc_report $::env(REPORTS_DIR)/5_spares_drc.rpt
detailed_route -output_drc $drc_report -verbose 1
if {![design_is_routed]} {
  error "eco: nets left unrouted"
}
check_antennas -report_file $::env(REPORTS_DIR)/5_spares_antennas.log
set stream [open $drc_report]
set violations [regexp -all -line {^\s*violation type:} [read $stream]]
close $stream
puts "eco: $violations routing violations"
if {$violations} {
  error "eco: routing left $violations violations, listed in $drc_report"
}

# Fill the rows again and time the result
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
extract_wires $::env(RCX_RULES)
puts "eco: setup [sta::format_time [sta::worst_slack_cmd max] 1] ps, hold [sta::format_time [sta::worst_slack_cmd min] 1] ps with the spares"

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
