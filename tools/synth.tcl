# Slice and top synthesis

set top $::env(DESIGN_NAME)
set out_dir $::env(SYNTH_OUT_DIR)
file mkdir $out_dir

# Read the libraries, standard cells first so that they set the units
read_liberty {*}$::env(SYNTH_LIBS)
read_lef {*}$::env(SYNTH_LEFS)

# Bar cells without a scan twin and the platform's weak cells
set_dont_use $::env(SYNTH_DONT_USE)

# Read the sources
set rtl_options [list -top $top]
foreach parameter $::env(SYNTH_PARAMETERS) {
  lappend rtl_options -parameter $parameter
}
foreach blackbox $::env(SYNTH_BLACKBOXES) {
  lappend rtl_options -blackbox $blackbox
}
read_rtl {*}$rtl_options $::env(SYNTH_SOURCES)

# Keep every register of the source, stored true, so that sign-off's
# register pairing and the equivalence check can follow them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set_thread_count $::env(SYNTH_THREADS)

# Read the constraints, which may source the sign-off SDC procedures
read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

synthesize -stages $out_dir/stages

# Write the netlist and reports
write_netlist $::env(SYNTH_NETLIST)
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cell_usage.txt
report_design_area > $out_dir/area.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_checks -path_count 20 > $out_dir/paths.txt
report_self_check > $out_dir/self_check.txt
