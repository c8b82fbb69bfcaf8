#!/usr/bin/env python3
# Derivative top floorplan

import argparse
import json
import math
import sys
from pathlib import Path

FLOW = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(FLOW))
import floorplan  # noqa: E402
import floorplan_top  # noqa: E402

# Grid settings that the derivative may change, by the first die's names,
# and the bump array's shift from the die's middle
GRID_KEYS = ["M7_WIDTH", "M7_PAIR_GAP", "M7_SETS_PER_COLUMN", "M8_WIDTH", "M9_WIDTH", "MESH_PITCH", "BUMP_PAD"]
SHIFT_KEYS = ["BUMP_SHIFT_X", "BUMP_SHIFT_Y"]
FEED_STEP = 2.0


def bumps_and_feeds(plan, shift_x, shift_y):
    """Bumps on the 50 um grid, VDD where column and row add up even, and
    feed points every 2 um along each M9 strap of the bump's net under its pad."""
    top = floorplan_top
    die_w, die_h = plan["die"][2], plan["die"][3]
    core = plan["core"]
    columns = int((die_w - top.BUMP_PAD) // top.BUMP_PITCH) + 1
    rows = int((die_h - top.BUMP_PAD) // top.BUMP_PITCH) + 1
    x0 = (die_w - (columns - 1) * top.BUMP_PITCH) / 2 + shift_x
    y0 = (die_h - (rows - 1) * top.BUMP_PITCH) / 2 + shift_y
    if x0 < top.BUMP_PAD / 2 or x0 + (columns - 1) * top.BUMP_PITCH > die_w - top.BUMP_PAD / 2 or \
            y0 < top.BUMP_PAD / 2 or y0 + (rows - 1) * top.BUMP_PITCH > die_h - top.BUMP_PAD / 2:
        sys.exit(f"floorplan: a bump pad leaves the die with the array shifted by {shift_x}, {shift_y} um")
    mesh_offset = top.MESH_PITCH / 4
    bumps = []
    sources = {"VDD": [], "VSS": []}
    for i in range(columns):
        for j in range(rows):
            net = "VDD" if (i + j) % 2 == 0 else "VSS"
            bx, by = x0 + i * top.BUMP_PITCH, y0 + j * top.BUMP_PITCH
            bumps.append([net, round(bx, 3), round(by, 3)])
            shift = 0.0 if net == "VDD" else top.MESH_PITCH / 2
            first = math.floor((bx - top.BUMP_PAD / 2 - core[0] - mesh_offset - shift) / top.MESH_PITCH)
            for k in range(first, first + int(top.BUMP_PAD / top.MESH_PITCH) + 3):
                centre = core[0] + mesh_offset + shift + k * top.MESH_PITCH + top.M9_WIDTH / 2
                if abs(centre - bx) > top.BUMP_PAD / 2 or not core[0] <= centre <= core[2]:
                    continue
                steps = int(top.BUMP_PAD / FEED_STEP)
                for step in range(steps):
                    y = by - top.BUMP_PAD / 2 + FEED_STEP * (step + 0.5)
                    if core[1] <= y <= core[3]:
                        sources[net].append([round(centre, 3), round(y, 3)])
    return columns, rows, bumps, sources


def write_sources(out, sources):
    with open(out / "supply_sources.toml", "w") as stream:
        stream.write("# Written by flow/compact/floorplan_top.py: M9 feed points under the bumps\n[power]\n")
        for net in ("VDD", "VSS"):
            points = ", ".join(f'["M9", {x}, {y}]' for x, y in sources[net])
            stream.write(f"sources.{net} = [{points}]\n")
    for net, volts in (("VDD", floorplan_top.TYPICAL_VOLTS), ("VSS", 0.0)):
        with open(out / f"bumps_{net}.vsrc", "w") as stream:
            for x, y in sources[net]:
                stream.write(f"{x},{y},{floorplan_top.M9_WIDTH},{volts}\n")


def main():
    parser = argparse.ArgumentParser(description="Write the derivative top's floorplan")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--slice-lef", required=True)
    parser.add_argument("--grid", help="JSON of grid settings that differ from the first die's")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Apply the grid settings
    grid = json.loads(Path(args.grid).read_text()) if args.grid else {}
    shifts = {key: 0.0 for key in SHIFT_KEYS}
    for key, value in grid.items():
        if key in SHIFT_KEYS:
            shifts[key] = float(value)
        elif key in GRID_KEYS:
            setattr(floorplan_top, key, value)
        else:
            sys.exit(f"floorplan: unknown grid setting {key}")

    plan = floorplan_top.plan(args, ["--slice-lef", args.slice_lef])
    plan["level"] = "ipp_top"
    plan["grid"] = {key: getattr(floorplan_top, key) for key in GRID_KEYS} | shifts

    # Bumps and feeds again, with the array's shift
    columns, rows, bumps, sources = bumps_and_feeds(plan, shifts["BUMP_SHIFT_X"], shifts["BUMP_SHIFT_Y"])
    plan["bumps"] = bumps
    plan["sources_vdd"] = sources["VDD"]
    plan["sources_vss"] = sources["VSS"]
    write_sources(Path(args.out), sources)
    die_w, die_h = plan["die"][2], plan["die"][3]
    plan["summary"] = [line for line in plan["summary"] if "bumps" not in line]
    plan["summary"].insert(2, f"area {die_w * die_h:.0f} um2, aspect {die_w / die_h:.3f}")
    plan["summary"].insert(6, f"{len(bumps)} bumps ({columns} x {rows}) shifted by {shifts['BUMP_SHIFT_X']}, "
                              f"{shifts['BUMP_SHIFT_Y']} um, {len(sources['VDD'])} VDD and {len(sources['VSS'])} VSS feed points")
    floorplan.write_outputs(plan, args.out)
    print(f"floorplan: ipp_top die {plan['die']} core {plan['core']}")
    for line in plan["summary"]:
        print("floorplan:", line)


if __name__ == "__main__":
    main()
