# Mousebird-IPP slice sign-off configuration, release 2.0
include = ["signoff/ipp_slice.limits.toml", "signoff/ipp_slice.common.toml"]
design = "build/srcfirst/designs/ipp_slice.json"

# Release 1.2's patched sources, synthesized again and laid out on the
# derivative's floorplan
[files]
synth = "build/ipp_slice_compact/synth/ipp_slice.v"
def = "build/ipp_slice_compact/final/ipp_slice.def"
gds = "build/ipp_slice_compact/final/ipp_slice.gds"

# Power workload: the bench's workload run on the patched cases
[vars]
power_run = "test=workload,cases=cases"

# The outline that the grid trial chose, a die of 96 x 88 um
[[goal]]
figure = "die_area_um2"
max = 8448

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
