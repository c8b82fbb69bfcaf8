# Macro clock pins onto the register tree

set block [ord::get_db_block]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# A leaf net qualifies if buffers and inverters alone lead back to the
# macro's own clock net, so that no clock gate lies between
proc on_clock {net root} {
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[$net getName] eq $root} {
      return 1
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return 0
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
      return 0
    }
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return 0
    }
    set net [$input getNet]
  }
  return 0
}

# Give each macro a buffer of its own beside the nearest leaf of its
# clock's register tree, driven from that leaf's parent net. A macro clock
# pin loads a net like forty flops, and hung on the leaf itself it made
# the leaf's registers up to 70 ps late after routing.
set index 0
foreach entry $::sram_clock_pins {
  lassign $entry name root
  set inst [$block findInst $name]
  set pin [$inst findITerm clk]
  lassign [$pin getAvgXY] found x y
  set best NULL
  set best_distance 1e18
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set leaf 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getInst] isCore] && [[[$iterm getInst] getMaster] isSequential]} {
        set leaf 1
        break
      }
    }
    if {!$leaf || ![on_clock $net $root]} {
      continue
    }
    lassign [[$driver getInst] getLocation] driver_x driver_y
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    error "cts: no leaf of the register tree of $root for $name"
  }

  # Copy the leaf's buffer onto the leaf's parent net
  set leaf_buffer [[driver_of $best] getInst]
  set parent [[$leaf_buffer findITerm A] getNet]
  set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] macro_clock_buffer_$index]
  set clock_net [odb::dbNet_create $block macro_clock_$index]
  $clock_net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $clock_net
  $pin connect $clock_net
  $buffer setLocation {*}[$leaf_buffer getLocation]
  $buffer setPlacementStatus PLACED
  puts "cts: $name clocked by [$buffer getName] ([[$leaf_buffer getMaster] getName]) from [$parent getName], beside [$leaf_buffer getName] [format %.1f [expr {$best_distance / 1000.0}]] um away"
  incr index
}
global_connect

# Time with the tree from here on, against the committed constraints,
# whose port budgets follow the mean clock arrival at the port registers
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Repair setup first, then hold on its own. Repaired together, the hold
# buffers were taken back whenever the port paths' setup ended a few ps
# worse, and the descriptor registers kept their hold misses.
repair_timing_helper -setup
repair_timing_helper -hold
detailed_placement
check_placement -verbose
