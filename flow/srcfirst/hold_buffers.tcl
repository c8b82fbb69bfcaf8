# Worst hold path through each hold buffer of the top

# Time both levels flat, as flat timing does, for one mode and corner
source flow/flat_timing.tcl
set padding_cells {hold* scan_in_pad_*}

proc names {pins} {
  set found {}
  foreach pin $pins {
    lappend found [get_full_name $pin]
  }
  return $found
}

proc name_or_dash {object} {
  if {$object eq "NULL" || $object eq ""} {
    return -
  }
  return [get_full_name $object]
}

proc is_padding {pin_name} {
  set cell [file dirname $pin_name]
  foreach pattern $::padding_cells {
    if {[string match $pattern $cell]} {
      return 1
    }
  }
  return 0
}

proc slice_of {pin_name} {
  if {[regexp {^(u_slice\d+)/} $pin_name - slice]} {
    return $slice
  }
  return top
}

# Name the slice pins on the net of a top-level pin
proc slice_pins {pin_name} {
  set found {}
  foreach pin [get_pins -of_objects [get_nets -of_objects [get_pins $pin_name]]] {
    if {[get_property $pin is_hierarchical]} {
      lappend found [get_full_name $pin]
    }
  }
  return $found
}

# Find the hold buffers and take this session's share of them. The tool
# runs out of object handles after about a thousand buffers' queries, so
# each session traces one part of the list.
set all_cells [lsort [names [get_cells -quiet $padding_cells]]]
if {[llength $all_cells] == 0} {
  error "hold: no hold buffers in the top"
}
set part $::env(HOLD_PART)
set parts $::env(HOLD_PARTS)
set size [expr {([llength $all_cells] + $parts - 1) / $parts}]
set cells [lrange $all_cells [expr {$part * $size}] [expr {($part + 1) * $size - 1}]]
set dump [open $::env(HOLD_OUT) w]
puts $dump "# hold buffers of the top, worst hold path through each, $mode at the $corner corner (ps), part $part of $parts, flow/srcfirst/hold_buffers.tcl"
puts "hold: [llength $cells] of [llength $all_cells] hold buffers, $mode at the $corner corner"

