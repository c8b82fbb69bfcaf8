# Hold repair on global routes

# The stock repair after global routing treats setup and hold together and
# takes the hold buffers back with the rest when setup ends worse. Repair
# hold alone here, on the routed estimates, and route the changed nets.
global_route -start_incremental
estimate_parasitics -global_routing
repair_timing_helper -hold

# Pad by hand the registers that the repair leaves short. Where hold at
# the fast corner and setup at the slow one leave a window of a few ps, as
# at the descriptor pins, the repair adds nothing. Try the flavours of the
# pin's driver, then one buffer of each flavour ahead of the pin, and keep
# whichever leaves the smaller of the two slacks largest.
proc slack_score {pin} {
  expr {min([get_property $pin slack_min], [get_property $pin slack_max])}
}

proc flavour_swap {cell} {
  set master [get_property $cell ref_name]
  if {[string match {SDF*} $master] || [string match {ICG*} $master] || [string match {DLL*} $master]} {
    return ""
  }
  if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $master -> base]} {
    return ""
  }
  return $base
}

proc remove_pad {buffer pin} {
  set block [ord::get_db_block]
  set inst [$block findInst [get_full_name $buffer]]
  set padded_net [[$inst findITerm Y] getNet]
  set load [$block findITerm [get_full_name $pin]]
  $load disconnect
  $load connect [[$inst findITerm A] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $padded_net
}

set padded 0
foreach pin [all_registers -data_pins] {
  set hold [get_property $pin slack_min]
  if {$hold >= 0} {
    continue
  }
  set setup [get_property $pin slack_max]
  set best_score [slack_score $pin]
  set best none

  # Try the flavours of a driver that feeds this pin alone
  set net [get_nets -of_objects $pin]
  set driver [get_cells -of_objects [get_pins -of_objects $net -filter "direction == output"]]
  set base [flavour_swap $driver]
  set original [get_property $driver ref_name]
  if {$base ne "" && [llength [get_pins -of_objects $net -filter "direction == input"]] == 1} {
    foreach flavour {R L SL} {
      replace_cell $driver $base$flavour
      set score [slack_score $pin]
      if {$score > $best_score} {
        set best_score $score
        set best "driver $base$flavour"
      }
    }
    replace_cell $driver $original
  }

  # Try one buffer ahead of the pin
  set buffer [insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $pin \
    -buffer_name hold_pad -net_name hold_pad_net]
  foreach flavour {SL L R} {
    replace_cell $buffer BUFx2_ASAP7_75t_$flavour
    set score [slack_score $pin]
    if {$score > $best_score} {
      set best_score $score
      set best "buffer BUFx2_ASAP7_75t_$flavour"
    }
  }

  # Keep the best
  lassign $best kind master
  if {$kind eq "buffer"} {
    replace_cell $buffer $master
  } else {
    remove_pad $buffer $pin
    if {$kind eq "driver"} {
      replace_cell $driver $master
    }
  }
  if {$kind ne "none"} {
    puts "route: [get_full_name $pin] hold [format %.1f $hold], setup [format %.1f $setup]: $kind $master leaves [format %.1f $best_score]"
    incr padded
  }
}
puts "route: $padded registers padded by hand"

detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_hold.rpt
check_placement -verbose

# Write the guides again, since the stock step wrote them before this hook
write_guides $::env(RESULTS_DIR)/route.guide
