# Slice clock pins off the tree

# Take the slices' clock pins off the clock net, so that the tree builder
# balances the top's own registers and clock gates alone; the trunk joins
# the slices to the clock pin once the tree stands
set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]
set ::slice_clock_pins {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    regexp {(\d+)[^0-9]*$} [$inst getName] - index
    dict set ::slice_clock_pins $index $iterm
    $iterm disconnect
  }
}
if {[lsort -integer [dict keys $::slice_clock_pins]] ne {0 1 2 3 4 5 6 7}} {
  error "cts: the clock reaches slices [dict keys $::slice_clock_pins], not 0 to 7"
}
puts "cts: [dict size $::slice_clock_pins] slice clock pins held off the tree"
