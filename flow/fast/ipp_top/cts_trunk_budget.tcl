# Clock trunk to the slices, with sign-off's output budgets

# Move the output budgets at the first repair call, once the trunk is
# balanced and the constraints read again, and once only: a second pass
# would move them again. The derivative's hook wraps the repair in turn.
set ::budget_hooks [file dirname [info script]]
set ::budgets_moved 0
rename ::repair_timing_helper ::repair_timing_unmoved
proc ::repair_timing_helper {args} {
  if {!$::budgets_moved} {
    source [file join $::budget_hooks .. cts_port_budget.tcl]
    set ::budgets_moved 1
  }
  ::repair_timing_unmoved {*}$args
}
source [file join $::budget_hooks .. .. compact ipp_top cts_trunk.tcl]
rename ::repair_timing_helper {}
rename ::repair_timing_unmoved ::repair_timing_helper
if {!$::budgets_moved} {
  error "cts: the output budgets were not moved"
}
