# ipp_top clock crossings, 1.2 GHz grade

# Bound each crossing to one core period and leave hold to the synchronizers,
# so that held data settles before its synchronized request is seen.
# Core and TAP clocks are unrelated in every mode.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks tck] -to [get_clocks clk]
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk] -to [get_clocks tck]
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]

# In shift every path from clk to pclk ends at a D input, which scan_en deselects:
# the chains cross only from the APB segment into the core's, through lockup latches.
# Setup stays timed, so the path keeps its bound.
if {$mode eq "shift"} {
  set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
}

# Core and APB clocks are unrelated too, except in shift, where the tester gives both in phase.
if {$mode ne "shift"} {
  set_max_delay -ignore_clock_latency $core_period -from [get_clocks pclk] -to [get_clocks clk]
  set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk] -to [get_clocks pclk]
  set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
  set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
}
