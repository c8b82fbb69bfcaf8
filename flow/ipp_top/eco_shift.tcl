# Shift-mode hold ECO on the routed top

# Read the routed top with no constraints, extract it, then read the shift
# mode's own constraints. In shift mode clk and pclk run in phase, so the
# crossings between them are timed for hold, which the layout constraints
# leave unchecked.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PNR_HOOKS)
load_design 5_route.odb eco_none.sdc
extract_wires $::env(RCX_RULES)
set ::clock_tree_built 1
read_sdc $::env(ECO_SHIFT_SDC)
set_propagated_clock [all_clocks]
puts "eco: shift mode hold [sta::format_time [sta::worst_slack_cmd min] 1] ps before repair"
report_checks -path_delay min -group_path_count 5 -format end -digits 1

# Pad hold on the routed wires, with the fillers out of the way
remove_fillers
repair_routed $::env(RCX_RULES) 0 $::env(ECO_SHIFT_HOLD_MARGIN) 2

# Fill the rows again and report
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
extract_wires $::env(RCX_RULES)
report_checks -path_delay min -group_path_count 5 -format end -digits 1
puts "eco: shift mode hold [sta::format_time [sta::worst_slack_cmd min] 1] ps after repair"

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
