# ipp_top clocks, 1.2 GHz grade

# Run the core at the grade's period and APB at 100 MHz, or shift both at 200 MHz in phase
source [file join [file dirname [info script]] period.tcl]
if {$mode eq "shift"} {
  set clk_period 5000
  set pclk_period 5000
} else {
  set clk_period $core_period
  set pclk_period 10000
}
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name pclk -period $pclk_period [get_ports pclk]

# Run the TAP at 25 MHz in every mode
set tck_period 40000
create_clock -name tck -period $tck_period [get_ports tck]

set_clock_uncertainty -setup 27 [get_clocks {clk pclk tck}]
set_clock_uncertainty -hold 8 [get_clocks {clk pclk tck}]

# Derate for on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
