# Shift-mode hold repair trial at a chosen margin

# Read both corners' cells and the slice's views, then a routed database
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
  read_liberty -corner $corner $::env(ECO_SLICE_DIR)/ipp_slice_$corner.lib
}
read_db $::env(ECO_DB)
source $::env(ECO_WIRE_RC)
source $::env(PNR_HOOKS)

# Extract, then read the shift mode's constraints, as the ECO's shift session does
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
extract_wires $rules
set ::clock_tree_built 1
read_sdc $::env(ECO_SHIFT_SDC)
set_propagated_clock [all_clocks]
set before [llength [get_cells -quiet hold*]]
puts "eco: margin $::env(ECO_MARGIN) ps, shift mode hold [sta::format_time [sta::worst_slack_cmd min] 1] ps before repair, $before hold cells"

# Pad hold on the routed wires with the fillers out, and write the result with its wires
remove_fillers
repair_routed $rules 0 $::env(ECO_MARGIN) 2
extract_wires $rules
set added [expr {[llength [get_cells -quiet hold*]] - $before}]
puts "eco: margin $::env(ECO_MARGIN) ps, shift mode hold [sta::format_time [sta::worst_slack_cmd min] 1] ps after repair, $added hold cells added"
write_db $::env(ECO_OUT).odb
write_spef $::env(ECO_OUT).spef
