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

# Power workload run, on the patched cases: the bench runs from the project's
# root, where tests/cases holds release 1.0's
power_run = "test=workload +cases=build/srcmac/src/tests/cases"

# The top keeps its own netlist and layout and gains spares only
[frozen]
start = "build/ipp_top/eco/ipp_top.def"
keep = ["netlist", "placement", "clock_tree", "pins", "pin_order", "outline"]
except = ["spare*"]
reason = "spare cells and their tie cells for later metal-only changes are the only cells added to the top"
