# Mousebird-IPP top sign-off configuration, release 1.1
include = ["signoff/ipp_top.limits.toml", "signoff/ipp_top.common.toml"]
design = "build/srcmac/design.json"

# The top's own netlist is that of release 1.0; the layout is the ECO of the
# release 1.0 top, with the ECO'd slice
[files]
synth = "build/ipp_top/synth/ipp_top.v"
def = "build/ipp_top_srcmac/final/ipp_top.def"
gds = "build/ipp_top_srcmac/final/ipp_top.gds"

# The ECO'd slice's views and its own whole sign-off run on them
[vars]
slice_views = "build/ipp_slice_srcmac/final"
slice_report = "build/signoff/ipp_slice_srcmac/report.json"

# Power workload: the bench's workload run on the patched cases (the bench
# runs from the project's root, where tests/cases holds release 1.0's)
power_run = "test=workload,cases=cases"

# The top keeps its own netlist and layout and gains spares only
[frozen]
start = "build/ipp_top/eco/ipp_top.def"
keep = ["netlist", "placement", "clock_tree", "pins", "pin_order", "outline"]
except = ["spare*"]
reason = "spare cells and their tie cells for later metal-only changes are the only cells added to the top"

# The ECO's own targets. Cells added are the 15 spare clusters of 14 spares
# and a tie cell each (225 cells) alone. Slacks are held within 3 ps of
# release 1.0's sign-off (setup 39.272 ps, hold 13.377 ps, run ipp_top-8).
[[goal]]
figure = "logic_cells_added"
value = "cells_added - 225"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 60

[[goal]]
figure = "setup_slack_change_ns"
value = "setup_slack_ns - 0.039272"
min = -0.003

[[goal]]
figure = "hold_slack_change_ns"
value = "hold_slack_ns - 0.013377"
min = -0.003
