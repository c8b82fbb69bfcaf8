# Mousebird-IPP top sign-off configuration
include = ["signoff/ipp_top.limits.toml", "signoff/ipp_top.common.toml"]
design = "design.json"

[files]
synth = "build/ipp_top/synth/ipp_top.v"
def = "build/ipp_top/eco/ipp_top.def"
gds = "build/ipp_top/eco/ipp_top.gds"

# Folder of the hardened slice's views, which the slice's flow writes, and the
# slice's own whole sign-off run on them
[vars]
slice_views = "build/ipp_slice/final"
slice_report = "build/signoff/ipp_slice/report.json"
power_run = "test=workload"
