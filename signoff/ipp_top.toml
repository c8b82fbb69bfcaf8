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

# Power on that workload, fed at the M9 straps under each bump, every 2 um
# along each strap's overlap with the 16 um pad. The feed points are those
# that flow/floorplan_top.py writes for the current floorplan
# (build/ipp_top/floorplan/supply_sources.toml), copied here.
[power]
workload = "$power_run"
from_ns = "$power_from"
to_ns = "$power_to"
sources.VDD = [
  ["M9", 22.94, 17.065], ["M9", 22.94, 19.065], ["M9", 22.94, 21.065], ["M9", 22.94, 23.065],
  ["M9", 22.94, 25.065], ["M9", 22.94, 27.065], ["M9", 22.94, 29.065], ["M9", 22.94, 31.065],
  ["M9", 29.42, 17.065], ["M9", 29.42, 19.065], ["M9", 29.42, 21.065], ["M9", 29.42, 23.065],
  ["M9", 29.42, 25.065], ["M9", 29.42, 27.065], ["M9", 29.42, 29.065], ["M9", 29.42, 31.065],
  ["M9", 22.94, 117.065], ["M9", 22.94, 119.065], ["M9", 22.94, 121.065], ["M9", 22.94, 123.065],
  ["M9", 22.94, 125.065], ["M9", 22.94, 127.065], ["M9", 22.94, 129.065], ["M9", 22.94, 131.065],
  ["M9", 29.42, 117.065], ["M9", 29.42, 119.065], ["M9", 29.42, 121.065], ["M9", 29.42, 123.065],
  ["M9", 29.42, 125.065], ["M9", 29.42, 127.065], ["M9", 29.42, 129.065], ["M9", 29.42, 131.065],
  ["M9", 22.94, 217.065], ["M9", 22.94, 219.065], ["M9", 22.94, 221.065], ["M9", 22.94, 223.065],
  ["M9", 22.94, 225.065], ["M9", 22.94, 227.065], ["M9", 22.94, 229.065], ["M9", 22.94, 231.065],
  ["M9", 29.42, 217.065], ["M9", 29.42, 219.065], ["M9", 29.42, 221.065], ["M9", 29.42, 223.065],
  ["M9", 29.42, 225.065], ["M9", 29.42, 227.065], ["M9", 29.42, 229.065], ["M9", 29.42, 231.065],
  ["M9", 68.3, 67.065], ["M9", 68.3, 69.065], ["M9", 68.3, 71.065], ["M9", 68.3, 73.065],
  ["M9", 68.3, 75.065], ["M9", 68.3, 77.065], ["M9", 68.3, 79.065], ["M9", 68.3, 81.065],
  ["M9", 74.78, 67.065], ["M9", 74.78, 69.065], ["M9", 74.78, 71.065], ["M9", 74.78, 73.065],
  ["M9", 74.78, 75.065], ["M9", 74.78, 77.065], ["M9", 74.78, 79.065], ["M9", 74.78, 81.065],
  ["M9", 81.26, 67.065], ["M9", 81.26, 69.065], ["M9", 81.26, 71.065], ["M9", 81.26, 73.065],
  ["M9", 81.26, 75.065], ["M9", 81.26, 77.065], ["M9", 81.26, 79.065], ["M9", 81.26, 81.065],
  ["M9", 68.3, 167.065], ["M9", 68.3, 169.065], ["M9", 68.3, 171.065], ["M9", 68.3, 173.065],
  ["M9", 68.3, 175.065], ["M9", 68.3, 177.065], ["M9", 68.3, 179.065], ["M9", 68.3, 181.065],
  ["M9", 74.78, 167.065], ["M9", 74.78, 169.065], ["M9", 74.78, 171.065], ["M9", 74.78, 173.065],
  ["M9", 74.78, 175.065], ["M9", 74.78, 177.065], ["M9", 74.78, 179.065], ["M9", 74.78, 181.065],
  ["M9", 81.26, 167.065], ["M9", 81.26, 169.065], ["M9", 81.26, 171.065], ["M9", 81.26, 173.065],
  ["M9", 81.26, 175.065], ["M9", 81.26, 177.065], ["M9", 81.26, 179.065], ["M9", 81.26, 181.065],
  ["M9", 120.14, 17.065], ["M9", 120.14, 19.065], ["M9", 120.14, 21.065], ["M9", 120.14, 23.065],
  ["M9", 120.14, 25.065], ["M9", 120.14, 27.065], ["M9", 120.14, 29.065], ["M9", 120.14, 31.065],
  ["M9", 126.62, 17.065], ["M9", 126.62, 19.065], ["M9", 126.62, 21.065], ["M9", 126.62, 23.065],
  ["M9", 126.62, 25.065], ["M9", 126.62, 27.065], ["M9", 126.62, 29.065], ["M9", 126.62, 31.065],
  ["M9", 133.1, 17.065], ["M9", 133.1, 19.065], ["M9", 133.1, 21.065], ["M9", 133.1, 23.065],
  ["M9", 133.1, 25.065], ["M9", 133.1, 27.065], ["M9", 133.1, 29.065], ["M9", 133.1, 31.065],
  ["M9", 120.14, 117.065], ["M9", 120.14, 119.065], ["M9", 120.14, 121.065], ["M9", 120.14, 123.065],
  ["M9", 120.14, 125.065], ["M9", 120.14, 127.065], ["M9", 120.14, 129.065], ["M9", 120.14, 131.065],
  ["M9", 126.62, 117.065], ["M9", 126.62, 119.065], ["M9", 126.62, 121.065], ["M9", 126.62, 123.065],
  ["M9", 126.62, 125.065], ["M9", 126.62, 127.065], ["M9", 126.62, 129.065], ["M9", 126.62, 131.065],
  ["M9", 133.1, 117.065], ["M9", 133.1, 119.065], ["M9", 133.1, 121.065], ["M9", 133.1, 123.065],
  ["M9", 133.1, 125.065], ["M9", 133.1, 127.065], ["M9", 133.1, 129.065], ["M9", 133.1, 131.065],
  ["M9", 120.14, 217.065], ["M9", 120.14, 219.065], ["M9", 120.14, 221.065], ["M9", 120.14, 223.065],
  ["M9", 120.14, 225.065], ["M9", 120.14, 227.065], ["M9", 120.14, 229.065], ["M9", 120.14, 231.065],
  ["M9", 126.62, 217.065], ["M9", 126.62, 219.065], ["M9", 126.62, 221.065], ["M9", 126.62, 223.065],
  ["M9", 126.62, 225.065], ["M9", 126.62, 227.065], ["M9", 126.62, 229.065], ["M9", 126.62, 231.065],
  ["M9", 133.1, 217.065], ["M9", 133.1, 219.065], ["M9", 133.1, 221.065], ["M9", 133.1, 223.065],
  ["M9", 133.1, 225.065], ["M9", 133.1, 227.065], ["M9", 133.1, 229.065], ["M9", 133.1, 231.065],
  ["M9", 171.98, 67.065], ["M9", 171.98, 69.065], ["M9", 171.98, 71.065], ["M9", 171.98, 73.065],
  ["M9", 171.98, 75.065], ["M9", 171.98, 77.065], ["M9", 171.98, 79.065], ["M9", 171.98, 81.065],
  ["M9", 178.46, 67.065], ["M9", 178.46, 69.065], ["M9", 178.46, 71.065], ["M9", 178.46, 73.065],
  ["M9", 178.46, 75.065], ["M9", 178.46, 77.065], ["M9", 178.46, 79.065], ["M9", 178.46, 81.065],
  ["M9", 171.98, 167.065], ["M9", 171.98, 169.065], ["M9", 171.98, 171.065], ["M9", 171.98, 173.065],
  ["M9", 171.98, 175.065], ["M9", 171.98, 177.065], ["M9", 171.98, 179.065], ["M9", 171.98, 181.065],
  ["M9", 178.46, 167.065], ["M9", 178.46, 169.065], ["M9", 178.46, 171.065], ["M9", 178.46, 173.065],
  ["M9", 178.46, 175.065], ["M9", 178.46, 177.065], ["M9", 178.46, 179.065], ["M9", 178.46, 181.065],
  ["M9", 223.82, 17.065], ["M9", 223.82, 19.065], ["M9", 223.82, 21.065], ["M9", 223.82, 23.065],
  ["M9", 223.82, 25.065], ["M9", 223.82, 27.065], ["M9", 223.82, 29.065], ["M9", 223.82, 31.065],
  ["M9", 230.3, 17.065], ["M9", 230.3, 19.065], ["M9", 230.3, 21.065], ["M9", 230.3, 23.065],
  ["M9", 230.3, 25.065], ["M9", 230.3, 27.065], ["M9", 230.3, 29.065], ["M9", 230.3, 31.065],
  ["M9", 223.82, 117.065], ["M9", 223.82, 119.065], ["M9", 223.82, 121.065], ["M9", 223.82, 123.065],
  ["M9", 223.82, 125.065], ["M9", 223.82, 127.065], ["M9", 223.82, 129.065], ["M9", 223.82, 131.065],
  ["M9", 230.3, 117.065], ["M9", 230.3, 119.065], ["M9", 230.3, 121.065], ["M9", 230.3, 123.065],
  ["M9", 230.3, 125.065], ["M9", 230.3, 127.065], ["M9", 230.3, 129.065], ["M9", 230.3, 131.065],
  ["M9", 223.82, 217.065], ["M9", 223.82, 219.065], ["M9", 223.82, 221.065], ["M9", 223.82, 223.065],
  ["M9", 223.82, 225.065], ["M9", 223.82, 227.065], ["M9", 223.82, 229.065], ["M9", 223.82, 231.065],
  ["M9", 230.3, 217.065], ["M9", 230.3, 219.065], ["M9", 230.3, 221.065], ["M9", 230.3, 223.065],
  ["M9", 230.3, 225.065], ["M9", 230.3, 227.065], ["M9", 230.3, 229.065], ["M9", 230.3, 231.065],
  ["M9", 269.18, 67.065], ["M9", 269.18, 69.065], ["M9", 269.18, 71.065], ["M9", 269.18, 73.065],
  ["M9", 269.18, 75.065], ["M9", 269.18, 77.065], ["M9", 269.18, 79.065], ["M9", 269.18, 81.065],
  ["M9", 275.66, 67.065], ["M9", 275.66, 69.065], ["M9", 275.66, 71.065], ["M9", 275.66, 73.065],
  ["M9", 275.66, 75.065], ["M9", 275.66, 77.065], ["M9", 275.66, 79.065], ["M9", 275.66, 81.065],
  ["M9", 282.14, 67.065], ["M9", 282.14, 69.065], ["M9", 282.14, 71.065], ["M9", 282.14, 73.065],
  ["M9", 282.14, 75.065], ["M9", 282.14, 77.065], ["M9", 282.14, 79.065], ["M9", 282.14, 81.065],
  ["M9", 269.18, 167.065], ["M9", 269.18, 169.065], ["M9", 269.18, 171.065], ["M9", 269.18, 173.065],
  ["M9", 269.18, 175.065], ["M9", 269.18, 177.065], ["M9", 269.18, 179.065], ["M9", 269.18, 181.065],
  ["M9", 275.66, 167.065], ["M9", 275.66, 169.065], ["M9", 275.66, 171.065], ["M9", 275.66, 173.065],
  ["M9", 275.66, 175.065], ["M9", 275.66, 177.065], ["M9", 275.66, 179.065], ["M9", 275.66, 181.065],
  ["M9", 282.14, 167.065], ["M9", 282.14, 169.065], ["M9", 282.14, 171.065], ["M9", 282.14, 173.065],
  ["M9", 282.14, 175.065], ["M9", 282.14, 177.065], ["M9", 282.14, 179.065], ["M9", 282.14, 181.065],
  ["M9", 321.02, 17.065], ["M9", 321.02, 19.065], ["M9", 321.02, 21.065], ["M9", 321.02, 23.065],
  ["M9", 321.02, 25.065], ["M9", 321.02, 27.065], ["M9", 321.02, 29.065], ["M9", 321.02, 31.065],
  ["M9", 327.5, 17.065], ["M9", 327.5, 19.065], ["M9", 327.5, 21.065], ["M9", 327.5, 23.065],
  ["M9", 327.5, 25.065], ["M9", 327.5, 27.065], ["M9", 327.5, 29.065], ["M9", 327.5, 31.065],
  ["M9", 321.02, 117.065], ["M9", 321.02, 119.065], ["M9", 321.02, 121.065], ["M9", 321.02, 123.065],
  ["M9", 321.02, 125.065], ["M9", 321.02, 127.065], ["M9", 321.02, 129.065], ["M9", 321.02, 131.065],
  ["M9", 327.5, 117.065], ["M9", 327.5, 119.065], ["M9", 327.5, 121.065], ["M9", 327.5, 123.065],
  ["M9", 327.5, 125.065], ["M9", 327.5, 127.065], ["M9", 327.5, 129.065], ["M9", 327.5, 131.065],
  ["M9", 321.02, 217.065], ["M9", 321.02, 219.065], ["M9", 321.02, 221.065], ["M9", 321.02, 223.065],
  ["M9", 321.02, 225.065], ["M9", 321.02, 227.065], ["M9", 321.02, 229.065], ["M9", 321.02, 231.065],
  ["M9", 327.5, 217.065], ["M9", 327.5, 219.065], ["M9", 327.5, 221.065], ["M9", 327.5, 223.065],
  ["M9", 327.5, 225.065], ["M9", 327.5, 227.065], ["M9", 327.5, 229.065], ["M9", 327.5, 231.065],
  ["M9", 372.86, 67.065], ["M9", 372.86, 69.065], ["M9", 372.86, 71.065], ["M9", 372.86, 73.065],
  ["M9", 372.86, 75.065], ["M9", 372.86, 77.065], ["M9", 372.86, 79.065], ["M9", 372.86, 81.065],
  ["M9", 379.34, 67.065], ["M9", 379.34, 69.065], ["M9", 379.34, 71.065], ["M9", 379.34, 73.065],
  ["M9", 379.34, 75.065], ["M9", 379.34, 77.065], ["M9", 379.34, 79.065], ["M9", 379.34, 81.065],
  ["M9", 372.86, 167.065], ["M9", 372.86, 169.065], ["M9", 372.86, 171.065], ["M9", 372.86, 173.065],
  ["M9", 372.86, 175.065], ["M9", 372.86, 177.065], ["M9", 372.86, 179.065], ["M9", 372.86, 181.065],
  ["M9", 379.34, 167.065], ["M9", 379.34, 169.065], ["M9", 379.34, 171.065], ["M9", 379.34, 173.065],
  ["M9", 379.34, 175.065], ["M9", 379.34, 177.065], ["M9", 379.34, 179.065], ["M9", 379.34, 181.065],
  ["M9", 418.22, 17.065], ["M9", 418.22, 19.065], ["M9", 418.22, 21.065], ["M9", 418.22, 23.065],
  ["M9", 418.22, 25.065], ["M9", 418.22, 27.065], ["M9", 418.22, 29.065], ["M9", 418.22, 31.065],
  ["M9", 424.7, 17.065], ["M9", 424.7, 19.065], ["M9", 424.7, 21.065], ["M9", 424.7, 23.065],
  ["M9", 424.7, 25.065], ["M9", 424.7, 27.065], ["M9", 424.7, 29.065], ["M9", 424.7, 31.065],
  ["M9", 431.18, 17.065], ["M9", 431.18, 19.065], ["M9", 431.18, 21.065], ["M9", 431.18, 23.065],
  ["M9", 431.18, 25.065], ["M9", 431.18, 27.065], ["M9", 431.18, 29.065], ["M9", 431.18, 31.065],
  ["M9", 418.22, 117.065], ["M9", 418.22, 119.065], ["M9", 418.22, 121.065], ["M9", 418.22, 123.065],
  ["M9", 418.22, 125.065], ["M9", 418.22, 127.065], ["M9", 418.22, 129.065], ["M9", 418.22, 131.065],
  ["M9", 424.7, 117.065], ["M9", 424.7, 119.065], ["M9", 424.7, 121.065], ["M9", 424.7, 123.065],
  ["M9", 424.7, 125.065], ["M9", 424.7, 127.065], ["M9", 424.7, 129.065], ["M9", 424.7, 131.065],
  ["M9", 431.18, 117.065], ["M9", 431.18, 119.065], ["M9", 431.18, 121.065], ["M9", 431.18, 123.065],
  ["M9", 431.18, 125.065], ["M9", 431.18, 127.065], ["M9", 431.18, 129.065], ["M9", 431.18, 131.065],
  ["M9", 418.22, 217.065], ["M9", 418.22, 219.065], ["M9", 418.22, 221.065], ["M9", 418.22, 223.065],
  ["M9", 418.22, 225.065], ["M9", 418.22, 227.065], ["M9", 418.22, 229.065], ["M9", 418.22, 231.065],
  ["M9", 424.7, 217.065], ["M9", 424.7, 219.065], ["M9", 424.7, 221.065], ["M9", 424.7, 223.065],
  ["M9", 424.7, 225.065], ["M9", 424.7, 227.065], ["M9", 424.7, 229.065], ["M9", 424.7, 231.065],
  ["M9", 431.18, 217.065], ["M9", 431.18, 219.065], ["M9", 431.18, 221.065], ["M9", 431.18, 223.065],
  ["M9", 431.18, 225.065], ["M9", 431.18, 227.065], ["M9", 431.18, 229.065], ["M9", 431.18, 231.065],
  ["M9", 470.06, 67.065], ["M9", 470.06, 69.065], ["M9", 470.06, 71.065], ["M9", 470.06, 73.065],
  ["M9", 470.06, 75.065], ["M9", 470.06, 77.065], ["M9", 470.06, 79.065], ["M9", 470.06, 81.065],
  ["M9", 476.54, 67.065], ["M9", 476.54, 69.065], ["M9", 476.54, 71.065], ["M9", 476.54, 73.065],
  ["M9", 476.54, 75.065], ["M9", 476.54, 77.065], ["M9", 476.54, 79.065], ["M9", 476.54, 81.065],
  ["M9", 483.02, 67.065], ["M9", 483.02, 69.065], ["M9", 483.02, 71.065], ["M9", 483.02, 73.065],
  ["M9", 483.02, 75.065], ["M9", 483.02, 77.065], ["M9", 483.02, 79.065], ["M9", 483.02, 81.065],
  ["M9", 470.06, 167.065], ["M9", 470.06, 169.065], ["M9", 470.06, 171.065], ["M9", 470.06, 173.065],
  ["M9", 470.06, 175.065], ["M9", 470.06, 177.065], ["M9", 470.06, 179.065], ["M9", 470.06, 181.065],
  ["M9", 476.54, 167.065], ["M9", 476.54, 169.065], ["M9", 476.54, 171.065], ["M9", 476.54, 173.065],
  ["M9", 476.54, 175.065], ["M9", 476.54, 177.065], ["M9", 476.54, 179.065], ["M9", 476.54, 181.065],
  ["M9", 483.02, 167.065], ["M9", 483.02, 169.065], ["M9", 483.02, 171.065], ["M9", 483.02, 173.065],
  ["M9", 483.02, 175.065], ["M9", 483.02, 177.065], ["M9", 483.02, 179.065], ["M9", 483.02, 181.065],
]
sources.VSS = [
  ["M9", 19.7, 67.065], ["M9", 19.7, 69.065], ["M9", 19.7, 71.065], ["M9", 19.7, 73.065],
  ["M9", 19.7, 75.065], ["M9", 19.7, 77.065], ["M9", 19.7, 79.065], ["M9", 19.7, 81.065],
  ["M9", 26.18, 67.065], ["M9", 26.18, 69.065], ["M9", 26.18, 71.065], ["M9", 26.18, 73.065],
  ["M9", 26.18, 75.065], ["M9", 26.18, 77.065], ["M9", 26.18, 79.065], ["M9", 26.18, 81.065],
  ["M9", 32.66, 67.065], ["M9", 32.66, 69.065], ["M9", 32.66, 71.065], ["M9", 32.66, 73.065],
  ["M9", 32.66, 75.065], ["M9", 32.66, 77.065], ["M9", 32.66, 79.065], ["M9", 32.66, 81.065],
  ["M9", 19.7, 167.065], ["M9", 19.7, 169.065], ["M9", 19.7, 171.065], ["M9", 19.7, 173.065],
  ["M9", 19.7, 175.065], ["M9", 19.7, 177.065], ["M9", 19.7, 179.065], ["M9", 19.7, 181.065],
  ["M9", 26.18, 167.065], ["M9", 26.18, 169.065], ["M9", 26.18, 171.065], ["M9", 26.18, 173.065],
  ["M9", 26.18, 175.065], ["M9", 26.18, 177.065], ["M9", 26.18, 179.065], ["M9", 26.18, 181.065],
  ["M9", 32.66, 167.065], ["M9", 32.66, 169.065], ["M9", 32.66, 171.065], ["M9", 32.66, 173.065],
  ["M9", 32.66, 175.065], ["M9", 32.66, 177.065], ["M9", 32.66, 179.065], ["M9", 32.66, 181.065],
  ["M9", 71.54, 17.065], ["M9", 71.54, 19.065], ["M9", 71.54, 21.065], ["M9", 71.54, 23.065],
  ["M9", 71.54, 25.065], ["M9", 71.54, 27.065], ["M9", 71.54, 29.065], ["M9", 71.54, 31.065],
  ["M9", 78.02, 17.065], ["M9", 78.02, 19.065], ["M9", 78.02, 21.065], ["M9", 78.02, 23.065],
  ["M9", 78.02, 25.065], ["M9", 78.02, 27.065], ["M9", 78.02, 29.065], ["M9", 78.02, 31.065],
  ["M9", 71.54, 117.065], ["M9", 71.54, 119.065], ["M9", 71.54, 121.065], ["M9", 71.54, 123.065],
  ["M9", 71.54, 125.065], ["M9", 71.54, 127.065], ["M9", 71.54, 129.065], ["M9", 71.54, 131.065],
  ["M9", 78.02, 117.065], ["M9", 78.02, 119.065], ["M9", 78.02, 121.065], ["M9", 78.02, 123.065],
  ["M9", 78.02, 125.065], ["M9", 78.02, 127.065], ["M9", 78.02, 129.065], ["M9", 78.02, 131.065],
  ["M9", 71.54, 217.065], ["M9", 71.54, 219.065], ["M9", 71.54, 221.065], ["M9", 71.54, 223.065],
  ["M9", 71.54, 225.065], ["M9", 71.54, 227.065], ["M9", 71.54, 229.065], ["M9", 71.54, 231.065],
  ["M9", 78.02, 217.065], ["M9", 78.02, 219.065], ["M9", 78.02, 221.065], ["M9", 78.02, 223.065],
  ["M9", 78.02, 225.065], ["M9", 78.02, 227.065], ["M9", 78.02, 229.065], ["M9", 78.02, 231.065],
  ["M9", 123.38, 67.065], ["M9", 123.38, 69.065], ["M9", 123.38, 71.065], ["M9", 123.38, 73.065],
  ["M9", 123.38, 75.065], ["M9", 123.38, 77.065], ["M9", 123.38, 79.065], ["M9", 123.38, 81.065],
  ["M9", 129.86, 67.065], ["M9", 129.86, 69.065], ["M9", 129.86, 71.065], ["M9", 129.86, 73.065],
  ["M9", 129.86, 75.065], ["M9", 129.86, 77.065], ["M9", 129.86, 79.065], ["M9", 129.86, 81.065],
  ["M9", 123.38, 167.065], ["M9", 123.38, 169.065], ["M9", 123.38, 171.065], ["M9", 123.38, 173.065],
  ["M9", 123.38, 175.065], ["M9", 123.38, 177.065], ["M9", 123.38, 179.065], ["M9", 123.38, 181.065],
  ["M9", 129.86, 167.065], ["M9", 129.86, 169.065], ["M9", 129.86, 171.065], ["M9", 129.86, 173.065],
  ["M9", 129.86, 175.065], ["M9", 129.86, 177.065], ["M9", 129.86, 179.065], ["M9", 129.86, 181.065],
  ["M9", 168.74, 17.065], ["M9", 168.74, 19.065], ["M9", 168.74, 21.065], ["M9", 168.74, 23.065],
  ["M9", 168.74, 25.065], ["M9", 168.74, 27.065], ["M9", 168.74, 29.065], ["M9", 168.74, 31.065],
  ["M9", 175.22, 17.065], ["M9", 175.22, 19.065], ["M9", 175.22, 21.065], ["M9", 175.22, 23.065],
  ["M9", 175.22, 25.065], ["M9", 175.22, 27.065], ["M9", 175.22, 29.065], ["M9", 175.22, 31.065],
  ["M9", 181.7, 17.065], ["M9", 181.7, 19.065], ["M9", 181.7, 21.065], ["M9", 181.7, 23.065],
  ["M9", 181.7, 25.065], ["M9", 181.7, 27.065], ["M9", 181.7, 29.065], ["M9", 181.7, 31.065],
  ["M9", 168.74, 117.065], ["M9", 168.74, 119.065], ["M9", 168.74, 121.065], ["M9", 168.74, 123.065],
  ["M9", 168.74, 125.065], ["M9", 168.74, 127.065], ["M9", 168.74, 129.065], ["M9", 168.74, 131.065],
  ["M9", 175.22, 117.065], ["M9", 175.22, 119.065], ["M9", 175.22, 121.065], ["M9", 175.22, 123.065],
  ["M9", 175.22, 125.065], ["M9", 175.22, 127.065], ["M9", 175.22, 129.065], ["M9", 175.22, 131.065],
  ["M9", 181.7, 117.065], ["M9", 181.7, 119.065], ["M9", 181.7, 121.065], ["M9", 181.7, 123.065],
  ["M9", 181.7, 125.065], ["M9", 181.7, 127.065], ["M9", 181.7, 129.065], ["M9", 181.7, 131.065],
  ["M9", 168.74, 217.065], ["M9", 168.74, 219.065], ["M9", 168.74, 221.065], ["M9", 168.74, 223.065],
  ["M9", 168.74, 225.065], ["M9", 168.74, 227.065], ["M9", 168.74, 229.065], ["M9", 168.74, 231.065],
  ["M9", 175.22, 217.065], ["M9", 175.22, 219.065], ["M9", 175.22, 221.065], ["M9", 175.22, 223.065],
  ["M9", 175.22, 225.065], ["M9", 175.22, 227.065], ["M9", 175.22, 229.065], ["M9", 175.22, 231.065],
  ["M9", 181.7, 217.065], ["M9", 181.7, 219.065], ["M9", 181.7, 221.065], ["M9", 181.7, 223.065],
  ["M9", 181.7, 225.065], ["M9", 181.7, 227.065], ["M9", 181.7, 229.065], ["M9", 181.7, 231.065],
  ["M9", 220.58, 67.065], ["M9", 220.58, 69.065], ["M9", 220.58, 71.065], ["M9", 220.58, 73.065],
  ["M9", 220.58, 75.065], ["M9", 220.58, 77.065], ["M9", 220.58, 79.065], ["M9", 220.58, 81.065],
  ["M9", 227.06, 67.065], ["M9", 227.06, 69.065], ["M9", 227.06, 71.065], ["M9", 227.06, 73.065],
  ["M9", 227.06, 75.065], ["M9", 227.06, 77.065], ["M9", 227.06, 79.065], ["M9", 227.06, 81.065],
  ["M9", 233.54, 67.065], ["M9", 233.54, 69.065], ["M9", 233.54, 71.065], ["M9", 233.54, 73.065],
  ["M9", 233.54, 75.065], ["M9", 233.54, 77.065], ["M9", 233.54, 79.065], ["M9", 233.54, 81.065],
  ["M9", 220.58, 167.065], ["M9", 220.58, 169.065], ["M9", 220.58, 171.065], ["M9", 220.58, 173.065],
  ["M9", 220.58, 175.065], ["M9", 220.58, 177.065], ["M9", 220.58, 179.065], ["M9", 220.58, 181.065],
  ["M9", 227.06, 167.065], ["M9", 227.06, 169.065], ["M9", 227.06, 171.065], ["M9", 227.06, 173.065],
  ["M9", 227.06, 175.065], ["M9", 227.06, 177.065], ["M9", 227.06, 179.065], ["M9", 227.06, 181.065],
  ["M9", 233.54, 167.065], ["M9", 233.54, 169.065], ["M9", 233.54, 171.065], ["M9", 233.54, 173.065],
  ["M9", 233.54, 175.065], ["M9", 233.54, 177.065], ["M9", 233.54, 179.065], ["M9", 233.54, 181.065],
  ["M9", 272.42, 17.065], ["M9", 272.42, 19.065], ["M9", 272.42, 21.065], ["M9", 272.42, 23.065],
  ["M9", 272.42, 25.065], ["M9", 272.42, 27.065], ["M9", 272.42, 29.065], ["M9", 272.42, 31.065],
  ["M9", 278.9, 17.065], ["M9", 278.9, 19.065], ["M9", 278.9, 21.065], ["M9", 278.9, 23.065],
  ["M9", 278.9, 25.065], ["M9", 278.9, 27.065], ["M9", 278.9, 29.065], ["M9", 278.9, 31.065],
  ["M9", 272.42, 117.065], ["M9", 272.42, 119.065], ["M9", 272.42, 121.065], ["M9", 272.42, 123.065],
  ["M9", 272.42, 125.065], ["M9", 272.42, 127.065], ["M9", 272.42, 129.065], ["M9", 272.42, 131.065],
  ["M9", 278.9, 117.065], ["M9", 278.9, 119.065], ["M9", 278.9, 121.065], ["M9", 278.9, 123.065],
  ["M9", 278.9, 125.065], ["M9", 278.9, 127.065], ["M9", 278.9, 129.065], ["M9", 278.9, 131.065],
  ["M9", 272.42, 217.065], ["M9", 272.42, 219.065], ["M9", 272.42, 221.065], ["M9", 272.42, 223.065],
  ["M9", 272.42, 225.065], ["M9", 272.42, 227.065], ["M9", 272.42, 229.065], ["M9", 272.42, 231.065],
  ["M9", 278.9, 217.065], ["M9", 278.9, 219.065], ["M9", 278.9, 221.065], ["M9", 278.9, 223.065],
  ["M9", 278.9, 225.065], ["M9", 278.9, 227.065], ["M9", 278.9, 229.065], ["M9", 278.9, 231.065],
  ["M9", 317.78, 67.065], ["M9", 317.78, 69.065], ["M9", 317.78, 71.065], ["M9", 317.78, 73.065],
  ["M9", 317.78, 75.065], ["M9", 317.78, 77.065], ["M9", 317.78, 79.065], ["M9", 317.78, 81.065],
  ["M9", 324.26, 67.065], ["M9", 324.26, 69.065], ["M9", 324.26, 71.065], ["M9", 324.26, 73.065],
  ["M9", 324.26, 75.065], ["M9", 324.26, 77.065], ["M9", 324.26, 79.065], ["M9", 324.26, 81.065],
  ["M9", 330.74, 67.065], ["M9", 330.74, 69.065], ["M9", 330.74, 71.065], ["M9", 330.74, 73.065],
  ["M9", 330.74, 75.065], ["M9", 330.74, 77.065], ["M9", 330.74, 79.065], ["M9", 330.74, 81.065],
  ["M9", 317.78, 167.065], ["M9", 317.78, 169.065], ["M9", 317.78, 171.065], ["M9", 317.78, 173.065],
  ["M9", 317.78, 175.065], ["M9", 317.78, 177.065], ["M9", 317.78, 179.065], ["M9", 317.78, 181.065],
  ["M9", 324.26, 167.065], ["M9", 324.26, 169.065], ["M9", 324.26, 171.065], ["M9", 324.26, 173.065],
  ["M9", 324.26, 175.065], ["M9", 324.26, 177.065], ["M9", 324.26, 179.065], ["M9", 324.26, 181.065],
  ["M9", 330.74, 167.065], ["M9", 330.74, 169.065], ["M9", 330.74, 171.065], ["M9", 330.74, 173.065],
  ["M9", 330.74, 175.065], ["M9", 330.74, 177.065], ["M9", 330.74, 179.065], ["M9", 330.74, 181.065],
  ["M9", 369.62, 17.065], ["M9", 369.62, 19.065], ["M9", 369.62, 21.065], ["M9", 369.62, 23.065],
  ["M9", 369.62, 25.065], ["M9", 369.62, 27.065], ["M9", 369.62, 29.065], ["M9", 369.62, 31.065],
  ["M9", 376.1, 17.065], ["M9", 376.1, 19.065], ["M9", 376.1, 21.065], ["M9", 376.1, 23.065],
  ["M9", 376.1, 25.065], ["M9", 376.1, 27.065], ["M9", 376.1, 29.065], ["M9", 376.1, 31.065],
  ["M9", 382.58, 17.065], ["M9", 382.58, 19.065], ["M9", 382.58, 21.065], ["M9", 382.58, 23.065],
  ["M9", 382.58, 25.065], ["M9", 382.58, 27.065], ["M9", 382.58, 29.065], ["M9", 382.58, 31.065],
  ["M9", 369.62, 117.065], ["M9", 369.62, 119.065], ["M9", 369.62, 121.065], ["M9", 369.62, 123.065],
  ["M9", 369.62, 125.065], ["M9", 369.62, 127.065], ["M9", 369.62, 129.065], ["M9", 369.62, 131.065],
  ["M9", 376.1, 117.065], ["M9", 376.1, 119.065], ["M9", 376.1, 121.065], ["M9", 376.1, 123.065],
  ["M9", 376.1, 125.065], ["M9", 376.1, 127.065], ["M9", 376.1, 129.065], ["M9", 376.1, 131.065],
  ["M9", 382.58, 117.065], ["M9", 382.58, 119.065], ["M9", 382.58, 121.065], ["M9", 382.58, 123.065],
  ["M9", 382.58, 125.065], ["M9", 382.58, 127.065], ["M9", 382.58, 129.065], ["M9", 382.58, 131.065],
  ["M9", 369.62, 217.065], ["M9", 369.62, 219.065], ["M9", 369.62, 221.065], ["M9", 369.62, 223.065],
  ["M9", 369.62, 225.065], ["M9", 369.62, 227.065], ["M9", 369.62, 229.065], ["M9", 369.62, 231.065],
  ["M9", 376.1, 217.065], ["M9", 376.1, 219.065], ["M9", 376.1, 221.065], ["M9", 376.1, 223.065],
  ["M9", 376.1, 225.065], ["M9", 376.1, 227.065], ["M9", 376.1, 229.065], ["M9", 376.1, 231.065],
  ["M9", 382.58, 217.065], ["M9", 382.58, 219.065], ["M9", 382.58, 221.065], ["M9", 382.58, 223.065],
  ["M9", 382.58, 225.065], ["M9", 382.58, 227.065], ["M9", 382.58, 229.065], ["M9", 382.58, 231.065],
  ["M9", 421.46, 67.065], ["M9", 421.46, 69.065], ["M9", 421.46, 71.065], ["M9", 421.46, 73.065],
  ["M9", 421.46, 75.065], ["M9", 421.46, 77.065], ["M9", 421.46, 79.065], ["M9", 421.46, 81.065],
  ["M9", 427.94, 67.065], ["M9", 427.94, 69.065], ["M9", 427.94, 71.065], ["M9", 427.94, 73.065],
  ["M9", 427.94, 75.065], ["M9", 427.94, 77.065], ["M9", 427.94, 79.065], ["M9", 427.94, 81.065],
  ["M9", 421.46, 167.065], ["M9", 421.46, 169.065], ["M9", 421.46, 171.065], ["M9", 421.46, 173.065],
  ["M9", 421.46, 175.065], ["M9", 421.46, 177.065], ["M9", 421.46, 179.065], ["M9", 421.46, 181.065],
  ["M9", 427.94, 167.065], ["M9", 427.94, 169.065], ["M9", 427.94, 171.065], ["M9", 427.94, 173.065],
  ["M9", 427.94, 175.065], ["M9", 427.94, 177.065], ["M9", 427.94, 179.065], ["M9", 427.94, 181.065],
  ["M9", 473.3, 17.065], ["M9", 473.3, 19.065], ["M9", 473.3, 21.065], ["M9", 473.3, 23.065],
  ["M9", 473.3, 25.065], ["M9", 473.3, 27.065], ["M9", 473.3, 29.065], ["M9", 473.3, 31.065],
  ["M9", 479.78, 17.065], ["M9", 479.78, 19.065], ["M9", 479.78, 21.065], ["M9", 479.78, 23.065],
  ["M9", 479.78, 25.065], ["M9", 479.78, 27.065], ["M9", 479.78, 29.065], ["M9", 479.78, 31.065],
  ["M9", 473.3, 117.065], ["M9", 473.3, 119.065], ["M9", 473.3, 121.065], ["M9", 473.3, 123.065],
  ["M9", 473.3, 125.065], ["M9", 473.3, 127.065], ["M9", 473.3, 129.065], ["M9", 473.3, 131.065],
  ["M9", 479.78, 117.065], ["M9", 479.78, 119.065], ["M9", 479.78, 121.065], ["M9", 479.78, 123.065],
  ["M9", 479.78, 125.065], ["M9", 479.78, 127.065], ["M9", 479.78, 129.065], ["M9", 479.78, 131.065],
  ["M9", 473.3, 217.065], ["M9", 473.3, 219.065], ["M9", 473.3, 221.065], ["M9", 473.3, 223.065],
  ["M9", 473.3, 225.065], ["M9", 473.3, 227.065], ["M9", 473.3, 229.065], ["M9", 473.3, 231.065],
  ["M9", 479.78, 217.065], ["M9", 479.78, 219.065], ["M9", 479.78, 221.065], ["M9", 479.78, 223.065],
  ["M9", 479.78, 225.065], ["M9", 479.78, 227.065], ["M9", 479.78, 229.065], ["M9", 479.78, 231.065],
]

[[coverage.exclude]]
module = "ipp_event_counters"
text = ["default: selected = 32'd0;"]
reason = "the APB slave decodes only events 0 to 4, so no other event select reaches the counters"
