# Hold buffers of one stage database of the top

read_db $::env(HOLD_DB)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set stage $::env(HOLD_STAGE)

# List each hold buffer with its master and place
set dump [open $::env(HOLD_OUT) w]
puts $dump "# hold buffers of the top in stage $stage, flow/srcfirst/hold_stages.tcl"
set count 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match hold* $name] && ![string match scan_in_pad_* $name]} {
    continue
  }
  lassign [$inst getLocation] x y
  puts $dump [format "cell\t%s\tstage=%s\tmaster=%s\tx=%.3f\ty=%.3f" $name $stage [[$inst getMaster] getName] \
    [expr {double($x) / $micron}] [expr {double($y) / $micron}]]
  incr count
}
puts $dump [format "end\tstage=%s\tcells=%d\tinstances=%d" $stage $count [llength [$block getInsts]]]
close $dump
puts "hold: $count hold buffers in stage $stage"
