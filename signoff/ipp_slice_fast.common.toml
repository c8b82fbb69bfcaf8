# Mousebird-IPP slice sign-off, shared settings of the 1.2 GHz grade

# Modes, the first is the main one
[[mode]]
name = "func"
sdc = ["constraints/fast/ipp_slice/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fast/ipp_slice/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/fast/ipp_slice/capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/fast/ipp_slice/mbist.sdc"]

# Descriptor link: 150 ps from pin to register, 100 ps from register to pin,
# out of 833 ps less 27 ps of uncertainty. The top's port buffer takes at
# least 30 ps to any slice pin at FF, and the top's hold check covers each
# pin.
[[timing.port]]
name = ["dsc_*"]
input_ns = [0.030, 0.656]
output_ns = [0.0, 0.706]

# Decision link; ready comes from the top's skid over the far wire
[[timing.port]]
name = ["dec_*"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.706]

# Spine buses and reset, registered on both sides
[[timing.port]]
name = ["rst_n", "tw_*", "bist_*", "evt_*"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# Scan pins, each behind a lockup latch that opens on the falling edge
[[timing.port]]
name = ["scan_in"]
input_pct = [0.0, 60.0]

[[timing.port]]
name = ["scan_out"]
output_pct = [0.0, 25.0]

# Drivers and loads at every pin
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 3.0

# SRAMs, with the project's own simulation models
[[macro]]
name = "fakeram7_256x32"
model = ["sim/macros/fakeram7_256x32.v"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/macros/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["sim/macros/fakeram7_128x64.v"]

# Scan is stitched after global placement
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after global placement"

[[allow]]
what = "latch"
names = ["*lockup*"]
reason = "lockup latches at the end of the chain hold shift data for half a cycle at the slice boundary"

# Reserved descriptor bits and the written parity bits, which the slice regenerates
[[allow]]
what = "unread_input"
names = ["dsc_data[0]", "dsc_data[1]", "dsc_data[2]", "dsc_data[3]", "dsc_data[4]", "dsc_data[5]", "dsc_data[6]", "dsc_data[7]", "tw_data[31]", "tw_data[63]"]
reason = "descriptor bits 7:0 are reserved, and the slice generates the parity bits of every written word itself"

# Power workload window; the run (power_run) is each configuration's own.
# Full-rate routed 80-byte traffic is heavier than all-macro MBIST
# (test=mbist from mbist_window_start_ns to mbist_window_end_ns), which is
# measured by setting these with -D.
[vars]
power_from = "traffic_start_ns"
power_to = "traffic_end_ns"

# Power on that workload; the slice is fed over its M6 pins
[power]
workload = "$power_run"
from_ns = "$power_from"
to_ns = "$power_to"
