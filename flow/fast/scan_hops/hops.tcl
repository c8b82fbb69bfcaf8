# Scan hops of the top and their clock branches

# Read the corner's cells and the slice's view, then the database
set kit $::env(PLATFORM_DIR)/lib/NLDM
set corner [expr {[info exists ::env(HOP_CORNER)] ? $::env(HOP_CORNER) : "fast"}]
set tag [dict get {slow SS fast FF} $corner]
define_corners $corner
foreach group {AO INVBUF OA SEQ SIMPLE} {
  foreach flavour {LVT RVT SLVT} {
    foreach lib [glob $kit/asap7sc7p5t_${group}_${flavour}_${tag}_nldm_*] {
      if {[regexp {_(211120|220122|220123)\.lib} $lib]} {
        read_liberty -corner $corner $lib
      }
    }
  }
}
read_liberty -corner $corner $::env(HOP_SLICE_DIR)/ipp_slice_$corner.lib
read_db $::env(HOP_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
puts "hops: $::env(HOP_DB), [llength [$block getInsts]] instances"

# Time in shift mode with propagated clocks, from the given wires or from
# placement. The wires are read again after the constraints, because the
# loads that the constraints set count only then.
set timed [expr {[info exists ::env(HOP_SPEF)] && $::env(HOP_SPEF) ne "none"}]
if {$timed} {
  if {$::env(HOP_SPEF) eq "placement"} {
    source $::env(HOP_WIRE_RC)
    estimate_parasitics -placement
  } else {
    read_spef -corner $corner $::env(HOP_SPEF)
  }
  set mode shift
  set ::clock_tree_built 1
  source $::env(HOP_SDC)
  set_propagated_clock [all_clocks]
  if {$::env(HOP_SPEF) eq "placement"} {
    estimate_parasitics -placement
  } else {
    read_spef -corner $corner $::env(HOP_SPEF)
  }
  puts "hops: shift mode at the $corner corner, worst hold [sta::format_time [sta::worst_slack_cmd min] 1] ps"
}

# Find the pin that drives a net
proc hop_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Tell a buffer, hold buffers included, by its master
proc hop_is_buffer {master} {
  return [regexp {^(BUF|HB)} $master]
}

# List the clock cells from the port down to a clock pin, through gates and buffers
proc hop_clock_path {iterm} {
  set path {}
  set net [$iterm getNet]
  for {set depth 0} {$depth < 40} {incr depth} {
    if {$net eq "NULL"} {
      return [linsert $path 0 open]
    }
    if {[llength [$net getBTerms]] > 0} {
      return [linsert $path 0 [[lindex [$net getBTerms] 0] getName]]
    }
    set driver [hop_driver $net]
    if {$driver eq "NULL"} {
      return [linsert $path 0 undriven]
    }
    set inst [$driver getInst]
    set path [linsert $path 0 [$inst getName]]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return [linsert $path 0 other]
    }
  }
  error "hops: clock path of [[$iterm getInst] getName] is too deep"
}

# Follow a net through buffers to the one scan input that it feeds, and list
# the buffers on the way
proc hop_next {net} {
  set queue [list $net {}]
  set found {}
  set seen {}
  while {[llength $queue] > 0} {
    set queue [lassign $queue net buffers]
    if {[dict exists $seen [$net getId]]} {
      continue
    }
    dict set seen [$net getId] 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [[$iterm getMTerm] getName]
      set master_name [$master getName]
      if {[$master isBlock] && $pin eq "scan_in"} {
        lappend found [list slice $inst $buffers]
      } elseif {[string match SDF* $master_name] && $pin eq "SI"} {
        lappend found [list flop $inst $buffers]
      } elseif {[string match DLL* $master_name] && $pin eq "D"} {
        lappend found [list latch $inst $buffers]
      } elseif {[hop_is_buffer $master_name] && $pin eq "A"} {
        set output [$inst findITerm Y]
        if {[$output getNet] ne "NULL"} {
          lappend queue [$output getNet] [concat $buffers [list $inst]]
        }
      }
    }
  }
  if {[llength $found] != 1} {
    error "hops: net [$net getName] reaches [llength $found] scan inputs"
  }
  return [lindex $found 0]
}

# Name the last clock gate on a clock path
proc hop_gate {path} {
  set gate -
  foreach cell [lrange $path 1 end] {
    set inst [[ord::get_db_block] findInst $cell]
    if {$inst ne "NULL" && [string match ICG* [[$inst getMaster] getName]]} {
      set gate $cell
    }
  }
  return $gate
}

