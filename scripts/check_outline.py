#!/usr/bin/env python3
# Outline of a placed level: aspect and die area

import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description="Hold a level's die to its aspect and area")
    parser.add_argument("design", help="DEF of the level")
    parser.add_argument("--aspect", type=float, nargs=2, metavar=("LOW", "HIGH"), help="width over height")
    parser.add_argument("--area-max", type=float, help="largest die area in um2")
    args = parser.parse_args()

    try:
        text = Path(args.design).read_text()
    except OSError as error:
        print(f"check_outline: FAIL, cannot read {args.design} ({error})")
        return 1
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not units or not die:
        print(f"check_outline: FAIL, no units or rectangular die area in {args.design}")
        return 1
    x0, y0, x1, y1 = (int(value) / int(units.group(1)) for value in die.groups())
    width, height = x1 - x0, y1 - y0
    area = width * height
    print(f"check_outline: {args.design}: die {width:.3f} x {height:.3f} um, {area:.0f} um2, aspect {width / height:.3f}")

    faults = []
    if args.aspect and not args.aspect[0] <= width / height <= args.aspect[1]:
        faults.append(f"aspect {width / height:.3f} is outside {args.aspect[0]} to {args.aspect[1]}")
    if args.area_max is not None and area > args.area_max:
        faults.append(f"die area {area:.0f} um2 is over {args.area_max:.0f} um2")
    for fault in faults:
        print(f"check_outline: FAIL {fault}")
    if faults:
        return 1
    print("check_outline: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
