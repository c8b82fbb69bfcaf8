# Scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
source [file join [file dirname [info script]] scan_clock.tcl]

# Swap the core and APB flops for their scan twins under the same names; the
# TAP's flops stay plain, because the TAP must keep its state while the
# chains shift. Scan inputs stay open until the chains are stitched.
set swapped {clk 0 pclk 0}
set kept 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([0-9]+)_(ASAP7_75t_[A-Z]+)$} $master -> drive flavour]} {
    continue
  }
  set clock [scan_clock_port [[$inst findITerm CLK] getNet]]
  if {$clock eq "tck"} {
    incr kept
    continue
  }
  if {$clock ni {clk pclk}} {
    error "scan: [$inst getName] is clocked from no known port"
  }
  set twin [$db findMaster SDFHx${drive}_$flavour]
  if {$twin eq "NULL"} {
    error "scan: no scan twin for $master"
  }
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $scan_enable
  dict incr swapped $clock
}

# Refuse any other flop, which would fall out of the chains
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match DFF* $master] && ![string match DFFHQN* $master]} {
    error "scan: [$inst getName] is a $master, which has no scan twin here"
  }
}
puts "scan: [dict get $swapped clk] core and [dict get $swapped pclk] APB flops swapped to scan flops, $kept TAP flops kept"
