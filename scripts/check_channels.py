#!/usr/bin/env python3
# Channel widths between placed blocks

import argparse
import re
import sys
from pathlib import Path

SWAPPED = ("W", "E", "FW", "FE")


def read_block_size(paths, master):
    sizes = []
    for path in paths:
        text = Path(path).read_text()
        macro = re.search(rf"^\s*MACRO\s+{re.escape(master)}\s*$(.*?)^\s*END\s+{re.escape(master)}\s*$", text, re.M | re.S)
        if macro:
            size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", macro.group(1), re.M)
            if not size:
                raise ValueError(f"MACRO {master} in {path} has no SIZE")
            sizes.append((path, float(size.group(1)), float(size.group(2))))
    if not sizes:
        raise ValueError(f"no MACRO {master} in {', '.join(paths)}")
    if len({(width, height) for _, width, height in sizes}) > 1:
        raise ValueError(f"the LEFs give {master} different sizes: " +
                         ", ".join(f"{width} x {height} in {path}" for path, width, height in sizes))
    return sizes[0]


def read_instances(path, master):
    text = Path(path).read_text()
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    start = text.find("\nCOMPONENTS ")
    end = text.find("\nEND COMPONENTS", start)
    if not units or start < 0 or end < 0:
        raise ValueError(f"{path} has no UNITS or COMPONENTS section")
    instances = []
    for match in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)\b(.*?);", text[start:end], re.M | re.S):
        name, cell, rest = match.groups()
        if cell != master:
            continue
        place = re.search(r"\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", rest)
        instances.append((name, place and (int(place.group(1)), int(place.group(2)), place.group(3))))
    return int(units.group(1)), instances


def rows_of(boxes):
    """Group boxes whose vertical spans overlap, bottom row first, each row west to east."""
    rows = []
    for box in sorted(boxes, key=lambda box: (box[2], box[1])):
        for row in rows:
            if any(box[2] < other[4] and other[2] < box[4] for other in row):
                row.append(box)
                break
        else:
            rows.append([box])
    return [sorted(row, key=lambda box: box[1]) for row in rows]


def main():
    parser = argparse.ArgumentParser(description="Hold the channels between placed blocks to a width limit")
    parser.add_argument("design", help="DEF of the level that places the blocks")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF that gives the block's size")
    parser.add_argument("--master", default="ipp_slice")
    parser.add_argument("--count", type=int, default=8, help="number of block instances expected")
    parser.add_argument("--limit", type=float, default=10.0, help="widest channel allowed, in um")
    args = parser.parse_args()

    try:
        lef, width, height = read_block_size(args.lef, args.master)
        units, instances = read_instances(args.design, args.master)
    except (OSError, ValueError) as error:
        print(f"check_channels: FAIL, cannot read the inputs: {error}")
        sys.exit(2)
    print(f"check_channels: {args.master} is {width} x {height} um in {lef}")
    print(f"check_channels: {len(instances)} instances of {args.master} in {args.design}")

    faults = []
    if len(instances) != args.count:
        faults.append(f"{len(instances)} instances of {args.master}, {args.count} expected")

    # Placed boxes in database units
    size = (round(width * units), round(height * units))
    boxes = []
    for name, place in instances:
        if place is None:
            faults.append(f"{name} is not placed")
            continue
        x, y, orient = place
        box_width, box_height = size[::-1] if orient in SWAPPED else size
        boxes.append((name, x, y, x + box_width, y + box_height))
        print(f"check_channels: {name} {orient} at ({x / units:.3f}, {y / units:.3f}) to "
              f"({(x + box_width) / units:.3f}, {(y + box_height) / units:.3f})")

    # Gaps between neighbours in a row
    rows = rows_of(boxes)
    widest = 0.0
    for index, row in enumerate(rows):
        gaps = []
        for west, east in zip(row, row[1:]):
            gap = (east[1] - west[3]) / units
            gaps.append(gap)
            if gap < 0:
                faults.append(f"{west[0]} and {east[0]} overlap by {-gap:.3f} um")
            elif gap > args.limit:
                faults.append(f"channel between {west[0]} and {east[0]} is {gap:.3f} um")
        widest = max([widest] + gaps)
        listed = ", ".join(f"{gap:.3f}" for gap in gaps) or "none"
        print(f"check_channels: row {index} ({', '.join(box[0] for box in row)}): channels {listed} um")

    # Gaps between the rows, over every pair of blocks that face each other
    for index, (lower, upper) in enumerate(zip(rows, rows[1:])):
        gaps = []
        for below in lower:
            for above in upper:
                if below[1] < above[3] and above[1] < below[3]:
                    gap = (above[2] - below[4]) / units
                    gaps.append(gap)
                    if gap > args.limit:
                        faults.append(f"channel between {below[0]} and {above[0]} is {gap:.3f} um")
        if not gaps:
            faults.append(f"rows {index} and {index + 1} have no blocks that face each other")
            continue
        widest = max([widest] + gaps)
        print(f"check_channels: between rows {index} and {index + 1}: {min(gaps):.3f} to {max(gaps):.3f} um "
              f"over {len(gaps)} facing pairs")

    print(f"check_channels: widest channel {widest:.3f} um, limit {args.limit} um")
    for fault in faults:
        print(f"check_channels: FAIL {fault}")
    if faults:
        sys.exit(1)
    print("check_channels: PASS")


if __name__ == "__main__":
    main()
