# Mousebird-IPP slice sign-off configuration, release 1.1
include = ["signoff/ipp_slice.limits.toml", "signoff/ipp_slice.common.toml"]
design = "build/srcmac/designs/ipp_slice.json"

# The patched sources' netlist and the layout that the ECO made from the
# release 1.0 slice
[files]
synth = "build/ipp_slice_srcmac/synth/ipp_slice.v"
def = "build/ipp_slice_srcmac/final/ipp_slice.def"
gds = "build/ipp_slice_srcmac/final/ipp_slice.gds"

# Power workload: the bench's workload run on the patched cases (the bench
# runs from the project's root, where tests/cases holds release 1.0's)
[vars]
power_run = "test=workload,cases=cases"

# Only the cone of the seven edge-5 verdict registers is new, and spares
# are added. Cells _13408_ to _13414_ drove those registers' old inputs and
# are removed with them.
[frozen]
start = "build/ipp_slice/final/ipp_slice.def"
keep = ["placement", "clock_tree", "pins", "pin_order", "outline"]
except = ["spare*", "_13408_", "_13409_", "_13410_", "_13411_", "_13412_", "_13413_", "_13414_"]
reason = "spare cells for later metal-only changes are added, and the gates left dead by the new register inputs are removed"

# The ECO's own targets. Cells added count the 10 spare clusters of 14
# spares and a tie cell each (150 cells); the rest serve the rule. Slacks
# are held within 3 ps of release 1.0's sign-off (setup 4.757 ps, hold
# 11.935 ps, run ipp_slice-5).
[[goal]]
figure = "logic_cells_added"
value = "cells_added - 150"
max = 20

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
value = "setup_slack_ns - 0.004757"
min = -0.003

[[goal]]
figure = "hold_slack_change_ns"
value = "hold_slack_ns - 0.011935"
min = -0.003

# Mutants of the group source rule, each planted in the patched copy of the
# sources; the group_source run must catch each one
[[fault]]
name = "srcmac_action_error"
build = "sh -c 'patch -p1 -F0 -d build/srcmac/src < tests/faults/srcmac/action_error.patch'"
fails = "bench"

[[fault]]
name = "srcmac_bit41"
build = "sh -c 'patch -p1 -F0 -d build/srcmac/src < tests/faults/srcmac/bit41.patch'"
fails = "bench"

[[fault]]
name = "srcmac_bit47"
build = "sh -c 'patch -p1 -F0 -d build/srcmac/src < tests/faults/srcmac/bit47.patch'"
fails = "bench"

[[fault]]
name = "srcmac_no_decided_term"
build = "sh -c 'patch -p1 -F0 -d build/srcmac/src < tests/faults/srcmac/no_decided_term.patch'"
fails = "bench"

[[fault]]
name = "srcmac_no_pass_kind_term"
build = "sh -c 'patch -p1 -F0 -d build/srcmac/src < tests/faults/srcmac/no_pass_kind_term.patch'"
fails = "bench"

[[fault]]
name = "srcmac_reason6"
build = "sh -c 'patch -p1 -F0 -d build/srcmac/src < tests/faults/srcmac/reason6.patch'"
fails = "bench"

[[fault]]
name = "srcmac_rule_removed"
build = "sh -c 'patch -p1 -F0 -d build/srcmac/src < tests/faults/srcmac/rule_removed.patch'"
fails = "bench"
