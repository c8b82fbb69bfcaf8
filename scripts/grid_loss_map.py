#!/usr/bin/env python3
# Where a supply grid loses its power, as a PNG of one panel a layer

import argparse
import csv
import math
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from drop_map import colour, write_png  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description="Map the strap loss of a supply net by layer")
    parser.add_argument("currents", help="NET.current.csv of the drop solver")
    parser.add_argument("--width", action="append", required=True, metavar="LAYER=UM",
                        help="strap width of a layer to map; repeat for each layer, top panel first")
    parser.add_argument("--sheet", type=float, default=0.401, help="sheet resistance of the mapped layers (ohm a square)")
    parser.add_argument("--size", type=float, nargs=2, required=True, metavar=("WIDTH", "HEIGHT"), help="die in um")
    parser.add_argument("--step", type=float, default=2.0, help="um per pixel")
    parser.add_argument("--zoom", type=int, default=1, help="screen pixels a map pixel")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    widths = {}
    for item in args.width:
        layer, _, value = item.partition("=")
        widths[layer] = float(value)
    columns, rows = int(args.size[0] / args.step) + 1, int(args.size[1] / args.step) + 1
    grids = {layer: [[0.0] * columns for _ in range(rows)] for layer in widths}

    # Each piece's loss goes to the pixel of its middle
    count = 0
    try:
        with open(args.currents, newline="") as stream:
            for row in csv.DictReader(stream):
                layer = row["Node0 Layer"]
                if layer != row["Node1 Layer"] or layer not in widths:
                    continue
                x0, y0 = float(row["Node0 X location"]), float(row["Node0 Y location"])
                x1, y1 = float(row["Node1 X location"]), float(row["Node1 Y location"])
                amps = float(row["Current"])
                loss = amps * amps * args.sheet * (abs(x1 - x0) + abs(y1 - y0)) / widths[layer]
                column = min(columns - 1, max(0, int((x0 + x1) / 2 / args.step)))
                line = min(rows - 1, max(0, int((y0 + y1) / 2 / args.step)))
                grids[layer][line][column] += loss
                count += 1
    except (OSError, KeyError, ValueError) as error:
        sys.exit(f"grid loss map: cannot read {args.currents} ({error})")
    if count == 0:
        sys.exit(f"grid loss map: no pieces of {', '.join(widths)} in {args.currents}")

    # One scale for every panel, logarithmic over three decades below the largest pixel
    peak = max(value for grid in grids.values() for line in grid for value in line)
    floor = peak / 1000.0
    panels = []
    for layer, grid in grids.items():
        total = sum(sum(line) for line in grid)
        print(f"grid loss map: {layer}: {1e6 * total:.1f} uW")
        panels.append([[(0, 0, 0) if value <= floor else colour(math.log10(value / floor) / 3.0)
                        for value in line] for line in reversed(grid)])
    gap = [[(255, 255, 255)] * columns for _ in range(4)]
    image = []
    for panel in panels:
        image += panel + gap
    image += [[colour(column / (columns - 1)) for column in range(columns)] for _ in range(8)]
    image = [[rgb for rgb in line for _ in range(args.zoom)] for line in image for _ in range(args.zoom)]
    write_png(args.out, image)
    print(f"grid loss map: wrote {args.out}, {len(panels)} panels, {args.step} um a pixel, "
          f"black below {1e9 * floor:.1f} nW a pixel, red at {1e9 * peak:.0f} nW")
    return 0


if __name__ == "__main__":
    sys.exit(main())
