# Fast port registers

# The descriptor and decision links leave 100 ps from the clock to the
# pin and 150 ps from the pin, and the 5% derates on a 220 ps tree take a
# quarter of that. Scan flops are kept from the repair, so pick them here:
# the strongest SLVT flop at each output, and the SLVT flop of the same
# drive at each input, whose shorter setup widens the window between
# setup at the slow corner and hold at the fast one.
set block [ord::get_db_block]

proc swap_flavour {inst master} {
  if {[[$inst getMaster] getName] eq $master} {
    return 0
  }
  $inst swapMaster [[ord::get_db] findMaster $master]
  return 1
}

# Swap the registers that drive the link outputs
set outputs 0
foreach pin [get_fanin -to [get_ports {dsc_ready dec_valid dec_data[*]}] -flat -startpoints_only] {
  set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
  if {$inst ne "NULL" && [string match SDFH* [[$inst getMaster] getName]]} {
    incr outputs [swap_flavour $inst SDFHx4_ASAP7_75t_SL]
  }
}

# Swap the registers that the link inputs reach
set inputs 0
foreach pin [get_fanout -from [get_ports {dsc_valid dsc_data[*] dec_ready}] -flat -endpoints_only] {
  set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
  if {$inst eq "NULL"} {
    continue
  }
  set master [[$inst getMaster] getName]
  if {[regexp {^(SDFHx[0-9]+)_ASAP7_75t_[A-Z]+$} $master -> base] && $base ne "SDFHx4"} {
    incr inputs [swap_flavour $inst ${base}_ASAP7_75t_SL]
  }
}
puts "cts: $outputs output and $inputs input link registers swapped to SLVT scan flops"
