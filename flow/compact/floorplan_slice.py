#!/usr/bin/env python3
# Compact slice floorplan

import argparse
import importlib.util
import json
import math
import sys
from pathlib import Path

FLOW = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(FLOW))
from floorplan import ROW_HEIGHT, SITE_WIDTH, count_cells, read_lef_sizes, snap_down, write_outputs  # noqa: E402

# Load the first die's slice rules under a name of their own, because this
# file has the same name
spec = importlib.util.spec_from_file_location("first_die_slice", FLOW / "floorplan_slice.py")
first_die = importlib.util.module_from_spec(spec)
spec.loader.exec_module(first_die)

SLOTS = {role: (master, pattern) for role, master, pattern, _ in first_die.MACRO_SLOTS}
ORIENTATIONS = ("R0", "MY", "MX", "R180")
MIRROR_X = {"west": "east", "east": "west", "north": "north", "south": "south"}
MIRROR_Y = {"west": "west", "east": "east", "north": "south", "south": "north"}


def read_lef_pin_edges(paths):
    """Return {master: set of edges} that hold signal pins, in the macro's own frame."""
    sizes = read_lef_sizes(paths)
    edges = {}
    macro = None
    signal = False
    for path in paths:
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif macro and words[0] in ("PIN", "OBS"):
                signal = False
            elif macro and words[0] == "USE":
                signal = words[1] == "SIGNAL"
            elif macro and signal and words[0] == "RECT":
                x0, y0, x1, y1 = (float(value) for value in words[1:5])
                width, height, _ = sizes[macro]
                touched = edges.setdefault(macro, set())
                if x0 <= 1e-6:
                    touched.add("west")
                if x1 >= width - 1e-6:
                    touched.add("east")
                if y0 <= 1e-6:
                    touched.add("south")
                if y1 >= height - 1e-6:
                    touched.add("north")
            elif macro and words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return edges


def placed_edge(edge, orient):
    if orient in ("MY", "R180"):
        edge = MIRROR_X[edge]
    if orient in ("MX", "R180"):
        edge = MIRROR_Y[edge]
    return edge


def row_segments(core, boxes, halo):
    """Row stretches left free by the macros and their halos, as tapcell cuts them."""
    segments = []
    rows = int((core[3] - core[1]) / ROW_HEIGHT + 1e-9)
    for index in range(rows):
        y0 = core[1] + index * ROW_HEIGHT
        y1 = y0 + ROW_HEIGHT
        stretches = [(core[0], core[2])]
        for bx0, by0, bx1, by1 in boxes:
            if y1 <= by0 - halo or y0 >= by1 + halo:
                continue
            kept = []
            for x0, x1 in stretches:
                if x0 < bx0 - halo:
                    kept.append((x0, min(x1, bx0 - halo)))
                if x1 > bx1 + halo:
                    kept.append((max(x0, bx1 + halo), x1))
            stretches = kept
        segments += [x1 - x0 for x0, x1 in stretches if x1 - x0 > SITE_WIDTH]
    return segments


def strap_values(arrangement, layer, override):
    values = dict(first_die.STRAPS[layer])
    values.update(arrangement.get("straps", {}).get(layer, {}))
    if override:
        values = dict(zip(("width", "spacing", "pitch", "offset"), override))
    return [values[key] for key in ("width", "spacing", "pitch", "offset")]


