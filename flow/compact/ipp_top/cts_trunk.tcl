# Clock trunk to the slices

# Build the trunk and balance it as on the first die, but repair setup
# alone. On the first die 858 hold buffers came from this stage on estimated
# wires, most on paths that met hold once routed, so hold is repaired on the
# global routes instead.
rename ::repair_timing_helper ::repair_timing_both
proc ::repair_timing_helper {args} {
  ::repair_timing_both -setup {*}$args
}
source [file join [file dirname [info script]] .. .. ipp_top cts_trunk.tcl]
rename ::repair_timing_helper {}
rename ::repair_timing_both ::repair_timing_helper
