# Port path timing of the placed or routed top

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PNR_HOOKS)
set stage [expr {[info exists ::env(TOP_REPORT_STAGE)] ? $::env(TOP_REPORT_STAGE) : "3_5_place_dp"}]
set routed [expr {[string index $stage 0] >= 5}]

# Time a routed stage on extracted wires with the tree, a placed one on estimates
if {$routed} {
  load_design $stage.odb 6_final.sdc
  set_propagated_clock [all_clocks]
  extract_wires $::env(RCX_RULES)
} else {
  load_design $stage.odb 3_place.sdc
  estimate_parasitics -placement
}
set report_file $::env(REPORTS_DIR)/ports_$stage.rpt
set report [open $report_file w]

proc note {text} {
  puts $text
  puts $::report $text
}

proc ports_of {names} {
  set found {}
  foreach name $names {
    lappend found {*}[get_ports -quiet $name]
  }
  return $found
}

proc slice_bits {base slice width} {
  set names [list "${base}_valid\[$slice\]"]
  for {set bit [expr {$width * $slice}]} {$bit < $width * ($slice + 1)} {incr bit} {
    lappend names "${base}_data\[$bit\]"
  }
  return $names
}

proc slice_inst {index} {
  foreach inst [get_cells -hierarchical *] {
    if { [get_property $inst ref_name] == "ipp_slice" &&
         [regexp {(\d+)[^0-9]*$} [get_full_name $inst] - found] && $found == $index } {
      return $inst
    }
  }
  error "report_ports: no slice $index"
}

# Report the worst path of a group, and a line for the table
proc worst {title delay corner args} {
  set paths [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1 {*}$args]
  if { [llength $paths] == 0 } {
    note [format "%-44s %-6s %s" $title $corner "no timed path"]
    return
  }
  set path [lindex $paths 0]
  set slack [get_property $path slack]
  set arrival [get_property $path arrival]
  set required [get_property $path required]
  note [format "%-44s %-6s %8.1f %8.1f %8.1f  %s -> %s" $title $corner $arrival $required $slack \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  with_output_to_variable text {
    report_checks -path_delay $delay -corner $corner -format full_clock_expanded \
      -fields {slew cap input_pins fanout} -digits 1 {*}$args
  }
  lappend ::details "== $title ($corner)\n$text"
}

set ::details {}
set slice_timed [llength [get_lib_cells -quiet */ipp_slice]]
note [expr {$routed ? "Port paths of $stage, extracted parasitics, propagated clocks" : "Port paths of $stage, placement parasitics, ideal clocks"}]
if { !$slice_timed } {
  note "The slice has no timing view: paths that start or end inside a slice are not timed."
}
note [format "%-44s %-6s %8s %8s %8s  %s" "path" "corner" "arrival" "required" "slack" "from -> to (ps)"]

# Setup at the slow corner: the far ports of the plan's review
proc setup_table {tag} {
  worst "${tag}to dsc_ready\[3\]" max slow -to [get_ports "dsc_ready\[3\]"]
  worst "${tag}to dsc_ready\[7\]" max slow -to [get_ports "dsc_ready\[7\]"]
  worst "${tag}from dsc_valid/data of slice 3" max slow -from [ports_of [slice_bits dsc 3 128]]
  worst "${tag}from dsc_valid/data of slice 7" max slow -from [ports_of [slice_bits dsc 7 128]]
  foreach index {0 4} {
    set inst [slice_inst $index]
    set out [get_pins -of_objects $inst -filter "direction == output"]
    set decisions [lsearch -all -inline -glob [lmap pin $out { get_full_name $pin }] *dec_*]
    worst "${tag}slice $index decisions into the skid" max slow -through [get_pins $decisions]
    worst "${tag}skid ready into slice $index" max slow -to [get_pins [get_full_name $inst]/dec_ready]
  }
  worst "${tag}from dec_ready" max slow -from [get_ports "dec_ready*"]
  worst "${tag}to dec_valid/data" max slow -to [get_ports "dec_valid* dec_data*"]
}
setup_table ""

# Hold at the fast corner on every port
worst "hold from dsc_valid/data" min fast -from [get_ports "dsc_valid* dsc_data*"]
worst "hold from dec_ready" min fast -from [get_ports "dec_ready*"]
worst "hold to dsc_ready" min fast -to [get_ports "dsc_ready*"]
worst "hold to dec_valid/data" min fast -to [get_ports "dec_valid* dec_data*"]
worst "hold from any other input" min fast -from [get_ports -quiet "rst_n apb_* tms tdi scan_* test_mode"]
worst "hold to any other output" min fast -to [get_ports -quiet "apb_prdata* apb_pready apb_pslverr tdo scan_out*"]

if {!$routed} {
  # Time the same paths on a trial global route, which picks layers by resistance; nothing is kept
  source $::env(FASTROUTE_TCL)
  global_route -allow_congestion
  estimate_parasitics -global_routing
  note "Setup after a trial global route (parasitics from its layers), not kept:"
  setup_table "routed: "
  estimate_parasitics -placement

  # Count the hold buffers that repair would add now; the database is not written
  set_dont_use $::env(DONT_USE_CELLS)
  set cells_before {}
  foreach cell [get_cells -hierarchical *] {
    dict set cells_before [get_full_name $cell] 1
  }
  repair_timing -hold -hold_margin 0
  set added {}
  foreach cell [get_cells -hierarchical *] {
    if { ![dict exists $cells_before [get_full_name $cell]] } {
      lappend added "[get_full_name $cell] ([get_property $cell ref_name])"
    }
  }
  note "Hold repair at placement with ideal clocks would add [llength $added] cells, not kept: [lrange $added 0 9]"
  worst "hold from dsc_valid/data after repair" min fast -from [get_ports "dsc_valid* dsc_data*"]
  worst "hold from dec_ready after repair" min fast -from [get_ports "dec_ready*"]
}

puts $report ""
puts $report [join $::details "\n"]
close $report
puts "report_ports: $report_file"
