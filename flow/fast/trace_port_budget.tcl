# Port budget trace

# Name the session; it writes only its report and the constraints as read
set label $::env(TRACE_LABEL)
set out $::env(TRACE_OUT)
set corners $::env(TRACE_CORNERS)
set wires $::env(TRACE_WIRES)
set clock_name $::env(TRACE_CLOCK)
set kit $::env(PLATFORM_DIR)/lib/NLDM
puts "trace: $label: [file tail $::env(TRACE_DB)], corners $corners, wires $wires"

# Read the cells of each corner in three flavours, as the flow lists them,
# then the macros and any hardened block
define_corners {*}$corners
foreach corner $corners {
  set tag [dict get {slow SS fast FF} $corner]
  foreach flavour {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
      set found [glob -nocomplain $kit/asap7sc7p5t_${group}_${flavour}_${tag}_nldm_{211120,220122,220123}.lib*]
      if {[llength $found] != 1} {
        error "trace: expected one $group $flavour $tag library, found [llength $found]"
      }
      read_liberty -corner $corner [lindex $found 0]
    }
  }
  foreach macro {fakeram7_256x32 fakeram_256x64 fakeram7_128x64} {
    read_liberty -corner $corner $kit/$macro.lib
  }
}
foreach {corner lib} $::env(TRACE_BLOCK_LIBS) {
  if {$corner in $corners} {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(TRACE_DB)
source $::env(TRACE_WIRE_RC)
set block [ord::get_db_block]

# Take the macros' clock pins off again, as the tree hook holds them
# until the register tree stands
if {$::env(TRACE_DETACH)} {
  set detached 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      [$inst findITerm clk] disconnect
      incr detached
    }
  }
  if {$detached == 0} {
    error "trace: no macro clock pin to take off"
  }
  puts "trace: $detached macro clock pins taken off in this session"
}

# Price the wires before the constraints are read, so that a budget
# chosen while reading sees them
proc read_wires {} {
  foreach corner $::corners spef $::env(TRACE_SPEF) {
    if {$spef eq ""} {
      error "trace: no SPEF for the $corner corner"
    }
    read_spef -corner $corner $spef
  }
}
switch $wires {
  placement {
    estimate_parasitics -placement
  }
  global_routing {
    estimate_parasitics -global_routing
  }
  extract {
    source $::env(PNR_HOOKS)
    extract_wires $::env(TRACE_RCX)
  }
  spef {
    read_wires
  }
  default {
    error "trace: unknown wires '$wires'"
  }
}

# Read the constraints: a stage's own, with its reference pin frozen, or
# the committed ones, which choose it afresh when the tree flag is set.
# A hook given with them is sourced next, as the flow would source it.
set ::clock_tree_built $::env(TRACE_TREE)
set here [pwd]
cd $::env(TRACE_ROOT)
if {[string match *.sdc $::env(TRACE_SDC)] && [info commands ::sta::set_input_delay_cmd] eq ""} {
  read_sdc $::env(TRACE_SDC)
} else {
  source $::env(TRACE_SDC)
}
cd $here
foreach clock [all_clocks] {
  set_propagated_clock $clock
}
if {$::env(TRACE_HOOK) ne ""} {
  source $::env(TRACE_HOOK)
}

# Read the SPEF once more, as sign-off does, because a choice made while
# reading leaves each net's reduced model behind
if {$wires eq "spef"} {
  read_wires
}
set ::clock_tree_built 1

# Find the reference pin of each traced port in the constraints as read
write_sdc -no_timestamp $out.sdc
set stream [open $out.sdc]
set constraints [read $stream]
close $stream
set report [open $out w]
puts $report "label\t$label"
puts $report "database\t$::env(TRACE_DB)"
puts $report "constraints\t$::env(TRACE_SDC)\ttree=$::env(TRACE_TREE)\thook=$::env(TRACE_HOOK)"
puts $report "corners\t$corners"
puts $report "wires\t$wires"
set references {}
foreach port $::env(TRACE_PORTS) {
  set escaped [string map {[ \\[ ] \\] . \\. $ \\$} $port]
  set pattern "-max -add_delay -reference_pin \\\[get_pins \\{(\[^\}\]+)\\}\\\] \\\[get_ports \\{$escaped\\}\\\]"
  if {[regexp -- $pattern $constraints -> pin]} {
    dict set references $port $pin
  } elseif {[string first "\[get_ports {$port}\]" $constraints] >= 0} {
    dict set references $port none
  } else {
    error "trace: $port has no port delay in the constraints as read"
  }
  puts $report "reference\t$port\t[dict get $references $port]"
}

