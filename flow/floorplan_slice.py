# Slice floorplan

import math

from floorplan import ROW_HEIGHT, SITE_WIDTH, count_cells, read_lef_signal_pins, read_lef_sizes, snap_up

UTILIZATION = 0.56
ASPECT = 112.0 / 125.0
MARGIN_X = 1.08
MARGIN_SOUTH = 2.16
MARGIN_NORTH = 1.08
MIN_CHANNELS = 8.0
MACRO_HALO = 2.0
TAP_DISTANCE = 25.0

# Macros along the spine edge, west to east in pipeline order. Each pair
# faces one pin channel: the western macro is mirrored (MY) so that its
# pins, which the kit puts on the left edge, face the eastern one.
MACRO_SLOTS = [
    ("port_vlan_way0", "fakeram7_256x32", "u_port_vlan.g_way?0?.*", "MY"),
    ("port_vlan_way1", "fakeram7_256x32", "u_port_vlan.g_way?1?.*", "R0"),
    ("port_vlan_way2", "fakeram7_256x32", "u_port_vlan.g_way?2?.*", "MY"),
    ("port_vlan_way3", "fakeram7_256x32", "u_port_vlan.g_way?3?.*", "R0"),
    ("bridge_domain_lower", "fakeram_256x64", "u_bridge_domain.u_lower.*", "MY"),
    ("bridge_domain_upper", "fakeram_256x64", "u_bridge_domain.u_upper.*", "R0"),
    ("interface", "fakeram_256x64", "u_gateway.u_interface.*", "MY"),
    ("gateway_mac", "fakeram7_128x64", "u_gateway.u_gateway.*", "R0"),
]

# Pin groups in the slice's own frame: the spine is south, the parser
# and forwarding buses leave north. Each group takes a share of its edge.
PIN_GROUPS = [
    ("descriptor", "north", 0.02, 0.48, ["dsc_valid", "dsc_data*", "dsc_ready"]),
    ("decision", "north", 0.52, 0.98, ["dec_valid", "dec_data*", "dec_ready"]),
    ("test_in", "south", 0.02, 0.08, ["scan_in", "scan_en", "test_mode"]),
    ("table_write", "south", 0.10, 0.44, ["tw_valid", "tw_table*", "tw_addr*", "tw_data*", "tw_ack"]),
    ("reset", "south", 0.46, 0.48, ["rst_n"]),
    ("clock", "south", 0.49, 0.51, ["clk"]),
    ("mbist", "south", 0.56, 0.84, ["bist_*"]),
    ("events", "south", 0.86, 0.94, ["evt_*"]),
    ("test_out", "south", 0.96, 0.98, ["scan_out"]),
]

# Supply straps; pins on M5 keep clear of the M5 pairs
STRAPS = {
    "M5": {"width": 0.12, "spacing": 0.072, "pitch": 5.4, "offset": 0.3},
    "M6": {"width": 0.288, "spacing": 0.096, "pitch": 5.4, "offset": 0.513},
}

SCAN_TWIN = {"DFFHQNx1": "SDFHx1", "DFFHQNx2": "SDFHx2", "DFFHQNx3": "SDFHx3"}


def standard_cell_area(counts, sizes):
    area = 0.0
    flops = 0
    missing = []
    for master, count in counts.items():
        if master not in sizes:
            missing.append(master)
            continue
        width, height, kind = sizes[master]
        if kind.startswith("BLOCK"):
            continue
        base, _, flavour = master.partition("_ASAP7_75t_")
        twin = SCAN_TWIN.get(base)
        if twin:
            width, height, _ = sizes[f"{twin}_ASAP7_75t_{flavour}"]
            flops += count
        area += width * height * count
    if missing:
        raise SystemExit(f"floorplan: no LEF size for {', '.join(sorted(missing))}")
    return area, flops


