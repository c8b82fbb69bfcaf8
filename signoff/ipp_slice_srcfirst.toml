# Mousebird-IPP slice sign-off configuration, release 1.2
include = ["signoff/ipp_slice.limits.toml", "signoff/ipp_slice.common.toml"]
design = "build/srcfirst/designs/ipp_slice.json"

# The patched sources' netlist, and the layout that the metal-only ECO made
# from the release 1.1 slice
[files]
synth = "build/ipp_slice_srcfirst/synth/ipp_slice.v"
def = "build/ipp_slice_srcfirst/final/ipp_slice.def"
gds = "build/ipp_slice_srcfirst/final/ipp_slice.gds"

# Power workload: the bench's workload run on the patched cases
[vars]
power_run = "test=workload,cases=cases"

# A metal-only change: spares are wired, and no cell is added, removed,
# moved or resized
[frozen]
start = "build/ipp_slice_srcmac/final/ipp_slice.def"
keep = ["base_layers", "placement", "clock_tree", "pins", "pin_order", "outline"]
reason = "release 1.2 rewires spare cells of release 1.1 in metal alone"

# The ECO's own targets. Slacks stay within 3 ps of release 1.1's sign-off
# (setup 5.484 ps, hold 11.804 ps, run ipp_slice_srcmac-1).
[[goal]]
figure = "cells_added"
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
max = 40

[[goal]]
figure = "setup_slack_change_ns"
value = "setup_slack_ns - 0.005484"
min = -0.003
max = 0.003

[[goal]]
figure = "hold_slack_change_ns"
value = "hold_slack_ns - 0.011804"
min = -0.003
max = 0.003

# Mutants of the changed precedence, each planted in the patched copy of the
# sources; the group_source run must catch each one

[[fault]]
name = "srcfirst_rule_after_miss"
build = "sh -c 'patch -p1 -F0 -d build/srcfirst/src < tests/faults/srcfirst/rule_after_miss.patch'"
fails = "bench"

[[fault]]
name = "srcfirst_overrides_error"
build = "sh -c 'patch -p1 -F0 -d build/srcfirst/src < tests/faults/srcfirst/overrides_error.patch'"
fails = "bench"

[[fault]]
name = "srcfirst_action_error"
build = "sh -c 'patch -p1 -F0 -d build/srcfirst/src < tests/faults/srcfirst/action_error.patch'"
fails = "bench"

[[fault]]
name = "srcfirst_miss_only"
build = "sh -c 'patch -p1 -F0 -d build/srcfirst/src < tests/faults/srcfirst/miss_only.patch'"
fails = "bench"

[[fault]]
name = "srcfirst_reason_kept"
build = "sh -c 'patch -p1 -F0 -d build/srcfirst/src < tests/faults/srcfirst/reason_kept.patch'"
fails = "bench"

[[fault]]
name = "srcfirst_bit41"
build = "sh -c 'patch -p1 -F0 -d build/srcfirst/src < tests/faults/srcfirst/bit41.patch'"
fails = "bench"

[[fault]]
name = "srcfirst_bit47"
build = "sh -c 'patch -p1 -F0 -d build/srcfirst/src < tests/faults/srcfirst/bit47.patch'"
fails = "bench"

[[fault]]
name = "srcfirst_no_pass_kind_term"
build = "sh -c 'patch -p1 -F0 -d build/srcfirst/src < tests/faults/srcfirst/no_pass_kind_term.patch'"
fails = "bench"
