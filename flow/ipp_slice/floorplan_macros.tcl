# Macro band placement

source $::env(FLOORPLAN_DATA)

set block [ord::get_db_block]

# Find each slot's macro by its master and hierarchy name, matched
# without the escapes of the netlist's bus brackets
set taken {}
foreach slot $::floorplan_macros {
  lassign $slot role master pattern orient x y
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master} {
      continue
    }
    if {[string match $pattern [string map {\\ ""} [$inst getName]]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "macro slot $role: [llength $found] instances of $master match $pattern"
  }
  set inst [lindex $found 0]
  if {[lsearch -exact $taken [$inst getName]] >= 0} {
    error "macro slot $role: [$inst getName] already has a slot"
  }
  lappend taken [$inst getName]

  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  $inst setPlacementStatus FIRM
  puts "macro: $role [$inst getName] $orient at $x $y"
}

# Every macro must have a slot
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [lsearch -exact $taken [$inst getName]] < 0} {
    error "macro [$inst getName] has no slot in the floorplan"
  }
}
