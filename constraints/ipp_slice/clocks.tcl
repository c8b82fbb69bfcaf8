# ipp_slice clocks

# Run the core clock at 1.1 GHz, or at 200 MHz for scan shift
if {$mode eq "shift"} {
  set clk_period 5000
} else {
  set clk_period 909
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
