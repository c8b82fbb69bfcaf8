# Mousebird-IPP top sign-off, shared settings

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
# that flow/floorplan_top.py writes for the current floorplan
# (build/ipp_top/floorplan/supply_sources.toml), copied here by
# scripts/splice_sources.py, which make checks runs with --check.
[power]
workload = "$power_run"
from_ns = "$power_from"
to_ns = "$power_to"
sources.VDD = [
  ["M9", 23.24, 17.065], ["M9", 23.24, 19.065], ["M9", 23.24, 21.065], ["M9", 23.24, 23.065],
  ["M9", 23.24, 25.065], ["M9", 23.24, 27.065], ["M9", 23.24, 29.065], ["M9", 23.24, 31.065],
  ["M9", 29.72, 17.065], ["M9", 29.72, 19.065], ["M9", 29.72, 21.065], ["M9", 29.72, 23.065],
  ["M9", 29.72, 25.065], ["M9", 29.72, 27.065], ["M9", 29.72, 29.065], ["M9", 29.72, 31.065],
  ["M9", 23.24, 117.065], ["M9", 23.24, 119.065], ["M9", 23.24, 121.065], ["M9", 23.24, 123.065],
  ["M9", 23.24, 125.065], ["M9", 23.24, 127.065], ["M9", 23.24, 129.065], ["M9", 23.24, 131.065],
  ["M9", 29.72, 117.065], ["M9", 29.72, 119.065], ["M9", 29.72, 121.065], ["M9", 29.72, 123.065],
  ["M9", 29.72, 125.065], ["M9", 29.72, 127.065], ["M9", 29.72, 129.065], ["M9", 29.72, 131.065],
  ["M9", 23.24, 217.065], ["M9", 23.24, 219.065], ["M9", 23.24, 221.065], ["M9", 23.24, 223.065],
  ["M9", 23.24, 225.065], ["M9", 23.24, 227.065], ["M9", 23.24, 229.065], ["M9", 23.24, 231.065],
  ["M9", 29.72, 217.065], ["M9", 29.72, 219.065], ["M9", 29.72, 221.065], ["M9", 29.72, 223.065],
  ["M9", 29.72, 225.065], ["M9", 29.72, 227.065], ["M9", 29.72, 229.065], ["M9", 29.72, 231.065],
  ["M9", 68.6, 67.065], ["M9", 68.6, 69.065], ["M9", 68.6, 71.065], ["M9", 68.6, 73.065],
  ["M9", 68.6, 75.065], ["M9", 68.6, 77.065], ["M9", 68.6, 79.065], ["M9", 68.6, 81.065],
  ["M9", 75.08, 67.065], ["M9", 75.08, 69.065], ["M9", 75.08, 71.065], ["M9", 75.08, 73.065],
  ["M9", 75.08, 75.065], ["M9", 75.08, 77.065], ["M9", 75.08, 79.065], ["M9", 75.08, 81.065],
  ["M9", 81.56, 67.065], ["M9", 81.56, 69.065], ["M9", 81.56, 71.065], ["M9", 81.56, 73.065],
  ["M9", 81.56, 75.065], ["M9", 81.56, 77.065], ["M9", 81.56, 79.065], ["M9", 81.56, 81.065],
  ["M9", 68.6, 167.065], ["M9", 68.6, 169.065], ["M9", 68.6, 171.065], ["M9", 68.6, 173.065],
  ["M9", 68.6, 175.065], ["M9", 68.6, 177.065], ["M9", 68.6, 179.065], ["M9", 68.6, 181.065],
  ["M9", 75.08, 167.065], ["M9", 75.08, 169.065], ["M9", 75.08, 171.065], ["M9", 75.08, 173.065],
  ["M9", 75.08, 175.065], ["M9", 75.08, 177.065], ["M9", 75.08, 179.065], ["M9", 75.08, 181.065],
  ["M9", 81.56, 167.065], ["M9", 81.56, 169.065], ["M9", 81.56, 171.065], ["M9", 81.56, 173.065],
  ["M9", 81.56, 175.065], ["M9", 81.56, 177.065], ["M9", 81.56, 179.065], ["M9", 81.56, 181.065],
  ["M9", 120.44, 17.065], ["M9", 120.44, 19.065], ["M9", 120.44, 21.065], ["M9", 120.44, 23.065],
  ["M9", 120.44, 25.065], ["M9", 120.44, 27.065], ["M9", 120.44, 29.065], ["M9", 120.44, 31.065],
  ["M9", 126.92, 17.065], ["M9", 126.92, 19.065], ["M9", 126.92, 21.065], ["M9", 126.92, 23.065],
  ["M9", 126.92, 25.065], ["M9", 126.92, 27.065], ["M9", 126.92, 29.065], ["M9", 126.92, 31.065],
  ["M9", 133.4, 17.065], ["M9", 133.4, 19.065], ["M9", 133.4, 21.065], ["M9", 133.4, 23.065],
  ["M9", 133.4, 25.065], ["M9", 133.4, 27.065], ["M9", 133.4, 29.065], ["M9", 133.4, 31.065],
  ["M9", 120.44, 117.065], ["M9", 120.44, 119.065], ["M9", 120.44, 121.065], ["M9", 120.44, 123.065],
  ["M9", 120.44, 125.065], ["M9", 120.44, 127.065], ["M9", 120.44, 129.065], ["M9", 120.44, 131.065],
  ["M9", 126.92, 117.065], ["M9", 126.92, 119.065], ["M9", 126.92, 121.065], ["M9", 126.92, 123.065],
  ["M9", 126.92, 125.065], ["M9", 126.92, 127.065], ["M9", 126.92, 129.065], ["M9", 126.92, 131.065],
  ["M9", 133.4, 117.065], ["M9", 133.4, 119.065], ["M9", 133.4, 121.065], ["M9", 133.4, 123.065],
  ["M9", 133.4, 125.065], ["M9", 133.4, 127.065], ["M9", 133.4, 129.065], ["M9", 133.4, 131.065],
  ["M9", 120.44, 217.065], ["M9", 120.44, 219.065], ["M9", 120.44, 221.065], ["M9", 120.44, 223.065],
  ["M9", 120.44, 225.065], ["M9", 120.44, 227.065], ["M9", 120.44, 229.065], ["M9", 120.44, 231.065],
  ["M9", 126.92, 217.065], ["M9", 126.92, 219.065], ["M9", 126.92, 221.065], ["M9", 126.92, 223.065],
  ["M9", 126.92, 225.065], ["M9", 126.92, 227.065], ["M9", 126.92, 229.065], ["M9", 126.92, 231.065],
  ["M9", 133.4, 217.065], ["M9", 133.4, 219.065], ["M9", 133.4, 221.065], ["M9", 133.4, 223.065],
  ["M9", 133.4, 225.065], ["M9", 133.4, 227.065], ["M9", 133.4, 229.065], ["M9", 133.4, 231.065],
  ["M9", 172.28, 67.065], ["M9", 172.28, 69.065], ["M9", 172.28, 71.065], ["M9", 172.28, 73.065],
  ["M9", 172.28, 75.065], ["M9", 172.28, 77.065], ["M9", 172.28, 79.065], ["M9", 172.28, 81.065],
  ["M9", 178.76, 67.065], ["M9", 178.76, 69.065], ["M9", 178.76, 71.065], ["M9", 178.76, 73.065],
  ["M9", 178.76, 75.065], ["M9", 178.76, 77.065], ["M9", 178.76, 79.065], ["M9", 178.76, 81.065],
  ["M9", 172.28, 167.065], ["M9", 172.28, 169.065], ["M9", 172.28, 171.065], ["M9", 172.28, 173.065],
  ["M9", 172.28, 175.065], ["M9", 172.28, 177.065], ["M9", 172.28, 179.065], ["M9", 172.28, 181.065],
  ["M9", 178.76, 167.065], ["M9", 178.76, 169.065], ["M9", 178.76, 171.065], ["M9", 178.76, 173.065],
  ["M9", 178.76, 175.065], ["M9", 178.76, 177.065], ["M9", 178.76, 179.065], ["M9", 178.76, 181.065],
  ["M9", 217.64, 17.065], ["M9", 217.64, 19.065], ["M9", 217.64, 21.065], ["M9", 217.64, 23.065],
  ["M9", 217.64, 25.065], ["M9", 217.64, 27.065], ["M9", 217.64, 29.065], ["M9", 217.64, 31.065],
  ["M9", 224.12, 17.065], ["M9", 224.12, 19.065], ["M9", 224.12, 21.065], ["M9", 224.12, 23.065],
  ["M9", 224.12, 25.065], ["M9", 224.12, 27.065], ["M9", 224.12, 29.065], ["M9", 224.12, 31.065],
  ["M9", 230.6, 17.065], ["M9", 230.6, 19.065], ["M9", 230.6, 21.065], ["M9", 230.6, 23.065],
  ["M9", 230.6, 25.065], ["M9", 230.6, 27.065], ["M9", 230.6, 29.065], ["M9", 230.6, 31.065],
  ["M9", 217.64, 117.065], ["M9", 217.64, 119.065], ["M9", 217.64, 121.065], ["M9", 217.64, 123.065],
  ["M9", 217.64, 125.065], ["M9", 217.64, 127.065], ["M9", 217.64, 129.065], ["M9", 217.64, 131.065],
  ["M9", 224.12, 117.065], ["M9", 224.12, 119.065], ["M9", 224.12, 121.065], ["M9", 224.12, 123.065],
  ["M9", 224.12, 125.065], ["M9", 224.12, 127.065], ["M9", 224.12, 129.065], ["M9", 224.12, 131.065],
  ["M9", 230.6, 117.065], ["M9", 230.6, 119.065], ["M9", 230.6, 121.065], ["M9", 230.6, 123.065],
  ["M9", 230.6, 125.065], ["M9", 230.6, 127.065], ["M9", 230.6, 129.065], ["M9", 230.6, 131.065],
  ["M9", 217.64, 217.065], ["M9", 217.64, 219.065], ["M9", 217.64, 221.065], ["M9", 217.64, 223.065],
  ["M9", 217.64, 225.065], ["M9", 217.64, 227.065], ["M9", 217.64, 229.065], ["M9", 217.64, 231.065],
  ["M9", 224.12, 217.065], ["M9", 224.12, 219.065], ["M9", 224.12, 221.065], ["M9", 224.12, 223.065],
  ["M9", 224.12, 225.065], ["M9", 224.12, 227.065], ["M9", 224.12, 229.065], ["M9", 224.12, 231.065],
  ["M9", 230.6, 217.065], ["M9", 230.6, 219.065], ["M9", 230.6, 221.065], ["M9", 230.6, 223.065],
  ["M9", 230.6, 225.065], ["M9", 230.6, 227.065], ["M9", 230.6, 229.065], ["M9", 230.6, 231.065],
  ["M9", 269.48, 67.065], ["M9", 269.48, 69.065], ["M9", 269.48, 71.065], ["M9", 269.48, 73.065],
  ["M9", 269.48, 75.065], ["M9", 269.48, 77.065], ["M9", 269.48, 79.065], ["M9", 269.48, 81.065],
  ["M9", 275.96, 67.065], ["M9", 275.96, 69.065], ["M9", 275.96, 71.065], ["M9", 275.96, 73.065],
  ["M9", 275.96, 75.065], ["M9", 275.96, 77.065], ["M9", 275.96, 79.065], ["M9", 275.96, 81.065],
  ["M9", 282.44, 67.065], ["M9", 282.44, 69.065], ["M9", 282.44, 71.065], ["M9", 282.44, 73.065],
  ["M9", 282.44, 75.065], ["M9", 282.44, 77.065], ["M9", 282.44, 79.065], ["M9", 282.44, 81.065],
  ["M9", 269.48, 167.065], ["M9", 269.48, 169.065], ["M9", 269.48, 171.065], ["M9", 269.48, 173.065],
  ["M9", 269.48, 175.065], ["M9", 269.48, 177.065], ["M9", 269.48, 179.065], ["M9", 269.48, 181.065],
  ["M9", 275.96, 167.065], ["M9", 275.96, 169.065], ["M9", 275.96, 171.065], ["M9", 275.96, 173.065],
  ["M9", 275.96, 175.065], ["M9", 275.96, 177.065], ["M9", 275.96, 179.065], ["M9", 275.96, 181.065],
  ["M9", 282.44, 167.065], ["M9", 282.44, 169.065], ["M9", 282.44, 171.065], ["M9", 282.44, 173.065],
  ["M9", 282.44, 175.065], ["M9", 282.44, 177.065], ["M9", 282.44, 179.065], ["M9", 282.44, 181.065],
  ["M9", 321.32, 17.065], ["M9", 321.32, 19.065], ["M9", 321.32, 21.065], ["M9", 321.32, 23.065],
  ["M9", 321.32, 25.065], ["M9", 321.32, 27.065], ["M9", 321.32, 29.065], ["M9", 321.32, 31.065],
  ["M9", 327.8, 17.065], ["M9", 327.8, 19.065], ["M9", 327.8, 21.065], ["M9", 327.8, 23.065],
  ["M9", 327.8, 25.065], ["M9", 327.8, 27.065], ["M9", 327.8, 29.065], ["M9", 327.8, 31.065],
  ["M9", 321.32, 117.065], ["M9", 321.32, 119.065], ["M9", 321.32, 121.065], ["M9", 321.32, 123.065],
  ["M9", 321.32, 125.065], ["M9", 321.32, 127.065], ["M9", 321.32, 129.065], ["M9", 321.32, 131.065],
  ["M9", 327.8, 117.065], ["M9", 327.8, 119.065], ["M9", 327.8, 121.065], ["M9", 327.8, 123.065],
  ["M9", 327.8, 125.065], ["M9", 327.8, 127.065], ["M9", 327.8, 129.065], ["M9", 327.8, 131.065],
  ["M9", 321.32, 217.065], ["M9", 321.32, 219.065], ["M9", 321.32, 221.065], ["M9", 321.32, 223.065],
  ["M9", 321.32, 225.065], ["M9", 321.32, 227.065], ["M9", 321.32, 229.065], ["M9", 321.32, 231.065],
  ["M9", 327.8, 217.065], ["M9", 327.8, 219.065], ["M9", 327.8, 221.065], ["M9", 327.8, 223.065],
  ["M9", 327.8, 225.065], ["M9", 327.8, 227.065], ["M9", 327.8, 229.065], ["M9", 327.8, 231.065],
  ["M9", 373.16, 67.065], ["M9", 373.16, 69.065], ["M9", 373.16, 71.065], ["M9", 373.16, 73.065],
  ["M9", 373.16, 75.065], ["M9", 373.16, 77.065], ["M9", 373.16, 79.065], ["M9", 373.16, 81.065],
  ["M9", 379.64, 67.065], ["M9", 379.64, 69.065], ["M9", 379.64, 71.065], ["M9", 379.64, 73.065],
  ["M9", 379.64, 75.065], ["M9", 379.64, 77.065], ["M9", 379.64, 79.065], ["M9", 379.64, 81.065],
  ["M9", 373.16, 167.065], ["M9", 373.16, 169.065], ["M9", 373.16, 171.065], ["M9", 373.16, 173.065],
  ["M9", 373.16, 175.065], ["M9", 373.16, 177.065], ["M9", 373.16, 179.065], ["M9", 373.16, 181.065],
  ["M9", 379.64, 167.065], ["M9", 379.64, 169.065], ["M9", 379.64, 171.065], ["M9", 379.64, 173.065],
  ["M9", 379.64, 175.065], ["M9", 379.64, 177.065], ["M9", 379.64, 179.065], ["M9", 379.64, 181.065],
  ["M9", 418.52, 17.065], ["M9", 418.52, 19.065], ["M9", 418.52, 21.065], ["M9", 418.52, 23.065],
  ["M9", 418.52, 25.065], ["M9", 418.52, 27.065], ["M9", 418.52, 29.065], ["M9", 418.52, 31.065],
  ["M9", 425.0, 17.065], ["M9", 425.0, 19.065], ["M9", 425.0, 21.065], ["M9", 425.0, 23.065],
  ["M9", 425.0, 25.065], ["M9", 425.0, 27.065], ["M9", 425.0, 29.065], ["M9", 425.0, 31.065],
  ["M9", 431.48, 17.065], ["M9", 431.48, 19.065], ["M9", 431.48, 21.065], ["M9", 431.48, 23.065],
  ["M9", 431.48, 25.065], ["M9", 431.48, 27.065], ["M9", 431.48, 29.065], ["M9", 431.48, 31.065],
  ["M9", 418.52, 117.065], ["M9", 418.52, 119.065], ["M9", 418.52, 121.065], ["M9", 418.52, 123.065],
  ["M9", 418.52, 125.065], ["M9", 418.52, 127.065], ["M9", 418.52, 129.065], ["M9", 418.52, 131.065],
  ["M9", 425.0, 117.065], ["M9", 425.0, 119.065], ["M9", 425.0, 121.065], ["M9", 425.0, 123.065],
  ["M9", 425.0, 125.065], ["M9", 425.0, 127.065], ["M9", 425.0, 129.065], ["M9", 425.0, 131.065],
  ["M9", 431.48, 117.065], ["M9", 431.48, 119.065], ["M9", 431.48, 121.065], ["M9", 431.48, 123.065],
  ["M9", 431.48, 125.065], ["M9", 431.48, 127.065], ["M9", 431.48, 129.065], ["M9", 431.48, 131.065],
  ["M9", 418.52, 217.065], ["M9", 418.52, 219.065], ["M9", 418.52, 221.065], ["M9", 418.52, 223.065],
  ["M9", 418.52, 225.065], ["M9", 418.52, 227.065], ["M9", 418.52, 229.065], ["M9", 418.52, 231.065],
  ["M9", 425.0, 217.065], ["M9", 425.0, 219.065], ["M9", 425.0, 221.065], ["M9", 425.0, 223.065],
  ["M9", 425.0, 225.065], ["M9", 425.0, 227.065], ["M9", 425.0, 229.065], ["M9", 425.0, 231.065],
  ["M9", 431.48, 217.065], ["M9", 431.48, 219.065], ["M9", 431.48, 221.065], ["M9", 431.48, 223.065],
  ["M9", 431.48, 225.065], ["M9", 431.48, 227.065], ["M9", 431.48, 229.065], ["M9", 431.48, 231.065],
  ["M9", 470.36, 67.065], ["M9", 470.36, 69.065], ["M9", 470.36, 71.065], ["M9", 470.36, 73.065],
  ["M9", 470.36, 75.065], ["M9", 470.36, 77.065], ["M9", 470.36, 79.065], ["M9", 470.36, 81.065],
  ["M9", 476.84, 67.065], ["M9", 476.84, 69.065], ["M9", 476.84, 71.065], ["M9", 476.84, 73.065],
  ["M9", 476.84, 75.065], ["M9", 476.84, 77.065], ["M9", 476.84, 79.065], ["M9", 476.84, 81.065],
  ["M9", 483.32, 67.065], ["M9", 483.32, 69.065], ["M9", 483.32, 71.065], ["M9", 483.32, 73.065],
  ["M9", 483.32, 75.065], ["M9", 483.32, 77.065], ["M9", 483.32, 79.065], ["M9", 483.32, 81.065],
  ["M9", 470.36, 167.065], ["M9", 470.36, 169.065], ["M9", 470.36, 171.065], ["M9", 470.36, 173.065],
  ["M9", 470.36, 175.065], ["M9", 470.36, 177.065], ["M9", 470.36, 179.065], ["M9", 470.36, 181.065],
  ["M9", 476.84, 167.065], ["M9", 476.84, 169.065], ["M9", 476.84, 171.065], ["M9", 476.84, 173.065],
  ["M9", 476.84, 175.065], ["M9", 476.84, 177.065], ["M9", 476.84, 179.065], ["M9", 476.84, 181.065],
  ["M9", 483.32, 167.065], ["M9", 483.32, 169.065], ["M9", 483.32, 171.065], ["M9", 483.32, 173.065],
  ["M9", 483.32, 175.065], ["M9", 483.32, 177.065], ["M9", 483.32, 179.065], ["M9", 483.32, 181.065],
]
sources.VSS = [
  ["M9", 20.0, 67.065], ["M9", 20.0, 69.065], ["M9", 20.0, 71.065], ["M9", 20.0, 73.065],
  ["M9", 20.0, 75.065], ["M9", 20.0, 77.065], ["M9", 20.0, 79.065], ["M9", 20.0, 81.065],
  ["M9", 26.48, 67.065], ["M9", 26.48, 69.065], ["M9", 26.48, 71.065], ["M9", 26.48, 73.065],
  ["M9", 26.48, 75.065], ["M9", 26.48, 77.065], ["M9", 26.48, 79.065], ["M9", 26.48, 81.065],
  ["M9", 32.96, 67.065], ["M9", 32.96, 69.065], ["M9", 32.96, 71.065], ["M9", 32.96, 73.065],
  ["M9", 32.96, 75.065], ["M9", 32.96, 77.065], ["M9", 32.96, 79.065], ["M9", 32.96, 81.065],
  ["M9", 20.0, 167.065], ["M9", 20.0, 169.065], ["M9", 20.0, 171.065], ["M9", 20.0, 173.065],
  ["M9", 20.0, 175.065], ["M9", 20.0, 177.065], ["M9", 20.0, 179.065], ["M9", 20.0, 181.065],
  ["M9", 26.48, 167.065], ["M9", 26.48, 169.065], ["M9", 26.48, 171.065], ["M9", 26.48, 173.065],
  ["M9", 26.48, 175.065], ["M9", 26.48, 177.065], ["M9", 26.48, 179.065], ["M9", 26.48, 181.065],
  ["M9", 32.96, 167.065], ["M9", 32.96, 169.065], ["M9", 32.96, 171.065], ["M9", 32.96, 173.065],
  ["M9", 32.96, 175.065], ["M9", 32.96, 177.065], ["M9", 32.96, 179.065], ["M9", 32.96, 181.065],
  ["M9", 71.84, 17.065], ["M9", 71.84, 19.065], ["M9", 71.84, 21.065], ["M9", 71.84, 23.065],
  ["M9", 71.84, 25.065], ["M9", 71.84, 27.065], ["M9", 71.84, 29.065], ["M9", 71.84, 31.065],
  ["M9", 78.32, 17.065], ["M9", 78.32, 19.065], ["M9", 78.32, 21.065], ["M9", 78.32, 23.065],
  ["M9", 78.32, 25.065], ["M9", 78.32, 27.065], ["M9", 78.32, 29.065], ["M9", 78.32, 31.065],
  ["M9", 71.84, 117.065], ["M9", 71.84, 119.065], ["M9", 71.84, 121.065], ["M9", 71.84, 123.065],
  ["M9", 71.84, 125.065], ["M9", 71.84, 127.065], ["M9", 71.84, 129.065], ["M9", 71.84, 131.065],
  ["M9", 78.32, 117.065], ["M9", 78.32, 119.065], ["M9", 78.32, 121.065], ["M9", 78.32, 123.065],
  ["M9", 78.32, 125.065], ["M9", 78.32, 127.065], ["M9", 78.32, 129.065], ["M9", 78.32, 131.065],
  ["M9", 71.84, 217.065], ["M9", 71.84, 219.065], ["M9", 71.84, 221.065], ["M9", 71.84, 223.065],
  ["M9", 71.84, 225.065], ["M9", 71.84, 227.065], ["M9", 71.84, 229.065], ["M9", 71.84, 231.065],
  ["M9", 78.32, 217.065], ["M9", 78.32, 219.065], ["M9", 78.32, 221.065], ["M9", 78.32, 223.065],
  ["M9", 78.32, 225.065], ["M9", 78.32, 227.065], ["M9", 78.32, 229.065], ["M9", 78.32, 231.065],
  ["M9", 123.68, 67.065], ["M9", 123.68, 69.065], ["M9", 123.68, 71.065], ["M9", 123.68, 73.065],
  ["M9", 123.68, 75.065], ["M9", 123.68, 77.065], ["M9", 123.68, 79.065], ["M9", 123.68, 81.065],
  ["M9", 130.16, 67.065], ["M9", 130.16, 69.065], ["M9", 130.16, 71.065], ["M9", 130.16, 73.065],
  ["M9", 130.16, 75.065], ["M9", 130.16, 77.065], ["M9", 130.16, 79.065], ["M9", 130.16, 81.065],
  ["M9", 123.68, 167.065], ["M9", 123.68, 169.065], ["M9", 123.68, 171.065], ["M9", 123.68, 173.065],
  ["M9", 123.68, 175.065], ["M9", 123.68, 177.065], ["M9", 123.68, 179.065], ["M9", 123.68, 181.065],
  ["M9", 130.16, 167.065], ["M9", 130.16, 169.065], ["M9", 130.16, 171.065], ["M9", 130.16, 173.065],
  ["M9", 130.16, 175.065], ["M9", 130.16, 177.065], ["M9", 130.16, 179.065], ["M9", 130.16, 181.065],
  ["M9", 169.04, 17.065], ["M9", 169.04, 19.065], ["M9", 169.04, 21.065], ["M9", 169.04, 23.065],
  ["M9", 169.04, 25.065], ["M9", 169.04, 27.065], ["M9", 169.04, 29.065], ["M9", 169.04, 31.065],
  ["M9", 175.52, 17.065], ["M9", 175.52, 19.065], ["M9", 175.52, 21.065], ["M9", 175.52, 23.065],
  ["M9", 175.52, 25.065], ["M9", 175.52, 27.065], ["M9", 175.52, 29.065], ["M9", 175.52, 31.065],
  ["M9", 182.0, 17.065], ["M9", 182.0, 19.065], ["M9", 182.0, 21.065], ["M9", 182.0, 23.065],
  ["M9", 182.0, 25.065], ["M9", 182.0, 27.065], ["M9", 182.0, 29.065], ["M9", 182.0, 31.065],
  ["M9", 169.04, 117.065], ["M9", 169.04, 119.065], ["M9", 169.04, 121.065], ["M9", 169.04, 123.065],
  ["M9", 169.04, 125.065], ["M9", 169.04, 127.065], ["M9", 169.04, 129.065], ["M9", 169.04, 131.065],
  ["M9", 175.52, 117.065], ["M9", 175.52, 119.065], ["M9", 175.52, 121.065], ["M9", 175.52, 123.065],
  ["M9", 175.52, 125.065], ["M9", 175.52, 127.065], ["M9", 175.52, 129.065], ["M9", 175.52, 131.065],
  ["M9", 182.0, 117.065], ["M9", 182.0, 119.065], ["M9", 182.0, 121.065], ["M9", 182.0, 123.065],
  ["M9", 182.0, 125.065], ["M9", 182.0, 127.065], ["M9", 182.0, 129.065], ["M9", 182.0, 131.065],
  ["M9", 169.04, 217.065], ["M9", 169.04, 219.065], ["M9", 169.04, 221.065], ["M9", 169.04, 223.065],
  ["M9", 169.04, 225.065], ["M9", 169.04, 227.065], ["M9", 169.04, 229.065], ["M9", 169.04, 231.065],
  ["M9", 175.52, 217.065], ["M9", 175.52, 219.065], ["M9", 175.52, 221.065], ["M9", 175.52, 223.065],
  ["M9", 175.52, 225.065], ["M9", 175.52, 227.065], ["M9", 175.52, 229.065], ["M9", 175.52, 231.065],
  ["M9", 182.0, 217.065], ["M9", 182.0, 219.065], ["M9", 182.0, 221.065], ["M9", 182.0, 223.065],
  ["M9", 182.0, 225.065], ["M9", 182.0, 227.065], ["M9", 182.0, 229.065], ["M9", 182.0, 231.065],
  ["M9", 220.88, 67.065], ["M9", 220.88, 69.065], ["M9", 220.88, 71.065], ["M9", 220.88, 73.065],
  ["M9", 220.88, 75.065], ["M9", 220.88, 77.065], ["M9", 220.88, 79.065], ["M9", 220.88, 81.065],
  ["M9", 227.36, 67.065], ["M9", 227.36, 69.065], ["M9", 227.36, 71.065], ["M9", 227.36, 73.065],
  ["M9", 227.36, 75.065], ["M9", 227.36, 77.065], ["M9", 227.36, 79.065], ["M9", 227.36, 81.065],
  ["M9", 220.88, 167.065], ["M9", 220.88, 169.065], ["M9", 220.88, 171.065], ["M9", 220.88, 173.065],
  ["M9", 220.88, 175.065], ["M9", 220.88, 177.065], ["M9", 220.88, 179.065], ["M9", 220.88, 181.065],
  ["M9", 227.36, 167.065], ["M9", 227.36, 169.065], ["M9", 227.36, 171.065], ["M9", 227.36, 173.065],
  ["M9", 227.36, 175.065], ["M9", 227.36, 177.065], ["M9", 227.36, 179.065], ["M9", 227.36, 181.065],
  ["M9", 272.72, 17.065], ["M9", 272.72, 19.065], ["M9", 272.72, 21.065], ["M9", 272.72, 23.065],
  ["M9", 272.72, 25.065], ["M9", 272.72, 27.065], ["M9", 272.72, 29.065], ["M9", 272.72, 31.065],
  ["M9", 279.2, 17.065], ["M9", 279.2, 19.065], ["M9", 279.2, 21.065], ["M9", 279.2, 23.065],
  ["M9", 279.2, 25.065], ["M9", 279.2, 27.065], ["M9", 279.2, 29.065], ["M9", 279.2, 31.065],
  ["M9", 272.72, 117.065], ["M9", 272.72, 119.065], ["M9", 272.72, 121.065], ["M9", 272.72, 123.065],
  ["M9", 272.72, 125.065], ["M9", 272.72, 127.065], ["M9", 272.72, 129.065], ["M9", 272.72, 131.065],
  ["M9", 279.2, 117.065], ["M9", 279.2, 119.065], ["M9", 279.2, 121.065], ["M9", 279.2, 123.065],
  ["M9", 279.2, 125.065], ["M9", 279.2, 127.065], ["M9", 279.2, 129.065], ["M9", 279.2, 131.065],
  ["M9", 272.72, 217.065], ["M9", 272.72, 219.065], ["M9", 272.72, 221.065], ["M9", 272.72, 223.065],
  ["M9", 272.72, 225.065], ["M9", 272.72, 227.065], ["M9", 272.72, 229.065], ["M9", 272.72, 231.065],
  ["M9", 279.2, 217.065], ["M9", 279.2, 219.065], ["M9", 279.2, 221.065], ["M9", 279.2, 223.065],
  ["M9", 279.2, 225.065], ["M9", 279.2, 227.065], ["M9", 279.2, 229.065], ["M9", 279.2, 231.065],
  ["M9", 318.08, 67.065], ["M9", 318.08, 69.065], ["M9", 318.08, 71.065], ["M9", 318.08, 73.065],
  ["M9", 318.08, 75.065], ["M9", 318.08, 77.065], ["M9", 318.08, 79.065], ["M9", 318.08, 81.065],
  ["M9", 324.56, 67.065], ["M9", 324.56, 69.065], ["M9", 324.56, 71.065], ["M9", 324.56, 73.065],
  ["M9", 324.56, 75.065], ["M9", 324.56, 77.065], ["M9", 324.56, 79.065], ["M9", 324.56, 81.065],
  ["M9", 331.04, 67.065], ["M9", 331.04, 69.065], ["M9", 331.04, 71.065], ["M9", 331.04, 73.065],
  ["M9", 331.04, 75.065], ["M9", 331.04, 77.065], ["M9", 331.04, 79.065], ["M9", 331.04, 81.065],
  ["M9", 318.08, 167.065], ["M9", 318.08, 169.065], ["M9", 318.08, 171.065], ["M9", 318.08, 173.065],
  ["M9", 318.08, 175.065], ["M9", 318.08, 177.065], ["M9", 318.08, 179.065], ["M9", 318.08, 181.065],
  ["M9", 324.56, 167.065], ["M9", 324.56, 169.065], ["M9", 324.56, 171.065], ["M9", 324.56, 173.065],
  ["M9", 324.56, 175.065], ["M9", 324.56, 177.065], ["M9", 324.56, 179.065], ["M9", 324.56, 181.065],
  ["M9", 331.04, 167.065], ["M9", 331.04, 169.065], ["M9", 331.04, 171.065], ["M9", 331.04, 173.065],
  ["M9", 331.04, 175.065], ["M9", 331.04, 177.065], ["M9", 331.04, 179.065], ["M9", 331.04, 181.065],
  ["M9", 369.92, 17.065], ["M9", 369.92, 19.065], ["M9", 369.92, 21.065], ["M9", 369.92, 23.065],
  ["M9", 369.92, 25.065], ["M9", 369.92, 27.065], ["M9", 369.92, 29.065], ["M9", 369.92, 31.065],
  ["M9", 376.4, 17.065], ["M9", 376.4, 19.065], ["M9", 376.4, 21.065], ["M9", 376.4, 23.065],
  ["M9", 376.4, 25.065], ["M9", 376.4, 27.065], ["M9", 376.4, 29.065], ["M9", 376.4, 31.065],
  ["M9", 382.88, 17.065], ["M9", 382.88, 19.065], ["M9", 382.88, 21.065], ["M9", 382.88, 23.065],
  ["M9", 382.88, 25.065], ["M9", 382.88, 27.065], ["M9", 382.88, 29.065], ["M9", 382.88, 31.065],
  ["M9", 369.92, 117.065], ["M9", 369.92, 119.065], ["M9", 369.92, 121.065], ["M9", 369.92, 123.065],
  ["M9", 369.92, 125.065], ["M9", 369.92, 127.065], ["M9", 369.92, 129.065], ["M9", 369.92, 131.065],
  ["M9", 376.4, 117.065], ["M9", 376.4, 119.065], ["M9", 376.4, 121.065], ["M9", 376.4, 123.065],
  ["M9", 376.4, 125.065], ["M9", 376.4, 127.065], ["M9", 376.4, 129.065], ["M9", 376.4, 131.065],
  ["M9", 382.88, 117.065], ["M9", 382.88, 119.065], ["M9", 382.88, 121.065], ["M9", 382.88, 123.065],
  ["M9", 382.88, 125.065], ["M9", 382.88, 127.065], ["M9", 382.88, 129.065], ["M9", 382.88, 131.065],
  ["M9", 369.92, 217.065], ["M9", 369.92, 219.065], ["M9", 369.92, 221.065], ["M9", 369.92, 223.065],
  ["M9", 369.92, 225.065], ["M9", 369.92, 227.065], ["M9", 369.92, 229.065], ["M9", 369.92, 231.065],
  ["M9", 376.4, 217.065], ["M9", 376.4, 219.065], ["M9", 376.4, 221.065], ["M9", 376.4, 223.065],
  ["M9", 376.4, 225.065], ["M9", 376.4, 227.065], ["M9", 376.4, 229.065], ["M9", 376.4, 231.065],
  ["M9", 382.88, 217.065], ["M9", 382.88, 219.065], ["M9", 382.88, 221.065], ["M9", 382.88, 223.065],
  ["M9", 382.88, 225.065], ["M9", 382.88, 227.065], ["M9", 382.88, 229.065], ["M9", 382.88, 231.065],
  ["M9", 421.76, 67.065], ["M9", 421.76, 69.065], ["M9", 421.76, 71.065], ["M9", 421.76, 73.065],
  ["M9", 421.76, 75.065], ["M9", 421.76, 77.065], ["M9", 421.76, 79.065], ["M9", 421.76, 81.065],
  ["M9", 428.24, 67.065], ["M9", 428.24, 69.065], ["M9", 428.24, 71.065], ["M9", 428.24, 73.065],
  ["M9", 428.24, 75.065], ["M9", 428.24, 77.065], ["M9", 428.24, 79.065], ["M9", 428.24, 81.065],
  ["M9", 421.76, 167.065], ["M9", 421.76, 169.065], ["M9", 421.76, 171.065], ["M9", 421.76, 173.065],
  ["M9", 421.76, 175.065], ["M9", 421.76, 177.065], ["M9", 421.76, 179.065], ["M9", 421.76, 181.065],
  ["M9", 428.24, 167.065], ["M9", 428.24, 169.065], ["M9", 428.24, 171.065], ["M9", 428.24, 173.065],
  ["M9", 428.24, 175.065], ["M9", 428.24, 177.065], ["M9", 428.24, 179.065], ["M9", 428.24, 181.065],
  ["M9", 473.6, 17.065], ["M9", 473.6, 19.065], ["M9", 473.6, 21.065], ["M9", 473.6, 23.065],
  ["M9", 473.6, 25.065], ["M9", 473.6, 27.065], ["M9", 473.6, 29.065], ["M9", 473.6, 31.065],
  ["M9", 480.08, 17.065], ["M9", 480.08, 19.065], ["M9", 480.08, 21.065], ["M9", 480.08, 23.065],
  ["M9", 480.08, 25.065], ["M9", 480.08, 27.065], ["M9", 480.08, 29.065], ["M9", 480.08, 31.065],
  ["M9", 473.6, 117.065], ["M9", 473.6, 119.065], ["M9", 473.6, 121.065], ["M9", 473.6, 123.065],
  ["M9", 473.6, 125.065], ["M9", 473.6, 127.065], ["M9", 473.6, 129.065], ["M9", 473.6, 131.065],
  ["M9", 480.08, 117.065], ["M9", 480.08, 119.065], ["M9", 480.08, 121.065], ["M9", 480.08, 123.065],
  ["M9", 480.08, 125.065], ["M9", 480.08, 127.065], ["M9", 480.08, 129.065], ["M9", 480.08, 131.065],
  ["M9", 473.6, 217.065], ["M9", 473.6, 219.065], ["M9", 473.6, 221.065], ["M9", 473.6, 223.065],
  ["M9", 473.6, 225.065], ["M9", 473.6, 227.065], ["M9", 473.6, 229.065], ["M9", 473.6, 231.065],
  ["M9", 480.08, 217.065], ["M9", 480.08, 219.065], ["M9", 480.08, 221.065], ["M9", 480.08, 223.065],
  ["M9", 480.08, 225.065], ["M9", 480.08, 227.065], ["M9", 480.08, 229.065], ["M9", 480.08, 231.065],
]

[[coverage.exclude]]
module = "ipp_event_counters"
text = ["default: selected = 32'd0;"]
reason = "the APB slave decodes only events 0 to 4, so no other event select reaches the counters"
