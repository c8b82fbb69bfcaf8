# Macro clock pins onto the register tree, with sign-off's output budgets

# Release 2.0's hook reads the constraints and repairs in one go. Move the
# output budgets between the two, at the first repair call, and once only:
# a second pass would move them again.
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
source [file join $::budget_hooks .. .. ipp_slice cts_sram_attach.tcl]
rename ::repair_timing_helper {}
rename ::repair_timing_unmoved ::repair_timing_helper
if {!$::budgets_moved} {
  error "cts: the output budgets were not moved"
}
