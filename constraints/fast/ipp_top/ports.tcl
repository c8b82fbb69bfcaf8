# ipp_top port budgets, 1.2 GHz grade

# Drive the inputs from a mid-size buffer
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

# Load the outputs with a receiving buffer beyond the block edge
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
# Flat timing of both levels names the register nearest the mean arrival at
# the port registers of both levels; a level on its own counts from its own
if {[info exists ::port_reference]} {
  set core [list -clock clk -reference_pin $::port_reference]
} else {
  set core [at_mean_arrival clk]
}
set apb [at_mean_arrival pclk]
set tap [at_mean_arrival tck]

# Parser descriptors
set_input_delay {*}$core -max 364 [get_ports {dsc_valid[*] dsc_data[*]}]
set_input_delay {*}$core -min 0 [get_ports {dsc_valid[*] dsc_data[*]}]
set_output_delay {*}$core -max 409 [get_ports {dsc_ready[*]}]
set_output_delay {*}$core -min 0 [get_ports {dsc_ready[*]}]

# Decisions
set_output_delay {*}$core -max 409 [get_ports {dec_valid[*] dec_data[*]}]
set_output_delay {*}$core -min 0 [get_ports {dec_valid[*] dec_data[*]}]
set_input_delay {*}$core -max 364 [get_ports {dec_ready[*]}]
set_input_delay {*}$core -min 0 [get_ports {dec_ready[*]}]

# Core reset
set_input_delay {*}$core -max [expr {0.5 * $clk_period}] [get_ports rst_n]
set_input_delay {*}$core -min 0 [get_ports rst_n]

# APB
set apb_inputs [get_ports {apb_presetn apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb -max [expr {0.5 * $pclk_period}] $apb_inputs
set_input_delay {*}$apb -min 0 $apb_inputs
set_output_delay {*}$apb -max [expr {0.5 * $pclk_period}] $apb_outputs
set_output_delay {*}$apb -min 0 $apb_outputs

# TAP
# The tester drives tms and tdi on the falling edge, and tdo leaves a falling-edge register.
set_input_delay {*}$tap -max [expr {0.5 * $tck_period}] [get_ports {tms tdi}]
set_input_delay {*}$tap -min 0 [get_ports {tms tdi}]
set_output_delay {*}$tap -max [expr {0.25 * $tck_period}] [get_ports tdo]
set_output_delay {*}$tap -min 0 [get_ports tdo]

# Scan and test controls
# Time scan_in against pclk, since every chain starts in the APB segment. In shift
# pclk runs in phase with clk; outside shift scan_in reaches only the scan inputs
# of APB flops, and timing it against clk there made it a crossing bounded to one
# core period. Each chain ends behind a lockup latch that opens on the falling edge.
set_input_delay {*}$apb -max [expr {0.2 * $pclk_period}] [get_ports {scan_in[*]}]
set_input_delay {*}$apb -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core -max [expr {0.1 * $clk_period}] [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]
set_input_delay {*}$core -max [expr {0.5 * $clk_period}] [get_ports {scan_en test_mode}]
set_input_delay {*}$core -min 0 [get_ports {scan_en test_mode}]
