# Flat timing across the levels

# One session times one mode at one corner, as sign-off does
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set out $::env(FLAT_OUT)
set kit $::env(PLATFORM_DIR)/lib/NLDM

# The routed netlists and wires of both levels, from their folders of views
set top_final $::env(FLAT_TOP_DIR)
set slice_final $::env(FLAT_SLICE_DIR)
set top_spef $top_final/ipp_top.spef
set slice_spef $slice_final/ipp_slice.spef
puts "flat: $mode at the $corner corner"

# Read the cells of the corner in three flavours, from the releases that the
# flow reads, and the SRAMs' typical views
define_corners $corner
set tag [dict get {slow SS fast FF} $corner]
foreach group {AO INVBUF OA SEQ SIMPLE} {
  foreach flavour {LVT RVT SLVT} {
    foreach lib [glob $kit/asap7sc7p5t_${group}_${flavour}_${tag}_nldm_*] {
      if {[regexp {_(211120|220122|220123)\.lib} $lib]} {
        read_liberty -corner $corner $lib
      }
    }
  }
}
foreach macro {fakeram7_256x32 fakeram_256x64 fakeram7_128x64} {
  read_liberty -corner $corner $kit/$macro.lib
}

# Read both routed netlists and link the top, so that every slice is timed
# by its own cells and wires
read_verilog $slice_final/ipp_slice.v
read_verilog $top_final/ipp_top.v
link_design ipp_top
set slices [get_cells -filter "ref_name == ipp_slice" *]
if {[llength $slices] != 8} {
  error "flat: expected eight slices, found [llength $slices]"
}

# Read the top's wires, then each slice's under its instance
proc read_wires {} {
  read_spef -corner $::corner $::top_spef
  foreach slice $::slices {
    read_spef -corner $::corner -path [get_full_name $slice] $::slice_spef
  }
}
read_wires

# Read the mode's constraints with the tree built. The port budgets then
# count from the mean arrival at every core register, the slices' included.
set ::clock_tree_built 1
source constraints/ipp_top/$mode.sdc
set_propagated_clock [all_clocks]

# Derate the SRAMs by 10%, as the slice's own constraints do, because
# their Liberty has a typical view only
foreach macro {fakeram7_256x32 fakeram_256x64 fakeram7_128x64} {
  set_timing_derate -cell_delay -early 0.90 [get_lib_cells */$macro]
  set_timing_derate -cell_delay -late 1.10 [get_lib_cells */$macro]
}

# Read the wires again, because loads set by the constraints count only then
read_wires

# Summarize, then keep the worst paths of each side
proc last_number {command} {
  with_output_to_variable text $command
  if {![regexp {(-?[0-9.]+(e[-+]?[0-9]+)?)\s*$} $text - value]} {
    error "flat: no figure in the output of $command: $text"
  }
  return $value
}
set setup [last_number {report_worst_slack -max -digits 1}]
set setup_tns [last_number {report_tns -max -digits 1}]
set hold [last_number {report_worst_slack -min -digits 1}]
set hold_tns [last_number {report_tns -min -digits 1}]
set report $out/$mode.$corner.rpt
report_checks -path_delay max -group_path_count 10 -format end -digits 1 > $report
report_checks -path_delay min -group_path_count 10 -format end -digits 1 >> $report
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay min -group_path_count 3 -fields {slew cap fanout} -digits 1 >> $report
# List the output ports with the least hold slack, for the top's hold ECO
set ports $out/$mode.$corner.ports.txt
report_checks -path_delay min -to [all_outputs] -group_path_count 100000 -endpoint_path_count 1 \
  -slack_max 30 -format end -digits 1 > $ports
puts [format "flat: %-8s %-5s setup WNS %8.1f TNS %10.1f  hold WNS %8.1f TNS %10.1f ps" \
  $mode $corner $setup $setup_tns $hold $hold_tns]
