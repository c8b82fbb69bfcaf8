# Mousebird-IPP top sign-off, settings of the 1.2 GHz grade

# Release 2.0's settings and bump feed points, with the grade's constraints

# Modes, the first is the main one
[[mode]]
name = "func"
sdc = ["constraints/fast/ipp_top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fast/ipp_top/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/fast/ipp_top/capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/fast/ipp_top/mbist.sdc"]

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

[vars]
# Power workload window; the run (power_run) is each configuration's own.
# Full-rate routed 80-byte traffic is heavier than all-macro MBIST
# (test=mbist from mbist_window_start_ns to mbist_window_end_ns), which is
# measured by setting these with -D.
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

# Power on that workload, fed at the M9 straps under each bump, every 2 um
# along each strap's overlap with the 16 um pad. The feed points are those
# that flow/compact/floorplan_top.py writes for the derivative's floorplan
# (build/ipp_top_fast/floorplan/supply_sources.toml), copied here by
# scripts/splice_sources.py, which make checks-fast runs with --check.
[power]
workload = "$power_run"
from_ns = "$power_from"
to_ns = "$power_to"
sources.VDD = [
  ["M9", 16.76, 4.105], ["M9", 16.76, 6.105], ["M9", 16.76, 8.105], ["M9", 16.76, 10.105],
  ["M9", 16.76, 12.105], ["M9", 16.76, 14.105], ["M9", 16.76, 16.105], ["M9", 16.76, 18.105],
  ["M9", 23.24, 4.105], ["M9", 23.24, 6.105], ["M9", 23.24, 8.105], ["M9", 23.24, 10.105],
  ["M9", 23.24, 12.105], ["M9", 23.24, 14.105], ["M9", 23.24, 16.105], ["M9", 23.24, 18.105],
  ["M9", 16.76, 104.105], ["M9", 16.76, 106.105], ["M9", 16.76, 108.105], ["M9", 16.76, 110.105],
  ["M9", 16.76, 112.105], ["M9", 16.76, 114.105], ["M9", 16.76, 116.105], ["M9", 16.76, 118.105],
  ["M9", 23.24, 104.105], ["M9", 23.24, 106.105], ["M9", 23.24, 108.105], ["M9", 23.24, 110.105],
  ["M9", 23.24, 112.105], ["M9", 23.24, 114.105], ["M9", 23.24, 116.105], ["M9", 23.24, 118.105],
  ["M9", 16.76, 204.105], ["M9", 16.76, 206.105], ["M9", 16.76, 208.105], ["M9", 16.76, 210.105],
  ["M9", 16.76, 212.105], ["M9", 16.76, 214.105], ["M9", 16.76, 216.105], ["M9", 16.76, 218.105],
  ["M9", 23.24, 204.105], ["M9", 23.24, 206.105], ["M9", 23.24, 208.105], ["M9", 23.24, 210.105],
  ["M9", 23.24, 212.105], ["M9", 23.24, 214.105], ["M9", 23.24, 216.105], ["M9", 23.24, 218.105],
  ["M9", 62.12, 54.105], ["M9", 62.12, 56.105], ["M9", 62.12, 58.105], ["M9", 62.12, 60.105],
  ["M9", 62.12, 62.105], ["M9", 62.12, 64.105], ["M9", 62.12, 66.105], ["M9", 62.12, 68.105],
  ["M9", 68.6, 54.105], ["M9", 68.6, 56.105], ["M9", 68.6, 58.105], ["M9", 68.6, 60.105],
  ["M9", 68.6, 62.105], ["M9", 68.6, 64.105], ["M9", 68.6, 66.105], ["M9", 68.6, 68.105],
  ["M9", 75.08, 54.105], ["M9", 75.08, 56.105], ["M9", 75.08, 58.105], ["M9", 75.08, 60.105],
  ["M9", 75.08, 62.105], ["M9", 75.08, 64.105], ["M9", 75.08, 66.105], ["M9", 75.08, 68.105],
  ["M9", 62.12, 154.105], ["M9", 62.12, 156.105], ["M9", 62.12, 158.105], ["M9", 62.12, 160.105],
  ["M9", 62.12, 162.105], ["M9", 62.12, 164.105], ["M9", 62.12, 166.105], ["M9", 62.12, 168.105],
  ["M9", 68.6, 154.105], ["M9", 68.6, 156.105], ["M9", 68.6, 158.105], ["M9", 68.6, 160.105],
  ["M9", 68.6, 162.105], ["M9", 68.6, 164.105], ["M9", 68.6, 166.105], ["M9", 68.6, 168.105],
  ["M9", 75.08, 154.105], ["M9", 75.08, 156.105], ["M9", 75.08, 158.105], ["M9", 75.08, 160.105],
  ["M9", 75.08, 162.105], ["M9", 75.08, 164.105], ["M9", 75.08, 166.105], ["M9", 75.08, 168.105],
  ["M9", 113.96, 4.105], ["M9", 113.96, 6.105], ["M9", 113.96, 8.105], ["M9", 113.96, 10.105],
  ["M9", 113.96, 12.105], ["M9", 113.96, 14.105], ["M9", 113.96, 16.105], ["M9", 113.96, 18.105],
  ["M9", 120.44, 4.105], ["M9", 120.44, 6.105], ["M9", 120.44, 8.105], ["M9", 120.44, 10.105],
  ["M9", 120.44, 12.105], ["M9", 120.44, 14.105], ["M9", 120.44, 16.105], ["M9", 120.44, 18.105],
  ["M9", 126.92, 4.105], ["M9", 126.92, 6.105], ["M9", 126.92, 8.105], ["M9", 126.92, 10.105],
  ["M9", 126.92, 12.105], ["M9", 126.92, 14.105], ["M9", 126.92, 16.105], ["M9", 126.92, 18.105],
  ["M9", 113.96, 104.105], ["M9", 113.96, 106.105], ["M9", 113.96, 108.105], ["M9", 113.96, 110.105],
  ["M9", 113.96, 112.105], ["M9", 113.96, 114.105], ["M9", 113.96, 116.105], ["M9", 113.96, 118.105],
  ["M9", 120.44, 104.105], ["M9", 120.44, 106.105], ["M9", 120.44, 108.105], ["M9", 120.44, 110.105],
  ["M9", 120.44, 112.105], ["M9", 120.44, 114.105], ["M9", 120.44, 116.105], ["M9", 120.44, 118.105],
  ["M9", 126.92, 104.105], ["M9", 126.92, 106.105], ["M9", 126.92, 108.105], ["M9", 126.92, 110.105],
  ["M9", 126.92, 112.105], ["M9", 126.92, 114.105], ["M9", 126.92, 116.105], ["M9", 126.92, 118.105],
  ["M9", 113.96, 204.105], ["M9", 113.96, 206.105], ["M9", 113.96, 208.105], ["M9", 113.96, 210.105],
  ["M9", 113.96, 212.105], ["M9", 113.96, 214.105], ["M9", 113.96, 216.105], ["M9", 113.96, 218.105],
  ["M9", 120.44, 204.105], ["M9", 120.44, 206.105], ["M9", 120.44, 208.105], ["M9", 120.44, 210.105],
  ["M9", 120.44, 212.105], ["M9", 120.44, 214.105], ["M9", 120.44, 216.105], ["M9", 120.44, 218.105],
  ["M9", 126.92, 204.105], ["M9", 126.92, 206.105], ["M9", 126.92, 208.105], ["M9", 126.92, 210.105],
  ["M9", 126.92, 212.105], ["M9", 126.92, 214.105], ["M9", 126.92, 216.105], ["M9", 126.92, 218.105],
  ["M9", 165.8, 54.105], ["M9", 165.8, 56.105], ["M9", 165.8, 58.105], ["M9", 165.8, 60.105],
  ["M9", 165.8, 62.105], ["M9", 165.8, 64.105], ["M9", 165.8, 66.105], ["M9", 165.8, 68.105],
  ["M9", 172.28, 54.105], ["M9", 172.28, 56.105], ["M9", 172.28, 58.105], ["M9", 172.28, 60.105],
  ["M9", 172.28, 62.105], ["M9", 172.28, 64.105], ["M9", 172.28, 66.105], ["M9", 172.28, 68.105],
  ["M9", 165.8, 154.105], ["M9", 165.8, 156.105], ["M9", 165.8, 158.105], ["M9", 165.8, 160.105],
  ["M9", 165.8, 162.105], ["M9", 165.8, 164.105], ["M9", 165.8, 166.105], ["M9", 165.8, 168.105],
  ["M9", 172.28, 154.105], ["M9", 172.28, 156.105], ["M9", 172.28, 158.105], ["M9", 172.28, 160.105],
  ["M9", 172.28, 162.105], ["M9", 172.28, 164.105], ["M9", 172.28, 166.105], ["M9", 172.28, 168.105],
  ["M9", 217.64, 4.105], ["M9", 217.64, 6.105], ["M9", 217.64, 8.105], ["M9", 217.64, 10.105],
  ["M9", 217.64, 12.105], ["M9", 217.64, 14.105], ["M9", 217.64, 16.105], ["M9", 217.64, 18.105],
  ["M9", 224.12, 4.105], ["M9", 224.12, 6.105], ["M9", 224.12, 8.105], ["M9", 224.12, 10.105],
  ["M9", 224.12, 12.105], ["M9", 224.12, 14.105], ["M9", 224.12, 16.105], ["M9", 224.12, 18.105],
  ["M9", 217.64, 104.105], ["M9", 217.64, 106.105], ["M9", 217.64, 108.105], ["M9", 217.64, 110.105],
  ["M9", 217.64, 112.105], ["M9", 217.64, 114.105], ["M9", 217.64, 116.105], ["M9", 217.64, 118.105],
  ["M9", 224.12, 104.105], ["M9", 224.12, 106.105], ["M9", 224.12, 108.105], ["M9", 224.12, 110.105],
  ["M9", 224.12, 112.105], ["M9", 224.12, 114.105], ["M9", 224.12, 116.105], ["M9", 224.12, 118.105],
  ["M9", 217.64, 204.105], ["M9", 217.64, 206.105], ["M9", 217.64, 208.105], ["M9", 217.64, 210.105],
  ["M9", 217.64, 212.105], ["M9", 217.64, 214.105], ["M9", 217.64, 216.105], ["M9", 217.64, 218.105],
  ["M9", 224.12, 204.105], ["M9", 224.12, 206.105], ["M9", 224.12, 208.105], ["M9", 224.12, 210.105],
  ["M9", 224.12, 212.105], ["M9", 224.12, 214.105], ["M9", 224.12, 216.105], ["M9", 224.12, 218.105],
  ["M9", 263.0, 54.105], ["M9", 263.0, 56.105], ["M9", 263.0, 58.105], ["M9", 263.0, 60.105],
  ["M9", 263.0, 62.105], ["M9", 263.0, 64.105], ["M9", 263.0, 66.105], ["M9", 263.0, 68.105],
  ["M9", 269.48, 54.105], ["M9", 269.48, 56.105], ["M9", 269.48, 58.105], ["M9", 269.48, 60.105],
  ["M9", 269.48, 62.105], ["M9", 269.48, 64.105], ["M9", 269.48, 66.105], ["M9", 269.48, 68.105],
  ["M9", 275.96, 54.105], ["M9", 275.96, 56.105], ["M9", 275.96, 58.105], ["M9", 275.96, 60.105],
  ["M9", 275.96, 62.105], ["M9", 275.96, 64.105], ["M9", 275.96, 66.105], ["M9", 275.96, 68.105],
  ["M9", 263.0, 154.105], ["M9", 263.0, 156.105], ["M9", 263.0, 158.105], ["M9", 263.0, 160.105],
  ["M9", 263.0, 162.105], ["M9", 263.0, 164.105], ["M9", 263.0, 166.105], ["M9", 263.0, 168.105],
  ["M9", 269.48, 154.105], ["M9", 269.48, 156.105], ["M9", 269.48, 158.105], ["M9", 269.48, 160.105],
  ["M9", 269.48, 162.105], ["M9", 269.48, 164.105], ["M9", 269.48, 166.105], ["M9", 269.48, 168.105],
  ["M9", 275.96, 154.105], ["M9", 275.96, 156.105], ["M9", 275.96, 158.105], ["M9", 275.96, 160.105],
  ["M9", 275.96, 162.105], ["M9", 275.96, 164.105], ["M9", 275.96, 166.105], ["M9", 275.96, 168.105],
  ["M9", 314.84, 4.105], ["M9", 314.84, 6.105], ["M9", 314.84, 8.105], ["M9", 314.84, 10.105],
  ["M9", 314.84, 12.105], ["M9", 314.84, 14.105], ["M9", 314.84, 16.105], ["M9", 314.84, 18.105],
  ["M9", 321.32, 4.105], ["M9", 321.32, 6.105], ["M9", 321.32, 8.105], ["M9", 321.32, 10.105],
  ["M9", 321.32, 12.105], ["M9", 321.32, 14.105], ["M9", 321.32, 16.105], ["M9", 321.32, 18.105],
  ["M9", 327.8, 4.105], ["M9", 327.8, 6.105], ["M9", 327.8, 8.105], ["M9", 327.8, 10.105],
  ["M9", 327.8, 12.105], ["M9", 327.8, 14.105], ["M9", 327.8, 16.105], ["M9", 327.8, 18.105],
  ["M9", 314.84, 104.105], ["M9", 314.84, 106.105], ["M9", 314.84, 108.105], ["M9", 314.84, 110.105],
  ["M9", 314.84, 112.105], ["M9", 314.84, 114.105], ["M9", 314.84, 116.105], ["M9", 314.84, 118.105],
  ["M9", 321.32, 104.105], ["M9", 321.32, 106.105], ["M9", 321.32, 108.105], ["M9", 321.32, 110.105],
  ["M9", 321.32, 112.105], ["M9", 321.32, 114.105], ["M9", 321.32, 116.105], ["M9", 321.32, 118.105],
  ["M9", 327.8, 104.105], ["M9", 327.8, 106.105], ["M9", 327.8, 108.105], ["M9", 327.8, 110.105],
  ["M9", 327.8, 112.105], ["M9", 327.8, 114.105], ["M9", 327.8, 116.105], ["M9", 327.8, 118.105],
  ["M9", 314.84, 204.105], ["M9", 314.84, 206.105], ["M9", 314.84, 208.105], ["M9", 314.84, 210.105],
  ["M9", 314.84, 212.105], ["M9", 314.84, 214.105], ["M9", 314.84, 216.105], ["M9", 314.84, 218.105],
  ["M9", 321.32, 204.105], ["M9", 321.32, 206.105], ["M9", 321.32, 208.105], ["M9", 321.32, 210.105],
  ["M9", 321.32, 212.105], ["M9", 321.32, 214.105], ["M9", 321.32, 216.105], ["M9", 321.32, 218.105],
  ["M9", 327.8, 204.105], ["M9", 327.8, 206.105], ["M9", 327.8, 208.105], ["M9", 327.8, 210.105],
  ["M9", 327.8, 212.105], ["M9", 327.8, 214.105], ["M9", 327.8, 216.105], ["M9", 327.8, 218.105],
  ["M9", 366.68, 54.105], ["M9", 366.68, 56.105], ["M9", 366.68, 58.105], ["M9", 366.68, 60.105],
  ["M9", 366.68, 62.105], ["M9", 366.68, 64.105], ["M9", 366.68, 66.105], ["M9", 366.68, 68.105],
  ["M9", 373.16, 54.105], ["M9", 373.16, 56.105], ["M9", 373.16, 58.105], ["M9", 373.16, 60.105],
  ["M9", 373.16, 62.105], ["M9", 373.16, 64.105], ["M9", 373.16, 66.105], ["M9", 373.16, 68.105],
  ["M9", 366.68, 154.105], ["M9", 366.68, 156.105], ["M9", 366.68, 158.105], ["M9", 366.68, 160.105],
  ["M9", 366.68, 162.105], ["M9", 366.68, 164.105], ["M9", 366.68, 166.105], ["M9", 366.68, 168.105],
  ["M9", 373.16, 154.105], ["M9", 373.16, 156.105], ["M9", 373.16, 158.105], ["M9", 373.16, 160.105],
  ["M9", 373.16, 162.105], ["M9", 373.16, 164.105], ["M9", 373.16, 166.105], ["M9", 373.16, 168.105],
  ["M9", 412.04, 4.105], ["M9", 412.04, 6.105], ["M9", 412.04, 8.105], ["M9", 412.04, 10.105],
  ["M9", 412.04, 12.105], ["M9", 412.04, 14.105], ["M9", 412.04, 16.105], ["M9", 412.04, 18.105],
  ["M9", 418.52, 4.105], ["M9", 418.52, 6.105], ["M9", 418.52, 8.105], ["M9", 418.52, 10.105],
  ["M9", 418.52, 12.105], ["M9", 418.52, 14.105], ["M9", 418.52, 16.105], ["M9", 418.52, 18.105],
  ["M9", 425.0, 4.105], ["M9", 425.0, 6.105], ["M9", 425.0, 8.105], ["M9", 425.0, 10.105],
  ["M9", 425.0, 12.105], ["M9", 425.0, 14.105], ["M9", 425.0, 16.105], ["M9", 425.0, 18.105],
  ["M9", 412.04, 104.105], ["M9", 412.04, 106.105], ["M9", 412.04, 108.105], ["M9", 412.04, 110.105],
  ["M9", 412.04, 112.105], ["M9", 412.04, 114.105], ["M9", 412.04, 116.105], ["M9", 412.04, 118.105],
  ["M9", 418.52, 104.105], ["M9", 418.52, 106.105], ["M9", 418.52, 108.105], ["M9", 418.52, 110.105],
  ["M9", 418.52, 112.105], ["M9", 418.52, 114.105], ["M9", 418.52, 116.105], ["M9", 418.52, 118.105],
  ["M9", 425.0, 104.105], ["M9", 425.0, 106.105], ["M9", 425.0, 108.105], ["M9", 425.0, 110.105],
  ["M9", 425.0, 112.105], ["M9", 425.0, 114.105], ["M9", 425.0, 116.105], ["M9", 425.0, 118.105],
  ["M9", 412.04, 204.105], ["M9", 412.04, 206.105], ["M9", 412.04, 208.105], ["M9", 412.04, 210.105],
  ["M9", 412.04, 212.105], ["M9", 412.04, 214.105], ["M9", 412.04, 216.105], ["M9", 412.04, 218.105],
  ["M9", 418.52, 204.105], ["M9", 418.52, 206.105], ["M9", 418.52, 208.105], ["M9", 418.52, 210.105],
  ["M9", 418.52, 212.105], ["M9", 418.52, 214.105], ["M9", 418.52, 216.105], ["M9", 418.52, 218.105],
  ["M9", 425.0, 204.105], ["M9", 425.0, 206.105], ["M9", 425.0, 208.105], ["M9", 425.0, 210.105],
  ["M9", 425.0, 212.105], ["M9", 425.0, 214.105], ["M9", 425.0, 216.105], ["M9", 425.0, 218.105],
]
sources.VSS = [
  ["M9", 13.52, 54.105], ["M9", 13.52, 56.105], ["M9", 13.52, 58.105], ["M9", 13.52, 60.105],
  ["M9", 13.52, 62.105], ["M9", 13.52, 64.105], ["M9", 13.52, 66.105], ["M9", 13.52, 68.105],
  ["M9", 20.0, 54.105], ["M9", 20.0, 56.105], ["M9", 20.0, 58.105], ["M9", 20.0, 60.105],
  ["M9", 20.0, 62.105], ["M9", 20.0, 64.105], ["M9", 20.0, 66.105], ["M9", 20.0, 68.105],
  ["M9", 26.48, 54.105], ["M9", 26.48, 56.105], ["M9", 26.48, 58.105], ["M9", 26.48, 60.105],
  ["M9", 26.48, 62.105], ["M9", 26.48, 64.105], ["M9", 26.48, 66.105], ["M9", 26.48, 68.105],
  ["M9", 13.52, 154.105], ["M9", 13.52, 156.105], ["M9", 13.52, 158.105], ["M9", 13.52, 160.105],
  ["M9", 13.52, 162.105], ["M9", 13.52, 164.105], ["M9", 13.52, 166.105], ["M9", 13.52, 168.105],
  ["M9", 20.0, 154.105], ["M9", 20.0, 156.105], ["M9", 20.0, 158.105], ["M9", 20.0, 160.105],
  ["M9", 20.0, 162.105], ["M9", 20.0, 164.105], ["M9", 20.0, 166.105], ["M9", 20.0, 168.105],
  ["M9", 26.48, 154.105], ["M9", 26.48, 156.105], ["M9", 26.48, 158.105], ["M9", 26.48, 160.105],
  ["M9", 26.48, 162.105], ["M9", 26.48, 164.105], ["M9", 26.48, 166.105], ["M9", 26.48, 168.105],
  ["M9", 65.36, 4.105], ["M9", 65.36, 6.105], ["M9", 65.36, 8.105], ["M9", 65.36, 10.105],
  ["M9", 65.36, 12.105], ["M9", 65.36, 14.105], ["M9", 65.36, 16.105], ["M9", 65.36, 18.105],
  ["M9", 71.84, 4.105], ["M9", 71.84, 6.105], ["M9", 71.84, 8.105], ["M9", 71.84, 10.105],
  ["M9", 71.84, 12.105], ["M9", 71.84, 14.105], ["M9", 71.84, 16.105], ["M9", 71.84, 18.105],
  ["M9", 65.36, 104.105], ["M9", 65.36, 106.105], ["M9", 65.36, 108.105], ["M9", 65.36, 110.105],
  ["M9", 65.36, 112.105], ["M9", 65.36, 114.105], ["M9", 65.36, 116.105], ["M9", 65.36, 118.105],
  ["M9", 71.84, 104.105], ["M9", 71.84, 106.105], ["M9", 71.84, 108.105], ["M9", 71.84, 110.105],
  ["M9", 71.84, 112.105], ["M9", 71.84, 114.105], ["M9", 71.84, 116.105], ["M9", 71.84, 118.105],
  ["M9", 65.36, 204.105], ["M9", 65.36, 206.105], ["M9", 65.36, 208.105], ["M9", 65.36, 210.105],
  ["M9", 65.36, 212.105], ["M9", 65.36, 214.105], ["M9", 65.36, 216.105], ["M9", 65.36, 218.105],
  ["M9", 71.84, 204.105], ["M9", 71.84, 206.105], ["M9", 71.84, 208.105], ["M9", 71.84, 210.105],
  ["M9", 71.84, 212.105], ["M9", 71.84, 214.105], ["M9", 71.84, 216.105], ["M9", 71.84, 218.105],
  ["M9", 117.2, 54.105], ["M9", 117.2, 56.105], ["M9", 117.2, 58.105], ["M9", 117.2, 60.105],
  ["M9", 117.2, 62.105], ["M9", 117.2, 64.105], ["M9", 117.2, 66.105], ["M9", 117.2, 68.105],
  ["M9", 123.68, 54.105], ["M9", 123.68, 56.105], ["M9", 123.68, 58.105], ["M9", 123.68, 60.105],
  ["M9", 123.68, 62.105], ["M9", 123.68, 64.105], ["M9", 123.68, 66.105], ["M9", 123.68, 68.105],
  ["M9", 117.2, 154.105], ["M9", 117.2, 156.105], ["M9", 117.2, 158.105], ["M9", 117.2, 160.105],
  ["M9", 117.2, 162.105], ["M9", 117.2, 164.105], ["M9", 117.2, 166.105], ["M9", 117.2, 168.105],
  ["M9", 123.68, 154.105], ["M9", 123.68, 156.105], ["M9", 123.68, 158.105], ["M9", 123.68, 160.105],
  ["M9", 123.68, 162.105], ["M9", 123.68, 164.105], ["M9", 123.68, 166.105], ["M9", 123.68, 168.105],
  ["M9", 162.56, 4.105], ["M9", 162.56, 6.105], ["M9", 162.56, 8.105], ["M9", 162.56, 10.105],
  ["M9", 162.56, 12.105], ["M9", 162.56, 14.105], ["M9", 162.56, 16.105], ["M9", 162.56, 18.105],
  ["M9", 169.04, 4.105], ["M9", 169.04, 6.105], ["M9", 169.04, 8.105], ["M9", 169.04, 10.105],
  ["M9", 169.04, 12.105], ["M9", 169.04, 14.105], ["M9", 169.04, 16.105], ["M9", 169.04, 18.105],
  ["M9", 175.52, 4.105], ["M9", 175.52, 6.105], ["M9", 175.52, 8.105], ["M9", 175.52, 10.105],
  ["M9", 175.52, 12.105], ["M9", 175.52, 14.105], ["M9", 175.52, 16.105], ["M9", 175.52, 18.105],
  ["M9", 162.56, 104.105], ["M9", 162.56, 106.105], ["M9", 162.56, 108.105], ["M9", 162.56, 110.105],
  ["M9", 162.56, 112.105], ["M9", 162.56, 114.105], ["M9", 162.56, 116.105], ["M9", 162.56, 118.105],
  ["M9", 169.04, 104.105], ["M9", 169.04, 106.105], ["M9", 169.04, 108.105], ["M9", 169.04, 110.105],
  ["M9", 169.04, 112.105], ["M9", 169.04, 114.105], ["M9", 169.04, 116.105], ["M9", 169.04, 118.105],
  ["M9", 175.52, 104.105], ["M9", 175.52, 106.105], ["M9", 175.52, 108.105], ["M9", 175.52, 110.105],
  ["M9", 175.52, 112.105], ["M9", 175.52, 114.105], ["M9", 175.52, 116.105], ["M9", 175.52, 118.105],
  ["M9", 162.56, 204.105], ["M9", 162.56, 206.105], ["M9", 162.56, 208.105], ["M9", 162.56, 210.105],
  ["M9", 162.56, 212.105], ["M9", 162.56, 214.105], ["M9", 162.56, 216.105], ["M9", 162.56, 218.105],
  ["M9", 169.04, 204.105], ["M9", 169.04, 206.105], ["M9", 169.04, 208.105], ["M9", 169.04, 210.105],
  ["M9", 169.04, 212.105], ["M9", 169.04, 214.105], ["M9", 169.04, 216.105], ["M9", 169.04, 218.105],
  ["M9", 175.52, 204.105], ["M9", 175.52, 206.105], ["M9", 175.52, 208.105], ["M9", 175.52, 210.105],
  ["M9", 175.52, 212.105], ["M9", 175.52, 214.105], ["M9", 175.52, 216.105], ["M9", 175.52, 218.105],
  ["M9", 214.4, 54.105], ["M9", 214.4, 56.105], ["M9", 214.4, 58.105], ["M9", 214.4, 60.105],
  ["M9", 214.4, 62.105], ["M9", 214.4, 64.105], ["M9", 214.4, 66.105], ["M9", 214.4, 68.105],
  ["M9", 220.88, 54.105], ["M9", 220.88, 56.105], ["M9", 220.88, 58.105], ["M9", 220.88, 60.105],
  ["M9", 220.88, 62.105], ["M9", 220.88, 64.105], ["M9", 220.88, 66.105], ["M9", 220.88, 68.105],
  ["M9", 227.36, 54.105], ["M9", 227.36, 56.105], ["M9", 227.36, 58.105], ["M9", 227.36, 60.105],
  ["M9", 227.36, 62.105], ["M9", 227.36, 64.105], ["M9", 227.36, 66.105], ["M9", 227.36, 68.105],
  ["M9", 214.4, 154.105], ["M9", 214.4, 156.105], ["M9", 214.4, 158.105], ["M9", 214.4, 160.105],
  ["M9", 214.4, 162.105], ["M9", 214.4, 164.105], ["M9", 214.4, 166.105], ["M9", 214.4, 168.105],
  ["M9", 220.88, 154.105], ["M9", 220.88, 156.105], ["M9", 220.88, 158.105], ["M9", 220.88, 160.105],
  ["M9", 220.88, 162.105], ["M9", 220.88, 164.105], ["M9", 220.88, 166.105], ["M9", 220.88, 168.105],
  ["M9", 227.36, 154.105], ["M9", 227.36, 156.105], ["M9", 227.36, 158.105], ["M9", 227.36, 160.105],
  ["M9", 227.36, 162.105], ["M9", 227.36, 164.105], ["M9", 227.36, 166.105], ["M9", 227.36, 168.105],
  ["M9", 266.24, 4.105], ["M9", 266.24, 6.105], ["M9", 266.24, 8.105], ["M9", 266.24, 10.105],
  ["M9", 266.24, 12.105], ["M9", 266.24, 14.105], ["M9", 266.24, 16.105], ["M9", 266.24, 18.105],
  ["M9", 272.72, 4.105], ["M9", 272.72, 6.105], ["M9", 272.72, 8.105], ["M9", 272.72, 10.105],
  ["M9", 272.72, 12.105], ["M9", 272.72, 14.105], ["M9", 272.72, 16.105], ["M9", 272.72, 18.105],
  ["M9", 266.24, 104.105], ["M9", 266.24, 106.105], ["M9", 266.24, 108.105], ["M9", 266.24, 110.105],
  ["M9", 266.24, 112.105], ["M9", 266.24, 114.105], ["M9", 266.24, 116.105], ["M9", 266.24, 118.105],
  ["M9", 272.72, 104.105], ["M9", 272.72, 106.105], ["M9", 272.72, 108.105], ["M9", 272.72, 110.105],
  ["M9", 272.72, 112.105], ["M9", 272.72, 114.105], ["M9", 272.72, 116.105], ["M9", 272.72, 118.105],
  ["M9", 266.24, 204.105], ["M9", 266.24, 206.105], ["M9", 266.24, 208.105], ["M9", 266.24, 210.105],
  ["M9", 266.24, 212.105], ["M9", 266.24, 214.105], ["M9", 266.24, 216.105], ["M9", 266.24, 218.105],
  ["M9", 272.72, 204.105], ["M9", 272.72, 206.105], ["M9", 272.72, 208.105], ["M9", 272.72, 210.105],
  ["M9", 272.72, 212.105], ["M9", 272.72, 214.105], ["M9", 272.72, 216.105], ["M9", 272.72, 218.105],
  ["M9", 318.08, 54.105], ["M9", 318.08, 56.105], ["M9", 318.08, 58.105], ["M9", 318.08, 60.105],
  ["M9", 318.08, 62.105], ["M9", 318.08, 64.105], ["M9", 318.08, 66.105], ["M9", 318.08, 68.105],
  ["M9", 324.56, 54.105], ["M9", 324.56, 56.105], ["M9", 324.56, 58.105], ["M9", 324.56, 60.105],
  ["M9", 324.56, 62.105], ["M9", 324.56, 64.105], ["M9", 324.56, 66.105], ["M9", 324.56, 68.105],
  ["M9", 318.08, 154.105], ["M9", 318.08, 156.105], ["M9", 318.08, 158.105], ["M9", 318.08, 160.105],
  ["M9", 318.08, 162.105], ["M9", 318.08, 164.105], ["M9", 318.08, 166.105], ["M9", 318.08, 168.105],
  ["M9", 324.56, 154.105], ["M9", 324.56, 156.105], ["M9", 324.56, 158.105], ["M9", 324.56, 160.105],
  ["M9", 324.56, 162.105], ["M9", 324.56, 164.105], ["M9", 324.56, 166.105], ["M9", 324.56, 168.105],
  ["M9", 363.44, 4.105], ["M9", 363.44, 6.105], ["M9", 363.44, 8.105], ["M9", 363.44, 10.105],
  ["M9", 363.44, 12.105], ["M9", 363.44, 14.105], ["M9", 363.44, 16.105], ["M9", 363.44, 18.105],
  ["M9", 369.92, 4.105], ["M9", 369.92, 6.105], ["M9", 369.92, 8.105], ["M9", 369.92, 10.105],
  ["M9", 369.92, 12.105], ["M9", 369.92, 14.105], ["M9", 369.92, 16.105], ["M9", 369.92, 18.105],
  ["M9", 376.4, 4.105], ["M9", 376.4, 6.105], ["M9", 376.4, 8.105], ["M9", 376.4, 10.105],
  ["M9", 376.4, 12.105], ["M9", 376.4, 14.105], ["M9", 376.4, 16.105], ["M9", 376.4, 18.105],
  ["M9", 363.44, 104.105], ["M9", 363.44, 106.105], ["M9", 363.44, 108.105], ["M9", 363.44, 110.105],
  ["M9", 363.44, 112.105], ["M9", 363.44, 114.105], ["M9", 363.44, 116.105], ["M9", 363.44, 118.105],
  ["M9", 369.92, 104.105], ["M9", 369.92, 106.105], ["M9", 369.92, 108.105], ["M9", 369.92, 110.105],
  ["M9", 369.92, 112.105], ["M9", 369.92, 114.105], ["M9", 369.92, 116.105], ["M9", 369.92, 118.105],
  ["M9", 376.4, 104.105], ["M9", 376.4, 106.105], ["M9", 376.4, 108.105], ["M9", 376.4, 110.105],
  ["M9", 376.4, 112.105], ["M9", 376.4, 114.105], ["M9", 376.4, 116.105], ["M9", 376.4, 118.105],
  ["M9", 363.44, 204.105], ["M9", 363.44, 206.105], ["M9", 363.44, 208.105], ["M9", 363.44, 210.105],
  ["M9", 363.44, 212.105], ["M9", 363.44, 214.105], ["M9", 363.44, 216.105], ["M9", 363.44, 218.105],
  ["M9", 369.92, 204.105], ["M9", 369.92, 206.105], ["M9", 369.92, 208.105], ["M9", 369.92, 210.105],
  ["M9", 369.92, 212.105], ["M9", 369.92, 214.105], ["M9", 369.92, 216.105], ["M9", 369.92, 218.105],
  ["M9", 376.4, 204.105], ["M9", 376.4, 206.105], ["M9", 376.4, 208.105], ["M9", 376.4, 210.105],
  ["M9", 376.4, 212.105], ["M9", 376.4, 214.105], ["M9", 376.4, 216.105], ["M9", 376.4, 218.105],
  ["M9", 415.28, 54.105], ["M9", 415.28, 56.105], ["M9", 415.28, 58.105], ["M9", 415.28, 60.105],
  ["M9", 415.28, 62.105], ["M9", 415.28, 64.105], ["M9", 415.28, 66.105], ["M9", 415.28, 68.105],
  ["M9", 421.76, 54.105], ["M9", 421.76, 56.105], ["M9", 421.76, 58.105], ["M9", 421.76, 60.105],
  ["M9", 421.76, 62.105], ["M9", 421.76, 64.105], ["M9", 421.76, 66.105], ["M9", 421.76, 68.105],
  ["M9", 415.28, 154.105], ["M9", 415.28, 156.105], ["M9", 415.28, 158.105], ["M9", 415.28, 160.105],
  ["M9", 415.28, 162.105], ["M9", 415.28, 164.105], ["M9", 415.28, 166.105], ["M9", 415.28, 168.105],
  ["M9", 421.76, 154.105], ["M9", 421.76, 156.105], ["M9", 421.76, 158.105], ["M9", 421.76, 160.105],
  ["M9", 421.76, 162.105], ["M9", 421.76, 164.105], ["M9", 421.76, 166.105], ["M9", 421.76, 168.105],
]

[[coverage.exclude]]
module = "ipp_event_counters"
text = ["default: selected = 32'd0;"]
reason = "the APB slave decodes only events 0 to 4, so no other event select reaches the counters"
