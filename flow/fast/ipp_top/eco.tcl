# Timing ECO on the routed top, with sign-off's output budgets

# Release 2.0's ECO reads the layout constraints again on the extracted
# wires. Move the output budgets right after that read, as the tree hook
# does, so that the repair works on the slack that sign-off reads.
set ::budget_hooks [file dirname [info script]]
set ::budgets_moved 0
rename ::read_sdc ::read_sdc_unmoved
proc ::read_sdc {args} {
  ::read_sdc_unmoved {*}$args
  if {[lindex $args end] eq $::env(FLOW_SDC)} {
    source [file join $::budget_hooks .. cts_port_budget.tcl]
    incr ::budgets_moved
  }
}
source [file join $::budget_hooks .. .. ipp_top eco.tcl]
rename ::read_sdc {}
rename ::read_sdc_unmoved ::read_sdc
if {$::budgets_moved != 1} {
  error "eco: the output budgets were moved $::budgets_moved times, not once"
}
