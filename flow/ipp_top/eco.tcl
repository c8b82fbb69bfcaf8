# Hold ECO on the routed top

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set_propagated_clock [all_clocks]

# Extract the routed wires, then read the layout constraints again, so that
# the port budgets count from the routed tree
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)

# Collect the output ports that flat timing of both levels finds short of the
# hold margin, with the worst slack over its modes and corners (ps)
set margin $::env(ECO_HOLD_MARGIN)
set shortfall {}
foreach report [glob $::env(ECO_FLAT_DIR)/*.ports.txt] {
  set file [open $report]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^(\S+) \(output\)\s+\S+\s+\S+\s+(-?[0-9.]+)} $line - port slack] && $slack < $margin} {
      set need [expr {$margin - $slack}]
      if {![dict exists $shortfall $port] || [dict get $shortfall $port] < $need} {
        dict set shortfall $port $need
      }
    }
  }
  close $file
}
puts "eco: [dict size $shortfall] output ports below $margin ps of flat hold slack"

# Ask those ports here for their own slack and the shortfall, so that repair
# adds that much delay. Flat timing counts the port budgets from the mean clock
# arrival at every core register, the slices' included, which stands later
# than the top's own registers.
proc hold_slack {port} {
  with_output_to_variable text {report_checks -path_delay min -to [get_ports $port] -format end -digits 3}
  if {![regexp {\(output\)\s+\S+\s+\S+\s+(-?[0-9.]+)} $text - slack]} {
    error "eco: no hold slack for $port"
  }
  return $slack
}
set core [at_mean_arrival clk]
dict for {port need} $shortfall {
  set_output_delay {*}$core -min [expr {-([hold_slack $port] + $need)}] [get_ports $port]
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay min -to [get_ports [dict keys $shortfall]] -group_path_count 5 -format end -digits 1

# Repair hold on the routed wires, with the fillers out of the way
remove_fillers
repair_routed_timing -extract_args "-ext_model_file $::env(RCX_RULES)" -skip_design \
  -hold_margin 1 -rounds 3

# Fill the rows again and report the ports
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay min -to [get_ports [dict keys $shortfall]] -group_path_count 5 -format end -digits 1
puts "eco: [llength [get_cells -quiet hold*]] hold cells by name after repair"

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
