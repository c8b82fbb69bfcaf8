# Output budgets as sign-off times them

# Sign-off's timer counts an output's delay from the late clock arrival at
# its reference pin for setup and from the early one for hold, and credits
# no common clock path. This timer counts from the early arrival for setup
# and the late one for hold, less the common path, which put the slice's
# outputs about 30 ps short of sign-off at SS. Move each output's delays by
# that difference, for setup at the slow corner and for hold at the fast
# one, so that repair works on the slack that sign-off reads. The moved
# values stay in the stage constraints that later stages read.
set setup_corner slow
set hold_corner fast

proc budget_report {args} {
  sta::redirect_string_begin
  if {[catch {uplevel 1 $args} message]} {
    sta::redirect_string_end
    error $message
  }
  return [sta::redirect_string_end]
}

# Read the worst path to a port that counts from a reference pin: its
# clock, reference pin, external delay, and the reference pin's latency and
# common path as this timer counts them
proc budget_path {port side corner} {
  set text [budget_report report_checks -to $port -path_delay $side -scenes $corner -digits 3]
  set number {(-?[0-9.]+)}
  if {![regexp "\[\\^v\] (\\S+) \\(\[^)\]*\\)\\s*\\n *$number +\[-0-9.\]+ +output external delay" $text -> reference external]} {
    return ""
  }
  if {![regexp "output port clocked by (\\S+)\\)" $text -> clock]
      || ![regexp "$number +\[-0-9.\]+ +clock \\S+ \\(rise edge\\)\\s*\\n *$number +\[-0-9.\]+ +clock network delay" \
        [lindex [regexp -all -inline {data arrival time.*} $text] 0] -> - capture]} {
    error "cts: cannot read the $side path to [get_full_name $port] at the $corner corner:\n$text"
  }
  set crpr 0.0
  regexp "$number +\[-0-9.\]+ +clock reconvergence pessimism" $text -> crpr
  return [list $clock $reference $external $capture $crpr]
}

proc budget_arrival {pin corner edge} {
  set text [budget_report report_arrival -scene $corner -digits 3 [get_pins $pin]]
  if {![regexp {\(\S+ \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
    error "cts: no rising clock arrival at $pin at the $corner corner"
  }
  return [expr {$edge eq "early" ? $early : $late}]
}

# Move each output that counts from a reference pin
set moved 0
set setup_moves {}
set hold_moves {}
foreach port [get_ports -quiet [all_outputs]] {
  set setup [budget_path $port max $setup_corner]
  set hold [budget_path $port min $hold_corner]
  if {$setup eq "" || $hold eq ""} {
    continue
  }
  lassign $setup clock reference external capture crpr
  lassign $hold hold_clock hold_reference hold_external hold_capture hold_crpr
  if {$hold_clock ne $clock || $hold_reference ne $reference} {
    error "cts: [get_full_name $port] counts setup and hold from different references"
  }
  set setup_move [expr {[budget_arrival $reference $setup_corner late] - $capture - $crpr}]
  set hold_move [expr {$hold_capture + $hold_crpr - [budget_arrival $reference $hold_corner early]}]
  set_output_delay -clock $clock -reference_pin [get_pins $reference] -max [expr {-$external - $setup_move}] $port
  set_output_delay -clock $clock -reference_pin [get_pins $reference] -min [expr {-$hold_external + $hold_move}] $port
  lappend setup_moves $setup_move
  lappend hold_moves $hold_move
  incr moved
}
if {$moved == 0} {
  error "cts: no output counts from a reference pin"
}
puts [format "cts: %d output budgets moved, setup by %.1f to %.1f ps at %s, hold by %.1f to %.1f ps at %s" $moved \
  [tcl::mathfunc::min {*}$setup_moves] [tcl::mathfunc::max {*}$setup_moves] $setup_corner \
  [tcl::mathfunc::min {*}$hold_moves] [tcl::mathfunc::max {*}$hold_moves] $hold_corner]
