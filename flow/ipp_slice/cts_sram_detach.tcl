# Macro clock pins off the tree

# The tree builder puts macros on a tree of their own, clocked well ahead
# of the registers that launch and capture their data; take their clock
# pins off until the register tree stands
set block [ord::get_db_block]
set ::sram_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set iterm [$inst findITerm clk]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    error "cts: [$inst getName] has no clock"
  }
  lappend ::sram_clock_pins [list [$inst getName] [$net getName]]
  $iterm disconnect
}
puts "cts: [llength $::sram_clock_pins] macro clock pins held off the tree"