def plan(args, rest):
    sizes = read_lef_sizes(args.lef)
    counts = count_cells(args.netlist)
    cells, flops = standard_cell_area(counts, sizes)

    # Check that the netlist holds the macros of every slot
    macro_area = 0.0
    for role, master, pattern, orient in MACRO_SLOTS:
        width, height, _ = sizes[master]
        macro_area += width * height
    wanted = {}
    for _, master, _, _ in MACRO_SLOTS:
        wanted[master] = wanted.get(master, 0) + 1
    for master, count in wanted.items():
        if counts.get(master, 0) != count:
            raise SystemExit(f"floorplan: netlist has {counts.get(master, 0)} {master}, the band {count}")

    # One lockup latch at scan_out
    latch_width, latch_height, _ = next(size for name, size in sizes.items() if name.startswith("DLLx1_ASAP7"))
    cells += latch_width * latch_height
    tap_width, tap_height, _ = next(size for name, size in sizes.items() if name.startswith("TAPCELL_ASAP7"))

    # Size the core for the target utilization, taps included, keeping the
    # plan's aspect unless the macro band needs more width
    band_width = sum(sizes[master][0] for _, master, _, _ in MACRO_SLOTS)
    band_height = max(sizes[master][1] for _, master, _, _ in MACRO_SLOTS)
    min_width = band_width + MIN_CHANNELS
    taps = 0.0
    for _ in range(4):
        core_area = (cells + taps + macro_area) / UTILIZATION
        width = max(math.sqrt(core_area / ASPECT), min_width)
        width = snap_up(width, SITE_WIDTH)
        height = round(core_area / width / ROW_HEIGHT) * ROW_HEIGHT
        rows = int((height - band_height - MACRO_HALO) / ROW_HEIGHT)
        taps = rows * (2 + width / (2 * TAP_DISTANCE)) * tap_width * tap_height

    # Share the width left beside the macros among the pair channels by the
    # number of signal pins that face each channel
    pins = read_lef_signal_pins(args.lef)
    pair_pins = [pins[MACRO_SLOTS[i][1]] + pins[MACRO_SLOTS[i + 1][1]] for i in range(0, len(MACRO_SLOTS), 2)]
    channels = [(width - band_width) * count / sum(pair_pins) for count in pair_pins]

    core = [MARGIN_X, MARGIN_SOUTH, MARGIN_X + width, MARGIN_SOUTH + height]
    die = [0.0, 0.0, core[2] + MARGIN_X, core[3] + MARGIN_NORTH]

    # Place the band flush with the core's south edge, pairs abutting
    macros = []
    x = core[0]
    for index, (role, master, pattern, orient) in enumerate(MACRO_SLOTS):
        macros.append([role, master, pattern, orient, round(x, 3), core[1]])
        x += sizes[master][0]
        if index % 2 == 0:
            x += channels[index // 2]

    pins = []
    for name, edge, start, end, patterns in PIN_GROUPS:
        low = core[0] + start * width
        high = core[0] + end * width
        pins.append([name, edge, round(low, 3), round(high, 3), patterns])

    used = cells + taps + macro_area
    summary = [
        f"standard cells {cells:.1f} um2 with {flops} scan flops, taps about {taps:.1f} um2, macros {macro_area:.1f} um2",
        f"core {width:.3f} x {height:.3f} um, utilization {100 * used / (width * height):.2f}%",
        f"macro band {band_height:.2f} um high, channels " + ", ".join(f"{c:.2f}" for c in channels) + " um wide",
    ]
    return {
        "level": "ipp_slice",
        "die": [round(v, 3) for v in die],
        "core": [round(v, 3) for v in core],
        "utilization": UTILIZATION,
        "macro_halo": MACRO_HALO,
        "channels": [round(c, 3) for c in channels],
        "band_top": round(core[1] + band_height, 3),
        "macros": macros,
        "pins": pins,
        "pin_layer": "M5",
        "top_layer": "M6",
        "strap_m5": [STRAPS["M5"][key] for key in ("width", "spacing", "pitch", "offset")],
        "strap_m6": [STRAPS["M6"][key] for key in ("width", "spacing", "pitch", "offset")],
        "tap_distance": TAP_DISTANCE,
        "summary": summary,
    }
