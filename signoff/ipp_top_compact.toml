# Mousebird-IPP top sign-off configuration, release 2.0
include = ["signoff/ipp_top.limits.toml", "signoff/ipp_top_compact.common.toml"]
design = "build/mends/design.json"

# Release 1.2's sources with the mends of the APB slave and the TAP,
# synthesized again and laid out on the derivative's floorplan, after the
# top's timing ECO
[files]
synth = "build/ipp_top_compact/synth/ipp_top.v"
def = "build/ipp_top_compact/eco/ipp_top.def"
gds = "build/ipp_top_compact/eco/ipp_top.gds"

# The derivative slice's views and its own whole sign-off run on them
[vars]
slice_views = "build/ipp_slice_compact/final"
slice_report = "build/signoff/ipp_slice_compact/report.json"

# Power workload: the bench's workload run on the patched cases
power_run = "test=workload,cases=cases"

# The outline that the grid trial chose, 439.884 x 222.21 um
[[goal]]
figure = "die_area_um2"
max = 97750