# Rank the registers as the port budget helper does now, on this
# session's wires and corners: the router's copy of the helper keeps the
# latencies by corner in ps, the timer's in seconds by pin
source $::env(TRACE_HELPER)
set sinks {}
if {[info commands ::clock_arrival::sinks] ne ""} {
  dict for {corner pins} [::clock_arrival::sinks $clock_name] {
    dict for {pin time} $pins {
      dict set sinks $corner [get_full_name $pin] $time
    }
  }
} else {
  lassign [::clock_arrival::measure $clock_name] name pins means
  dict for {pin times} $pins {
    dict for {corner time} $times {
      dict set sinks $corner [get_full_name $pin] [sta::time_sta_ui $time]
    }
  }
}
if {![dict size $sinks]} {
  error "trace: $clock_name reaches no register"
}
set means {}
set gaps {}
dict for {corner pins} $sinks {
  set mean [expr {[tcl::mathop::+ {*}[dict values $pins]] / [dict size $pins]}]
  dict set means $corner $mean
  puts $report [format "mean\t%s\t%.1f\t%d registers" $corner $mean [dict size $pins]]
  dict for {name time} $pins {
    dict lappend gaps $name [expr {abs($time - $mean)}]
  }
}
set ranked [lsort -real -index 1 [lsort -index 0 [lmap {name values} $gaps {
  list $name [tcl::mathfunc::max {*}$values]
}]]]
set order {}
set rank 0
foreach entry $ranked {
  dict set order [lindex $entry 0] [incr rank]
}
set chosen [get_full_name [lindex [at_mean_arrival $clock_name] end]]
puts $report "choice\t$chosen"

# Report the latency of the pins in use, the choice, the named pins and
# the first of the ranking at each corner. The timer's reports reach a
# variable only through its own redirection.
proc report_text {args} {
  sta::redirect_string_begin
  if {[catch {uplevel 1 $args} message]} {
    sta::redirect_string_end
    error $message
  }
  return [sta::redirect_string_end]
}
proc arrivals {name corner} {
  set text [report_text report_arrival -scene $corner -digits 3 [get_pins $name]]
  if {![regexp "\\($::clock_name \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    error "trace: no rising arrival of $::clock_name at $name in $corner:\n$text"
  }
  return [list $early $late]
}
set named [concat [lsearch -all -inline -not [dict values $references] none] [list $chosen] $::env(TRACE_PINS)]
foreach entry [lrange $ranked 0 2] {
  lappend named [lindex $entry 0]
}
foreach name [lsort -unique $named] {
  set line [list pin $name rank=[expr {[dict exists $order $name] ? [dict get $order $name] : "none"}]]
  foreach corner $corners {
    lassign [arrivals $name $corner] early late
    set mid [expr {($early + $late) / 2}]
    lappend line [format "%s early=%.1f late=%.1f mid=%.1f gap=%+.1f" $corner $early $late $mid \
      [expr {$mid - [dict get $means $corner]}]]
  }
  puts $report [join $line \t]
}

# Report the worst path of each traced port at each corner, setup and
# hold. For an output on the committed budgets, give also the slack
# counted as sign-off's timer counts it: from the late arrival at the
# reference pin for setup and the early one for hold, with no common path
# credited. Budgets that a hook has moved must go without it.
proc path_figures {text} {
  set latencies [regexp -all -inline {([-0-9.]+) +[-0-9.]+ +clock network delay} $text]
  if {[llength $latencies] != 4 || ![regexp {([-0-9.]+) +slack \((?:MET|VIOLATED)\)} $text -> slack]} {
    return ""
  }
  set crpr 0.0
  regexp {([-0-9.]+) +[-0-9.]+ +clock reconvergence pessimism} $text -> crpr
  set end ?
  regexp {Endpoint: (\S+)} $text -> end
  return [list [lindex $latencies 1] [lindex $latencies 3] $crpr $slack $end]
}
foreach port $::env(TRACE_PORTS) {
  set object [get_ports $port]
  set direction [get_property $object direction]
  set reference [dict get $references $port]
  foreach corner $corners {
    foreach side {max min} {
      if {$direction eq "input"} {
        set text [report_text report_checks -from $object -path_delay $side -scenes $corner -digits 1]
      } else {
        set text [report_text report_checks -to $object -path_delay $side -scenes $corner -digits 1]
      }
      set figures [path_figures $text]
      if {$figures eq ""} {
        error "trace: no $side path of $port at $corner to read:\n$text"
      }
      lassign $figures launch capture crpr slack end
      set line [list path $port $corner $side launch=$launch capture=$capture crpr=$crpr slack=$slack end=$end]
      if {$direction eq "output" && $reference ne "none" && $::env(TRACE_COUNTED)} {
        lassign [arrivals $reference $corner] early late
        if {$side eq "max"} {
          set counted [expr {$slack + $late - $capture - $crpr}]
        } else {
          set counted [expr {$slack + $capture + $crpr - $early}]
        }
        lappend line [format "as_signoff=%.1f" $counted]
      }
      puts $report [join $line \t]
    }
  }
}

# Report the worst slack of each port group at each corner
foreach {group ports} $::env(TRACE_GROUPS) {
  set objects [get_ports $ports]
  set direction [get_property [lindex $objects 0] direction]
  foreach corner $corners {
    foreach side {max min} {
      if {$direction eq "input"} {
        set text [report_text report_checks -from $objects -path_delay $side -scenes $corner -format end -digits 1]
      } else {
        set text [report_text report_checks -to $objects -path_delay $side -scenes $corner -format end -digits 1]
      }
      if {![regexp {\n(\S+) \([^)]*\)\s+[-0-9.]+\s+[-0-9.]+\s+([-0-9.]+) \((?:MET|VIOLATED)\)} $text -> end slack]} {
        error "trace: no $side slack of $group at $corner to read:\n$text"
      }
      puts $report [join [list worst $group $corner $side $slack $end] \t]
    }
  }
}
close $report
puts "trace: $label: reference [join [lsort -unique [dict values $references]] {, }], choice now $chosen"