# Take the centre of a cell
proc hop_point {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Write a time to a tenth of a ps, or a dash where none was found
proc hop_number {value} {
  if {[string is double -strict $value]} {
    return [format %.1f $value]
  }
  return -
}

# Read the hold slack at a scan input for one transition, and the delay that
# the hold buffers on the link add to it
proc hop_slack {capture_pin buffers edge} {
  set slack [get_property $capture_pin slack_min_$edge]
  set padding 0.0
  foreach inst $buffers {
    if {![string match hold* [$inst getName]] && ![string match scan_in_pad_* [$inst getName]]} {
      continue
    }
    set input [get_property [get_pins [$inst getName]/A] arrival_min_$edge]
    set output [get_property [get_pins [$inst getName]/Y] arrival_min_$edge]
    set padding [expr {$padding + $output - $input}]
  }
  return [list $slack $padding]
}

# Walk each chain from its scan input, or take the links of another
# database's chains, whose flops this one holds too
set links {}
if {[info exists ::env(HOP_ORDER)]} {
  set stream [open $::env(HOP_ORDER)]
  gets $stream
  while {[gets $stream line] >= 0} {
    lassign [split $line "\t"] chain position from to kind
    set from_inst [expr {$position == 0 ? "NULL" : [$block findInst $from]}]
    set inst [expr {$kind eq "slice" ? [$block findInst [lindex [split $to /] 0]] : [$block findInst $to]}]
    if {$from_inst eq "NULL" && $position != 0 || $inst eq "NULL"} {
      error "hops: $from or $to of $::env(HOP_ORDER) is not in this database"
    }
    lappend links [list $chain $position $from $from_inst $to $inst $kind {}]
  }
  close $stream
  set timed_slack 0
} else {
  for {set chain 0} {$chain < 8} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set from "scan_in\[$chain\]"
    set from_inst NULL
    set position 0
    while 1 {
      lassign [hop_next $net] kind inst buffers
      set to [$inst getName]
      lappend links [list $chain $position $from $from_inst $to $inst $kind $buffers]
      if {$kind eq "slice"} {
        break
      }
      set from $to
      set from_inst $inst
      set net [[$inst findITerm [expr {$kind eq "latch" ? "Q" : "QN"}]] getNet]
      incr position
    }
  }
  set timed_slack $timed
}

# Compare the clock paths of the two ends of each link, and read the hold
# check at the scan input where the chains are this database's own
set dump [open $::env(HOP_OUT) w]
puts $dump [join {chain position from to kind launch_clock capture_clock common common_depth launch_leaf capture_leaf \
  launch_gate capture_gate distance_um buffers hold_buffers launch_early capture_late crpr skew slack padding slack_bare \
  hold_names launch_late capture_early} "\t"]
foreach link $links {
  lassign $link chain position from from_inst to inst kind buffers
  set hold_names [lsearch -all -inline -regexp [lmap buffer $buffers {$buffer getName}] {^(hold|scan_in_pad_)}]
  set hold_count [llength $hold_names]
  set row [list $chain $position $from $to $kind]
  if {$from_inst ne "NULL" && $kind ne "slice"} {
    set launch [hop_clock_path [$from_inst findITerm CLK]]
    set capture [hop_clock_path [$inst findITerm CLK]]
    set shared 0
    while {$shared < [llength $launch] && $shared < [llength $capture] && [lindex $launch $shared] eq [lindex $capture $shared]} {
      incr shared
    }
    set common [expr {$shared > 0 ? [lindex $launch [expr {$shared - 1}]] : "none"}]
    set distance [expr {double(abs([lindex [hop_point $from_inst] 0] - [lindex [hop_point $inst] 0]) \
      + abs([lindex [hop_point $from_inst] 1] - [lindex [hop_point $inst] 1])) / $dbu}]
    lappend row [lindex $launch 0] [lindex $capture 0] $common [expr {$shared - 1}] [lindex $launch end] [lindex $capture end] \
      [hop_gate $launch] [hop_gate $capture] [format %.1f $distance] [llength $buffers] $hold_count

    # Take the skew less the pessimism that the shared clock path gives back
    if {$timed} {
      set early [get_property [get_pins [$from_inst getName]/CLK] arrival_min_rise]
      set late [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
      set crpr 0.0
      if {$shared > 1} {
        set common_pin [get_pins $common/[expr {[string match ICG* [[[$block findInst $common] getMaster] getName]] ? "GCLK" : "Y"}]]
        set crpr [expr {[get_property $common_pin arrival_max_rise] - [get_property $common_pin arrival_min_rise]}]
      }
      lappend row [hop_number $early] [hop_number $late] [hop_number $crpr] [hop_number [expr {$late - $early - $crpr}]]
      set spread [list [hop_number [get_property [get_pins [$from_inst getName]/CLK] arrival_max_rise]] \
        [hop_number [get_property [get_pins [$inst getName]/CLK] arrival_min_rise]]]
    } else {
      lappend row - - - -
      set spread {- -}
    }
    set worst {- - -}
    if {$timed_slack} {
      set capture_pin [get_pins [$inst getName]/[expr {$kind eq "latch" ? "D" : "SI"}]]
      set worst ""
      foreach edge {rise fall} {
        lassign [hop_slack $capture_pin $buffers $edge] slack padding
        if {[string is double -strict $slack] && ($worst eq "" || $slack - $padding < [lindex $worst 2])} {
          set worst [list $slack $padding [expr {$slack - $padding}]]
        }
      }
      if {$worst eq ""} {
        set worst {- - -}
      }
    }
    lappend row {*}[lmap value $worst {hop_number $value}] [expr {$hold_count ? [join $hold_names ,] : "-"}] {*}$spread
  }
  puts $dump [join $row "\t"]
}
close $dump
puts "hops: [llength $links] links on 8 chains written to $::env(HOP_OUT)"