def plan(args):
    arrangement = json.loads(Path(args.arrangement).read_text())
    sizes = read_lef_sizes(args.lef)
    pin_edges = read_lef_pin_edges(args.lef)
    pin_counts = first_die.read_lef_signal_pins(args.lef)
    counts = count_cells(args.netlist)
    cells, flops = first_die.standard_cell_area(counts, sizes)

    # Take the core from the die and the first die's margins, cut to whole
    # sites and rows. The layout tool ends the core where its rows end and
    # refuses a macro beyond that.
    die = [0.0, 0.0, float(args.die[0]), float(args.die[1])]
    width = snap_down(die[2] - 2 * first_die.MARGIN_X, SITE_WIDTH)
    height = snap_down(die[3] - first_die.MARGIN_SOUTH - first_die.MARGIN_NORTH, ROW_HEIGHT)
    core = [first_die.MARGIN_X, first_die.MARGIN_SOUTH, first_die.MARGIN_X + width, first_die.MARGIN_SOUTH + height]

    # Check that every macro has exactly one place and the netlist holds them
    band = arrangement["band"]
    above = arrangement.get("above", [])
    placed_roles = [item["macro"] for item in band + above if "macro" in item]
    if sorted(placed_roles) != sorted(SLOTS):
        raise SystemExit(f"floorplan: the arrangement places {sorted(placed_roles)}, the slice has {sorted(SLOTS)}")
    wanted = {}
    for role in placed_roles:
        wanted[SLOTS[role][0]] = wanted.get(SLOTS[role][0], 0) + 1
    for master, count in wanted.items():
        if counts.get(master, 0) != count:
            raise SystemExit(f"floorplan: netlist has {counts.get(master, 0)} {master}, the arrangement {count}")
    for item in band + above:
        if "macro" in item and item["orient"] not in ORIENTATIONS:
            raise SystemExit(f"floorplan: {item['macro']} has orientation {item['orient']}")

    # Size each channel by the signal pins that use it. The first die's
    # channels gave 8.868 um to 855 facing pins, 0.01037 um a pin.
    per_pin = arrangement["channel_width_per_pin"]
    widths = {}
    for item in band:
        if "channel" in item:
            pins = sum(pin_counts[SLOTS[role][0]] for role in item["pins_of"])
            widths[item["channel"]] = per_pin * pins
        elif "gap" in item:
            widths[item["gap"]] = 0.0

    # Give the width left beside the macros to the places the arrangement names
    macro_width = sum(sizes[SLOTS[item["macro"]][0]][0] for item in band if "macro" in item)
    spare = width - macro_width - sum(widths.values())
    shares = arrangement.get("spare_width", {})
    unknown = [name for name in shares if name not in widths]
    if unknown:
        raise SystemExit(f"floorplan: spare width goes to {', '.join(unknown)}, which the band does not hold")
    if spare < -1e-6:
        raise SystemExit(f"floorplan: the band is {-spare:.3f} um wider than the core")
    if spare > 1e-6 and sum(shares.values()) <= 0:
        raise SystemExit(f"floorplan: {spare:.3f} um of spare width and no place for it")
    for name, share in shares.items():
        widths[name] += spare * share / sum(shares.values())

    # Lay the band along the south core edge, west to east
    macros = {}
    channels = []
    gaps = []
    x = core[0]
    for item in band:
        if "macro" in item:
            master = SLOTS[item["macro"]][0]
            macros[item["macro"]] = {"orient": item["orient"], "x": x, "y": core[1], "partner": item.get("partner", "")}
            x += sizes[master][0]
            continue
        name = item.get("channel", item.get("gap"))
        box = [x, core[1], x + widths[name], core[1]]
        (channels if "channel" in item else gaps).append((name, box))
        x += widths[name]
    band_height = max(sizes[SLOTS[item["macro"]][0]][1] for item in band if "macro" in item)
    band_top = core[1] + band_height

    # Channels and gaps run as high as the shorter macro beside them
    for name, box in channels + gaps:
        beside = [role for role, place in macros.items()
                  if abs(place["x"] + sizes[SLOTS[role][0]][0] - box[0]) < 1e-6 or abs(place["x"] - box[2]) < 1e-6]
        box[3] = core[1] + min((sizes[SLOTS[role][0]][1] for role in beside), default=band_height)

    # Stand the other macros on top of the one they sit over
    for item in above:
        base = macros[item["over"]]
        base_master = SLOTS[item["over"]][0]
        gap = math.ceil(item.get("gap", 0.0) / ROW_HEIGHT - 1e-9) * ROW_HEIGHT
        macros[item["macro"]] = {"orient": item["orient"], "x": base["x"],
                                 "y": round(base["y"] + sizes[base_master][1] + gap, 3), "partner": item.get("partner", "")}

    # Find what each macro's pin edge faces: the channel beside it in the band, else the logic
    order = [item.get("macro") for item in band]
    rows = []
    boxes = []
    for role in placed_roles:
        master, pattern = SLOTS[role]
        place = macros[role]
        own_edges = pin_edges.get(master, set())
        if len(own_edges) != 1:
            raise SystemExit(f"floorplan: {master} has signal pins on {sorted(own_edges) or 'no'} edges, not one")
        edge = placed_edge(next(iter(own_edges)), place["orient"])
        faces = "logic"
        if role in order and edge in ("west", "east"):
            neighbour = order.index(role) + (1 if edge == "east" else -1)
            if 0 <= neighbour < len(band) and "channel" in band[neighbour]:
                faces = band[neighbour]["channel"]
        rows.append([role, master, pattern, place["orient"], round(place["x"], 3), round(place["y"], 3),
                     edge, faces, place["partner"]])
        size = sizes[master]
        boxes.append((place["x"], place["y"], place["x"] + size[0], place["y"] + size[1]))

    # Count two end cells on each row stretch and a tap for every two tap
    # distances, as the first die's estimate does
    tap_width, tap_height, _ = next(size for name, size in sizes.items() if name.startswith("TAPCELL_ASAP7"))
    segments = row_segments(core, boxes, first_die.MACRO_HALO)
    taps = sum(2 + length / (2 * first_die.TAP_DISTANCE) for length in segments) * tap_width * tap_height

    # One lockup latch at scan_out
    latch_width, latch_height, _ = next(size for name, size in sizes.items() if name.startswith("DLLx1_ASAP7"))
    cells += latch_width * latch_height

    macro_area = sum((box[2] - box[0]) * (box[3] - box[1]) for box in boxes)
    used = cells + taps + macro_area
    utilization = used / (width * height)

    pins = []
    for name, edge, start, end, patterns in first_die.PIN_GROUPS:
        pins.append([name, edge, round(core[0] + start * width, 3), round(core[0] + end * width, 3), patterns])

    macro_top = max(box[3] for box in boxes)
    sites = round(width / SITE_WIDTH)
    row_count = round(height / ROW_HEIGHT)
    summary = [
        f"arrangement {Path(args.arrangement).name}",
        f"standard cells {cells:.1f} um2 with {flops} scan flops, taps about {taps:.1f} um2, macros {macro_area:.1f} um2",
        f"core {width:.3f} x {height:.3f} um ({row_count} rows of {sites} sites), utilization {100 * utilization:.2f}%",
        f"macro band {band_height:.2f} um high, {macro_width:.2f} um of macros, channels "
        + ", ".join(f"{name} {box[2] - box[0]:.3f}" for name, box in channels) + " um wide",
        "gaps " + (", ".join(f"{name} {box[2] - box[0]:.3f}" for name, box in gaps) or "none")
        + f" um wide, {spare:.3f} um of spare width in all",
    ]
    summary += [f"macro {row[0]} {row[3]} at {row[4]:.3f} {row[5]:.3f}, pins {row[6]}, facing {row[7]}" for row in rows]
    return {
        "level": "ipp_slice_compact",
        "die": [round(v, 3) for v in die],
        "core": [round(v, 3) for v in core],
        "utilization": round(utilization, 4),
        "macro_halo": first_die.MACRO_HALO,
        "channels": [[name] + [round(v, 3) for v in box] for name, box in channels],
        "gaps": [[name] + [round(v, 3) for v in box] for name, box in gaps],
        "band_top": round(band_top, 3),
        "macro_top": round(macro_top, 3),
        "macros": rows,
        "pins": pins,
        "pin_layer": "M5",
        "top_layer": "M6",
        "strap_m5": strap_values(arrangement, "M5", args.strap_m5),
        "strap_m6": strap_values(arrangement, "M6", args.strap_m6),
        "tap_distance": first_die.TAP_DISTANCE,
        "summary": summary,
    }


def main(argv=None):
    parser = argparse.ArgumentParser(description="Write the compact slice's floorplan")
    parser.add_argument("--die", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--arrangement", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--strap-m5", nargs=4, type=float, metavar=("WIDTH", "SPACING", "PITCH", "OFFSET"))
    parser.add_argument("--strap-m6", nargs=4, type=float, metavar=("WIDTH", "SPACING", "PITCH", "OFFSET"))
    args = parser.parse_args(argv)

    result = plan(args)
    write_outputs(result, args.out)

    # Name this generator in the written files' title lines
    for name in ("floorplan.mk", "floorplan.tcl"):
        path = Path(args.out) / name
        lines = path.read_text().splitlines(keepends=True)
        lines[0] = "# Written by flow/compact/floorplan_slice.py\n"
        path.write_text("".join(lines))

    print(f"floorplan: {result['level']} die {result['die']} core {result['core']}")
    for line in result["summary"]:
        print("floorplan:", line)


if __name__ == "__main__":
    main()
