# Mousebird-IPP slice sign-off configuration, release 2.1 (1.2 GHz grade)
include = ["signoff/ipp_slice.limits.toml", "signoff/ipp_slice_fast.common.toml"]
design = "build/fast/designs/ipp_slice.json"

# Release 1.2's patched sources, synthesized and laid out at 833 ps on
# release 2.0's floorplan; layout may name an earlier stage's folder (-D)
[files]
synth = "build/ipp_slice_fast/synth/ipp_slice.v"
def = "$layout/ipp_slice.def"
gds = "$layout/ipp_slice.gds"

[vars]
layout = "build/ipp_slice_fast/final"

# Power workload: the bench's workload run on the patched cases
power_run = "test=workload,cases=cases"

# The grade's core clock, which the locked limits allow up to 909 ps
[[goal]]
figure = "period_ns"
max = 0.833

# Release 2.0's outline, a die of 96 x 88 um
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
