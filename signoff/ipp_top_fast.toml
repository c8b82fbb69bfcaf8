# Mousebird-IPP top sign-off configuration, release 2.1 (1.2 GHz grade)
include = ["signoff/ipp_top.limits.toml", "signoff/ipp_top_fast.common.toml"]
design = "build/fast/design.json"

# Release 1.2's sources with the mends of the APB slave and the TAP,
# synthesized and laid out at 833 ps on release 2.0's floorplan, after the
# top's timing ECO; layout may name an earlier stage's folder (-D)
[files]
synth = "build/ipp_top_fast/synth/ipp_top.v"
def = "$layout/ipp_top.def"
gds = "$layout/ipp_top.gds"

[vars]
layout = "build/ipp_top_fast/eco"

# The grade slice's views and its own whole sign-off run on them
slice_views = "build/ipp_slice_fast/final"
slice_report = "build/signoff/ipp_slice_fast/report.json"

# Power workload: the bench's workload run on the patched cases
power_run = "test=workload,cases=cases"

# The grade's core clock, which the locked limits allow up to 909 ps
[[goal]]
figure = "period_ns"
max = 0.833

# Release 2.0's outline, 439.884 x 222.21 um
[[goal]]
figure = "die_area_um2"
max = 97750
