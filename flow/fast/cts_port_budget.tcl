# Output budgets as sign-off times them

# Sign-off's timer counts an output's delay from the late clock arrival at
# its reference pin for setup and from the early one for hold, and credits
# no common clock path. This timer counts from the early arrival for setup
# and the late one for hold, less the common path, which put the slice's
# outputs about 30 ps short of sign-off at SS. Move each output's delays by
# that difference, for setup at the slow corner and for hold at the fast
# one, so that repair works on the slack that sign-off reads. The moved
# values stay in the stage constraints that later stages read.
# A session with one corner loaded, as flat timing is, names it in
# ::budget_corner and moves both delays by that corner's difference.
if {[info exists ::budget_corner]} {
  set setup_corner $::budget_corner
  set hold_corner $::budget_corner
} else {
  set setup_corner slow
  set hold_corner fast
}

proc budget_report {args} {
  sta::redirect_string_begin
  if {[catch {uplevel 1 $args} message]} {
    sta::redirect_string_end
    error $message
  }
  return [sta::redirect_string_end]
}

# Read the worst path to each output that counts from a reference pin, in
# one report: its clock, reference pin, external delay, and the reference
# pin's latency and common path as this timer counts them
proc budget_paths {side corner} {
  set text [budget_report report_checks -to [all_outputs] -path_delay $side -scenes $corner -digits 3 \
    -group_path_count 1000000 -endpoint_path_count 1]
  set number {(-?[0-9.]+)}
  set paths [dict create]
  foreach block [lrange [split [string map [list "Startpoint: " "\x01"] $text] "\x01"] 1 end] {
    if {![regexp {Endpoint: (\S+) \(output port clocked by (\S+)\)} $block -> port clock]} {
      continue
    }
    if {![regexp "\[\\^v\] (\\S+) \\(\[^)\]*\\)\\s*\\n *$number +\[-0-9.\]+ +output external delay" $block -> reference external]} {
      continue
    }
    if {![regexp "$number +\[-0-9.\]+ +clock \\S+ \\(rise edge\\)\\s*\\n *$number +\[-0-9.\]+ +clock network delay" \
        [lindex [regexp -all -inline {data arrival time.*} $block] 0] -> - capture]} {
      error "cts: cannot read the $side path to $port at the $corner corner:\n$block"
    }
    set crpr 0.0
    regexp "$number +\[-0-9.\]+ +clock reconvergence pessimism" $block -> crpr
    dict set paths $port [list $clock $reference $external $capture $crpr]
  }
  return $paths
}

proc budget_arrival {pin corner edge} {
  if {![info exists ::budget_arrivals($pin,$corner)]} {
    set text [budget_report report_arrival -scene $corner -digits 3 [get_pins $pin]]
    if {![regexp {\(\S+ \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
      error "cts: no rising clock arrival at $pin at the $corner corner"
    }
    set ::budget_arrivals($pin,$corner) [list $early $late]
  }
  lassign $::budget_arrivals($pin,$corner) early late
  return [expr {$edge eq "early" ? $early : $late}]
}

# Move each output that counts from a reference pin
set moved 0
set setup_moves {}
set hold_moves {}
array unset ::budget_arrivals
set setup_paths [budget_paths max $setup_corner]
set hold_paths [budget_paths min $hold_corner]
foreach port [get_ports -quiet [all_outputs]] {
  set name [get_full_name $port]
  if {![dict exists $setup_paths $name] || ![dict exists $hold_paths $name]} {
    continue
  }
  set setup [dict get $setup_paths $name]
  set hold [dict get $hold_paths $name]
  lassign $setup clock reference external capture crpr
  lassign $hold hold_clock hold_reference hold_external hold_capture hold_crpr
  if {$hold_clock ne $clock || $hold_reference ne $reference} {
    error "cts: $name counts setup and hold from different references"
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
set ::budget_summary [format "%d output budgets moved, setup by %.1f to %.1f ps at %s, hold by %.1f to %.1f ps at %s" $moved \
  [tcl::mathfunc::min {*}$setup_moves] [tcl::mathfunc::max {*}$setup_moves] $setup_corner \
  [tcl::mathfunc::min {*}$hold_moves] [tcl::mathfunc::max {*}$hold_moves] $hold_corner]
puts "cts: $::budget_summary"
