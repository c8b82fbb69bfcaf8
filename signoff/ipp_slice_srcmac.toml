# Mousebird-IPP slice sign-off configuration, release 1.1
include = ["signoff/ipp_slice.limits.toml", "signoff/ipp_slice.common.toml"]
design = "build/srcmac/designs/ipp_slice.json"

# The patched sources' netlist and the layout that the ECO made from the
# release 1.0 slice
[files]
synth = "build/ipp_slice_srcmac/synth/ipp_slice.v"
def = "build/ipp_slice_srcmac/final/ipp_slice.def"
gds = "build/ipp_slice_srcmac/final/ipp_slice.gds"

# Power workload run, on the patched cases: the bench runs from the project's
# root, where tests/cases holds release 1.0's
[vars]
power_run = "test=workload +cases=build/srcmac/src/tests/cases"

# Only the cone of the seven edge-5 verdict registers is new, and spares
# are added. Cells _13408_ to _13414_ drove those registers' old inputs and
# are removed with them.
[frozen]
start = "build/ipp_slice/final/ipp_slice.def"
keep = ["placement", "clock_tree", "pins", "pin_order", "outline"]
except = ["spare*", "_13408_", "_13409_", "_13410_", "_13411_", "_13412_", "_13413_", "_13414_"]
reason = "spare cells for later metal-only changes are added, and the gates left dead by the new register inputs are removed"
