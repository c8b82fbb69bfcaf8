# Flat timing across the levels, with sign-off's output budgets

# Run the project's flat timing, and move the output budgets once the mode's
# constraints and wires are read, before its first figure, so that outputs
# count from the reference pin as sign-off's timer counts them. Each session
# has one corner, whose difference moves both the setup and the hold delay.
set ::budget_hooks [file dirname [info script]]
set ::budget_corner $::env(FLAT_CORNER)
set ::budgets_moved 0
rename ::report_worst_slack ::report_worst_slack_unmoved
proc ::report_worst_slack {args} {
  if {!$::budgets_moved} {
    source [file join $::budget_hooks cts_port_budget.tcl]
    set ::budgets_moved 1
    puts stderr "flat: $::budget_summary"
  }
  ::report_worst_slack_unmoved {*}$args
}
source [file join $::budget_hooks .. flat_timing.tcl]
if {!$::budgets_moved} {
  error "flat: the output budgets were not moved"
}
