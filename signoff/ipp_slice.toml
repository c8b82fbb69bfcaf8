# Mousebird-IPP slice sign-off configuration
include = ["signoff/ipp_slice.limits.toml", "signoff/ipp_slice.common.toml"]
design = "designs/ipp_slice.json"

[files]
synth = "build/ipp_slice/synth/ipp_slice.v"
def = "build/ipp_slice/final/ipp_slice.def"
gds = "build/ipp_slice/final/ipp_slice.gds"

# Power workload run
[vars]
power_run = "test=workload"
