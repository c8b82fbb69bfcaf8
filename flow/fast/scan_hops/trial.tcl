# Scan stitch trial on a placed top

# Read both corners' cells and the slice's views, then the placed database
set kit $::env(PLATFORM_DIR)/lib/NLDM
define_corners slow fast
foreach corner {slow fast} tag {SS FF} {
  foreach flavour {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
      foreach lib [glob $kit/asap7sc7p5t_${group}_${flavour}_${tag}_nldm_*] {
        if {[regexp {_(211120|220122|220123)\.lib} $lib]} {
          read_liberty -corner $corner $lib
        }
      }
    }
  }
  read_liberty -corner $corner $::env(TRIAL_SLICE_DIR)/ipp_slice_$corner.lib
}
read_db $::env(TRIAL_DB)
set block [ord::get_db_block]
set flow_dir $::env(TRIAL_FLOW_DIR)
source $flow_dir/wire_rc.tcl
puts "trial: $::env(TRIAL_DB), [llength [$block getInsts]] instances"

# Find the pin that drives a net
proc trial_net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Find the net that feeds a chain's first scan input, behind the port's buffers
proc trial_head {net} {
  for {set step 0} {$step < 20} {incr step} {
    set next NULL
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[string match SDF* [$master getName]] && [[$iterm getMTerm] getName] eq "SI"} {
        return $net
      }
      if {[string match BUF* [$master getName]] && [[$iterm getMTerm] getName] eq "A"} {
        set next [[[$iterm getInst] findITerm Y] getNet]
      }
    }
    if {$next eq "NULL"} {
      break
    }
    set net $next
  }
  error "trial: no scan input behind [$net getName]"
}

# Take the released chains apart. The scan inputs are opened, the lockups and
# scan output buffers removed, and each slice's scan input goes back on the
# net of its scan pin.
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ipp_slice"} {
    regexp {(\d+)[^0-9]*$} [$inst getName] - index
    dict set slices $index $inst
  }
}
set heads {}
for {set chain 0} {$chain < 8} {incr chain} {
  dict set heads $chain [trial_head [[$block findBTerm "scan_in\[$chain\]"] getNet]]
}
set opened 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    [$inst findITerm SI] disconnect
    incr opened
  }
}
for {set chain 0} {$chain < 8} {incr chain} {
  foreach tag {apb core} {
    set latch [$block findInst scan_lockup_${tag}_$chain]
    if {$latch eq "NULL"} {
      error "trial: no lockup scan_lockup_${tag}_$chain"
    }
    odb::dbInst_destroy $latch
    set net [$block findNet scan_${tag}_out_$chain]
    if {$net ne "NULL" && [llength [$net getITerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
  set slice_in [[dict get $slices $chain] findITerm scan_in]
  $slice_in disconnect
  $slice_in connect [dict get $heads $chain]

  set port [$block findBTerm "scan_out\[$chain\]"]
  set port_net [$port getNet]
  set buffer [[trial_net_driver $port_net] getInst]
  if {![string match scan_out_buffer_${chain}* [$buffer getName]]} {
    error "trial: scan_out\[$chain\] is driven by [$buffer getName]"
  }
  set slice_net [[$buffer findITerm A] getNet]
  odb::dbInst_destroy $buffer
  $port disconnect
  odb::dbNet_destroy $port_net
  $port connect $slice_net
}
puts "trial: $opened scan inputs opened, 16 lockups and 8 scan output buffers removed"

# Stitch again from inside a procedure, as the flow sources its hooks, then
# release the regions and legalize
proc trial_hook {path} {
  source $path
}
trial_hook $::env(TRIAL_STITCH)
source $flow_dir/place_release.tcl
detailed_placement
check_placement
write_db $::env(TRIAL_OUT)/stitched.odb

# Build the top's own tree as the flow's tree step does, with the slices held
# off it. The trunk and its balance delay every top register alike, and timing
# repair leaves the tree alone, so all three are left out.
set mode func
source $::env(TRIAL_CLOCKS)
source $flow_dir/cts_detach.tcl
set_dont_use $::env(DONT_USE_CELLS)
repair_clock_inverters
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets
estimate_parasitics -placement
detailed_placement
check_placement
write_db $::env(TRIAL_OUT)/tree.odb
puts "trial: stitched and tree databases written to $::env(TRIAL_OUT)"
