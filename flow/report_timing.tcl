# Stage timing report

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PNR_HOOKS)
load_design $::env(VIEW_STAGE).odb $::env(VIEW_STAGE).sdc

# Estimate wires from placement on, extract them once routed, and
# propagate clocks from the tree on
set stage [string index $::env(VIEW_STAGE) 0]
if {$stage >= 4} {
  set_propagated_clock [all_clocks]
}
if {$stage >= 5} {
  extract_wires $::env(RCX_RULES)
} elseif {$stage >= 3} {
  estimate_parasitics -placement
}

# Build the timing graph first, so that library warnings stay in the log
report_worst_slack -max

set out $::env(VIEW_OUT).timing.txt
report_worst_slack -max -digits 1 > $out
report_tns -digits 1 >> $out
report_worst_slack -min -digits 1 >> $out
report_checks -path_delay max -group_path_count 30 -format end -digits 1 >> $out

# Split the worst paths by kind: into registers from ports, out to ports, and between registers
set registers [all_registers]
report_checks -path_delay max -from [all_inputs] -group_path_count 10 -format end -digits 1 >> $out
report_checks -path_delay max -to [all_outputs] -group_path_count 10 -format end -digits 1 >> $out
report_checks -path_delay max -from $registers -to $registers -group_path_count 10 -format end -digits 1 >> $out
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 >> $out
report_checks -path_delay max -from $registers -to $registers -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $out
report_checks -path_delay min -group_path_count 10 -format end -digits 1 >> $out