set timed 0
foreach name $cells {
  set cell [get_cells $name]
  set output [get_pins $name/Y]
  set input_net [get_nets -of_objects [get_pins $name/A]]
  set output_net [get_nets -of_objects $output]

  # Record the driver and loads
  set driver -
  foreach pin [get_pins -of_objects $input_net] {
    if {[get_property $pin direction] eq "output" && ($driver eq "-" || ![get_property $pin is_hierarchical])} {
      set driver [get_full_name $pin]
    }
  }
  foreach port [get_ports -quiet -of_objects $input_net] {
    set driver [get_full_name $port]
  }
  set loads {}
  foreach pin [get_pins -of_objects $output_net] {
    if {[get_property $pin direction] eq "input" && ![get_property $pin is_hierarchical]} {
      lappend loads [get_full_name $pin]
    }
  }
  foreach pin [get_pins -of_objects $output_net] {
    if {[get_property $pin direction] eq "input" && [get_property $pin is_hierarchical]} {
      lappend loads [get_full_name $pin]
    }
  }
  foreach port [get_ports -quiet -of_objects $output_net] {
    lappend loads [get_full_name $port]
  }
  puts $dump [format "cell\t%s\tmaster=%s\tdriver=%s\tloads=%d\tload=%s" $name [get_property $cell ref_name] \
    $driver [llength $loads] [lindex [concat $loads -] 0]]

  # Take the worst hold path through the buffer over every path group
  set worst ""
  foreach path_end [find_timing_paths -path_delay min -through $output -group_path_count 1 -endpoint_path_count 1] {
    if {$worst eq "" || [get_property $path_end slack] < [get_property $worst slack]} {
      set worst $path_end
    }
  }
  if {$worst eq ""} {
    puts $dump [format "path\t%s\tmode=%s\tcorner=%s\tslack=none" $name $mode $corner]
    continue
  }
  incr timed

  # Copy the path out before any other query, which can free its points
  set points {}
  foreach point [get_property $worst points] {
    lappend points [get_full_name [get_property $point pin]] [get_property $point arrival]
  }
  set slack [get_property $worst slack]
  set start [get_full_name [get_property $worst startpoint]]
  set end [get_full_name [get_property $worst endpoint]]
  set launch_path [lreverse [names [[$worst path] pins]]]
  set capture_clock_path {}
  set target [$worst target_clk_path]
  if {$target ne "NULL" && $target ne ""} {
    set capture_clock_path [lreverse [names [$target pins]]]
  }
  set launch_clock [get_property $worst startpoint_clock]
  set launch_clock [expr {$launch_clock eq "NULL" || $launch_clock eq "" ? "-" : [get_name $launch_clock]}]
  set capture_clock [get_property $worst endpoint_clock]
  set capture_clock [expr {$capture_clock eq "NULL" || $capture_clock eq "" ? "-" : [get_name $capture_clock]}]
  set capture_pin [name_or_dash [get_property $worst endpoint_clock_pin]]
  set crpr [$worst check_crpr]

  # Add up the delay of each hold buffer on the path, from its input to its output
  set delay ""
  set padding 0.0
  set pads 0
  set previous_pin ""
  set previous_arrival ""
  set crossings {}
  foreach {pin_name arrival} $points {
    if {[string match */Y $pin_name] && [is_padding $pin_name]} {
      if {$previous_pin ne "[file dirname $pin_name]/A"} {
        error "hold: $pin_name follows $previous_pin on a path through $name"
      }
      set stage_delay [expr {$arrival - $previous_arrival}]
      set padding [expr {$padding + $stage_delay}]
      incr pads
      if {[file dirname $pin_name] eq $name} {
        set delay $stage_delay
      }
    }

    # Note each slice pin that the path crosses, by its top-level side
    if {$previous_pin ne "" && [slice_of $pin_name] ne [slice_of $previous_pin]} {
      set top_side [expr {[slice_of $pin_name] eq "top" ? $pin_name : $previous_pin}]
      foreach pin [slice_pins $top_side] {
        if {[string match "[slice_of $pin_name]/*" $pin] || [string match "[slice_of $previous_pin]/*" $pin]} {
          lappend crossings $pin
        }
      }
    }
    set previous_pin $pin_name
    set previous_arrival $arrival
  }
  if {$delay eq ""} {
    error "hold: the worst path through $name does not pass its output"
  }

  # Find where the launch and capture clock paths part
  set launch_clock_path [lrange $launch_path 0 [expr {[lsearch -exact $launch_path $start] - 1}]]
  set shared 0
  while {$shared < [llength $launch_clock_path] && $shared < [llength $capture_clock_path]
         && [lindex $launch_clock_path $shared] eq [lindex $capture_clock_path $shared]} {
    incr shared
  }
  set common [expr {$shared > 0 ? [lindex $launch_clock_path [expr {$shared - 1}]] : "none"}]
  set launch_branch [lindex [concat [lrange $launch_clock_path $shared end] -] 0]
  set capture_branch [lindex [concat [lrange $capture_clock_path $shared end] -] 0]
  set launch_pin [lindex [concat [lrange $launch_clock_path end end] -] 0]

  puts $dump [format "path\t%s\tmode=%s\tcorner=%s\tslack=%.2f\tdelay=%.2f\tpadding=%.2f\tpads=%d\tstart=%s\tend=%s\tlaunch=%s\tcapture=%s\tlaunch_pin=%s\tcapture_pin=%s\tcommon=%s\tlaunch_branch=%s\tcapture_branch=%s\tcrpr=%.2f\tcross=%s" \
    $name $mode $corner $slack $delay $padding $pads $start $end $launch_clock $capture_clock \
    $launch_pin $capture_pin $common $launch_branch $capture_branch $crpr \
    [expr {[llength $crossings] ? [join [lsort -unique $crossings] ,] : "-"}]]
}
puts $dump [format "end\tcells=%d\ttimed=%d\tpart=%d\tparts=%d\tall=%d" [llength $cells] $timed $part $parts [llength $all_cells]]
close $dump
puts "hold: $timed of [llength $cells] hold buffers on a timed hold path, $mode at the $corner corner"
