# Mousebird-IPP top sign-off configuration
include = "signoff/ipp_top.limits.toml"
design = "design.json"

[files]
synth = "build/ipp_top/synth/ipp_top.v"
def = "build/ipp_top/eco/ipp_top.def"
gds = "build/ipp_top/eco/ipp_top.gds"

# Modes, the first is the main one
[[mode]]
name = "func"
sdc = ["constraints/ipp_top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ipp_top/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/ipp_top/capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/ipp_top/mbist.sdc"]

# Core and APB ports keep their functional budgets while shifting
[[timing.port]]
name = ["dsc_*", "dec_*"]
modes = ["shift"]
input_ns = [0.0, 0.364]
output_ns = [0.0, 0.409]

[[timing.port]]
name = ["apb_*"]
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# Core reset from a register of the chip's reset controller
[[timing.port]]
name = ["rst_n"]
input_pct = [0.0, 50.0]

# TAP: the tester drives on the falling edge, and tdo leaves on the falling edge
[[timing.port]]
name = ["tms", "tdi"]
input_pct = [0.0, 50.0]

[[timing.port]]
name = ["tdo"]
output_pct = [0.0, 25.0]

# Scan pins against clk; scan_out leaves a lockup latch that opens on the falling edge
[[timing.port]]
name = ["scan_in*"]
input_pct = [0.0, 20.0]

[[timing.port]]
name = ["scan_out*"]
output_pct = [0.0, 10.0]

# Drivers and loads at every pin
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Folder of the hardened slice's views, which the slice's flow writes, and the
# slice's own whole sign-off run on them
[vars]
slice_views = "build/ipp_slice/final"
slice_report = "build/signoff/ipp_slice/report.json"
# Power workload: the run and its window. Full-rate routed 80-byte traffic is
# heavier than all-macro MBIST (test=mbist from mbist_window_start_ns to
# mbist_window_end_ns), which is measured by setting these with -D.
power_run = "test=workload"
power_from = "traffic_start_ns"
power_to = "traffic_end_ns"

[[macro]]
name = "ipp_slice"
lef = "$slice_views/ipp_slice.lef"
gds = "$slice_views/ipp_slice.gds"
report = "$slice_report"
lib = { slow = "$slice_views/ipp_slice_slow.lib", typical = "$slice_views/ipp_slice_typ.lib", fast = "$slice_views/ipp_slice_fast.lib" }

