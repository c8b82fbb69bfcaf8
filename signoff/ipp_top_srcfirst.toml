# Mousebird-IPP top sign-off configuration, release 1.2
include = ["signoff/ipp_top.limits.toml", "signoff/ipp_top.common.toml"]
design = "build/srcfirst/design.json"

# The top's own netlist is that of release 1.0; the layout is release 1.1's
# top with the release 1.2 slice
[files]
synth = "build/ipp_top/synth/ipp_top.v"
def = "build/ipp_top_srcfirst/final/ipp_top.def"
gds = "build/ipp_top_srcfirst/final/ipp_top.gds"

# The release 1.2 slice's views and its own whole sign-off run on them
[vars]
slice_views = "build/ipp_slice_srcfirst/final"
slice_report = "build/signoff/ipp_slice_srcfirst/report.json"

# Power workload: the bench's workload run on the patched cases
power_run = "test=workload,cases=cases"

# The top is release 1.1's layout with the release 1.2 slice's views and
# GDS. It is neither a fix nor an ECO of its own, so this configuration has
# no frozen table: its DEF, netlist and SPEF equal release 1.1's byte for
# byte, which make srcfirst-top checks against release 1.1's checksums.

# Release 1.2's targets at the top. Slacks stay within 3 ps of release 1.1's
# sign-off (setup 39.272 ps, hold 13.377 ps, run ipp_top_srcmac-1).
[[goal]]
figure = "setup_slack_change_ns"
value = "setup_slack_ns - 0.039272"
min = -0.003
max = 0.003

[[goal]]
figure = "hold_slack_change_ns"
value = "hold_slack_ns - 0.013377"
min = -0.003
max = 0.003
