# ipp_slice port budgets, 1.2 GHz grade

# Drive the inputs from the top's repeaters
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

# Load the outputs with a repeater a few microns away
set_load 3 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set half [expr {$clk_period / 2.0}]

# Descriptor link
# The slice keeps 150 ps from pin to register and 100 ps from register to pin
# in every mode, and the top's wire takes the rest of the functional period.
set setup_margin 27
set input_share 150
set output_share 100
set_input_delay {*}$core -max [expr {$core_period - $setup_margin - $input_share}] [get_ports {dsc_valid dsc_data[*]}]
# The top's port buffer alone takes 34 ps at FF to the nearest slice, and the
# top's own hold check covers each pin, so the slice is not padded for less.
set_input_delay {*}$core -min 30 [get_ports {dsc_valid dsc_data[*]}]
set_output_delay {*}$core -max [expr {$core_period - $setup_margin - $output_share}] [get_ports dsc_ready]
set_output_delay {*}$core -min 0 [get_ports dsc_ready]

# Decision link
# dec_ready comes from the skid's register in the east margin over up to 300 ps of wire.
set_output_delay {*}$core -max [expr {$core_period - $setup_margin - $output_share}] [get_ports {dec_valid dec_data[*]}]
set_output_delay {*}$core -min 0 [get_ports {dec_valid dec_data[*]}]
set_input_delay {*}$core -max 400 [get_ports dec_ready]
set_input_delay {*}$core -min 0 [get_ports dec_ready]

# Spine buses and reset
set spine_inputs [get_ports {rst_n tw_valid tw_table[*] tw_addr[*] tw_data[*] bist_hold bist_en bist_valid bist_op[*] bist_addr[*] bist_data bist_clear}]
set spine_outputs [get_ports {tw_ack evt_bridged evt_routed evt_dropped evt_parity evt_backpressure bist_quiet bist_fail[*]}]
set_input_delay {*}$core -max $half $spine_inputs
set_input_delay {*}$core -min 0 $spine_inputs
set_output_delay {*}$core -max $half $spine_outputs
set_output_delay {*}$core -min 0 $spine_outputs

# Scan and test controls
# Lockup latches that open on the falling edge stand ahead of scan_in and behind scan_out.
set_input_delay {*}$core -max [expr {0.6 * $clk_period}] [get_ports scan_in]
set_input_delay {*}$core -min 0 [get_ports scan_in]
set_output_delay {*}$core -max [expr {0.25 * $clk_period}] [get_ports scan_out]
set_output_delay {*}$core -min 0 [get_ports scan_out]
set_input_delay {*}$core -max $half [get_ports {scan_en test_mode}]
set_input_delay {*}$core -min 0 [get_ports {scan_en test_mode}]