# SRAMs inside the slice, with the project's own simulation models
[[macro]]
name = "fakeram7_256x32"
model = ["sim/macros/fakeram7_256x32.v"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/macros/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["sim/macros/fakeram7_128x64.v"]

# Scan is stitched after global placement. Each slice's scan input then
# comes from the top's last lockup latch in place of the scan pin, and the
# slice reads it only while its scan_en is high.
[[inserted]]
hold = { scan_en = 0, test_mode = 0, "ipp_slice/scan_in" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after global placement, and they rewire the slices' scan inputs"

[[allow]]
what = "latch"
names = ["*lockup*"]
reason = "lockup latches hold shift data for half a cycle where a chain changes clock or enters a slice"

# Crossings between clk, pclk and tck
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_slave.write_request", "u_apb_slave.read_request"]
reason = "APB request levels into the core clock, held until acknowledged"

[[crossing]]
scheme = "synchroniser"
from = ["u_broadcaster.write_ack", "u_counter_read.read_ack", "u_core_reset.core_held"]
reason = "acknowledge and core reset levels into the APB clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_tap.start_flag"]
gated_by = ["test_mode"]
reason = "MBIST start flag into the core clock, forced low in test mode"

[[crossing]]
scheme = "synchroniser"
from = ["u_mbist_sequencer.running", "u_mbist_sequencer.done"]
reason = "MBIST state levels into the TAP clock"

[[crossing]]
scheme = "qualified"
from = ["u_apb_slave.write_table", "u_apb_slave.write_address", "u_apb_slave.data_low", "u_apb_slave.data_high", "u_apb_slave.read_slice", "u_apb_slave.read_event"]
reason = "staged table write and counter select, held while the request is high"

[[crossing]]
scheme = "qualified"
from = ["u_counter_read.read_data"]
reason = "counter copy, held while the acknowledge is high"

[[crossing]]
scheme = "qualified"
from = ["u_mbist_sequencer.any_fail", "u_mbist_sequencer.fail_flags", "u_mbist_sequencer.first_address", "u_mbist_sequencer.first_index"]
to = ["u_tap.data_shift"]
reason = "MBIST results, held from done until the next core reset"

# Power on that workload, fed at the M9 straps under each bump.
# The feed points are those that flow/floorplan_top.py writes for the current floorplan.
[power]
workload = "$power_run"
from_ns = "$power_from"
to_ns = "$power_to"
sources.VDD = [
  ["M9", 22.94, 24.065], ["M9", 29.42, 24.065], ["M9", 22.94, 124.065], ["M9", 29.42, 124.065],
  ["M9", 22.94, 224.065], ["M9", 29.42, 224.065], ["M9", 68.3, 74.065], ["M9", 74.78, 74.065],
  ["M9", 81.26, 74.065], ["M9", 68.3, 174.065], ["M9", 74.78, 174.065], ["M9", 81.26, 174.065],
  ["M9", 120.14, 24.065], ["M9", 126.62, 24.065], ["M9", 133.1, 24.065], ["M9", 120.14, 124.065],
  ["M9", 126.62, 124.065], ["M9", 133.1, 124.065], ["M9", 120.14, 224.065], ["M9", 126.62, 224.065],
  ["M9", 133.1, 224.065], ["M9", 171.98, 74.065], ["M9", 178.46, 74.065], ["M9", 171.98, 174.065],
  ["M9", 178.46, 174.065], ["M9", 223.82, 24.065], ["M9", 230.3, 24.065], ["M9", 223.82, 124.065],
  ["M9", 230.3, 124.065], ["M9", 223.82, 224.065], ["M9", 230.3, 224.065], ["M9", 269.18, 74.065],
  ["M9", 275.66, 74.065], ["M9", 282.14, 74.065], ["M9", 269.18, 174.065], ["M9", 275.66, 174.065],
  ["M9", 282.14, 174.065], ["M9", 321.02, 24.065], ["M9", 327.5, 24.065], ["M9", 321.02, 124.065],
  ["M9", 327.5, 124.065], ["M9", 321.02, 224.065], ["M9", 327.5, 224.065], ["M9", 372.86, 74.065],
  ["M9", 379.34, 74.065], ["M9", 372.86, 174.065], ["M9", 379.34, 174.065], ["M9", 418.22, 24.065],
  ["M9", 424.7, 24.065], ["M9", 431.18, 24.065], ["M9", 418.22, 124.065], ["M9", 424.7, 124.065],
  ["M9", 431.18, 124.065], ["M9", 418.22, 224.065], ["M9", 424.7, 224.065], ["M9", 431.18, 224.065],
  ["M9", 470.06, 74.065], ["M9", 476.54, 74.065], ["M9", 483.02, 74.065], ["M9", 470.06, 174.065],
  ["M9", 476.54, 174.065], ["M9", 483.02, 174.065],
]
sources.VSS = [
  ["M9", 19.7, 74.065], ["M9", 26.18, 74.065], ["M9", 32.66, 74.065], ["M9", 19.7, 174.065],
  ["M9", 26.18, 174.065], ["M9", 32.66, 174.065], ["M9", 71.54, 24.065], ["M9", 78.02, 24.065],
  ["M9", 71.54, 124.065], ["M9", 78.02, 124.065], ["M9", 71.54, 224.065], ["M9", 78.02, 224.065],
  ["M9", 123.38, 74.065], ["M9", 129.86, 74.065], ["M9", 123.38, 174.065], ["M9", 129.86, 174.065],
  ["M9", 168.74, 24.065], ["M9", 175.22, 24.065], ["M9", 181.7, 24.065], ["M9", 168.74, 124.065],
  ["M9", 175.22, 124.065], ["M9", 181.7, 124.065], ["M9", 168.74, 224.065], ["M9", 175.22, 224.065],
  ["M9", 181.7, 224.065], ["M9", 220.58, 74.065], ["M9", 227.06, 74.065], ["M9", 233.54, 74.065],
  ["M9", 220.58, 174.065], ["M9", 227.06, 174.065], ["M9", 233.54, 174.065], ["M9", 272.42, 24.065],
  ["M9", 278.9, 24.065], ["M9", 272.42, 124.065], ["M9", 278.9, 124.065], ["M9", 272.42, 224.065],
  ["M9", 278.9, 224.065], ["M9", 317.78, 74.065], ["M9", 324.26, 74.065], ["M9", 330.74, 74.065],
  ["M9", 317.78, 174.065], ["M9", 324.26, 174.065], ["M9", 330.74, 174.065], ["M9", 369.62, 24.065],
  ["M9", 376.1, 24.065], ["M9", 382.58, 24.065], ["M9", 369.62, 124.065], ["M9", 376.1, 124.065],
  ["M9", 382.58, 124.065], ["M9", 369.62, 224.065], ["M9", 376.1, 224.065], ["M9", 382.58, 224.065],
  ["M9", 421.46, 74.065], ["M9", 427.94, 74.065], ["M9", 421.46, 174.065], ["M9", 427.94, 174.065],
  ["M9", 473.3, 24.065], ["M9", 479.78, 24.065], ["M9", 473.3, 124.065], ["M9", 479.78, 124.065],
  ["M9", 473.3, 224.065], ["M9", 479.78, 224.065],
]

[[coverage.exclude]]
module = "ipp_event_counters"
text = ["default: selected = 32'd0;"]
reason = "the APB slave decodes only events 0 to 4, so no other event select reaches the counters"
