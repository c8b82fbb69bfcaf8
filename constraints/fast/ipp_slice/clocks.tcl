# ipp_slice clocks, 1.2 GHz grade

# Run the core clock at the grade's period, or at 200 MHz for scan shift
source [file join [file dirname [info script]] period.tcl]
if {$mode eq "shift"} {
  set clk_period 5000
} else {
  set clk_period $core_period
}
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Derate for on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Derate the SRAMs by 10% instead, because their Liberty has a typical view only.
foreach macro {fakeram7_256x32 fakeram_256x64 fakeram7_128x64} {
  set_timing_derate -cell_delay -early 0.90 [get_lib_cells */$macro]
  set_timing_derate -cell_delay -late 1.10 [get_lib_cells */$macro]
}
