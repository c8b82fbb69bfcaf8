#!/usr/bin/env python3
# DRC windows that an ECO touched

import argparse
import math
import re
import sys
from pathlib import Path

WINDOW_UM = 10.0


def read_def(path):
    """Die, scale, component places and each net's routing text."""
    text = Path(path).read_text()
    scale = float(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    die = [int(value) for value in re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M).groups()]
    components = {}
    body = re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
    for record in body.split(";\n"):
        match = re.search(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", " ".join(record.split()))
        if match:
            components[match.group(1)] = (int(match.group(3)), int(match.group(4)))
    nets = {}
    body = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, re.S | re.M).group(1)
    for record in body.split(";\n"):
        record = " ".join(record.split())
        if record.startswith("- "):
            nets[record.split()[1]] = record
    return scale, die, components, nets


def wire_points(record):
    """Points of each routed segment of a net, as lists of (x, y)."""
    segments = []
    for part in re.split(r" \+ ROUTED | NEW ", record)[1:]:
        points = []
        x = y = None
        for match in re.finditer(r"\( (\S+) (\S+)(?: \S+)? \)", part):
            x = x if match.group(1) == "*" else int(match.group(1))
            y = y if match.group(2) == "*" else int(match.group(2))
            points.append((x, y))
        if points:
            segments.append(points)
    return segments


def main():
    parser = argparse.ArgumentParser(description="List the 10 um drc windows that hold an ECO's rerouted nets "
                                     "or used spares, and whether the drc runs checked each")
    parser.add_argument("--before", required=True, help="DEF before the ECO")
    parser.add_argument("--after", required=True, help="DEF after the ECO")
    parser.add_argument("--spares", nargs="*", default=[], help="instances of the used spares")
    parser.add_argument("--checked", required=True, help="the windows file of scripts/drc_windows.py --out")
    arguments = parser.parse_args()

    try:
        scale, die, _, before = read_def(arguments.before)
        _, die_after, components, after = read_def(arguments.after)
        if die != die_after:
            raise ValueError("the die differs")
        width, height = (die[2] - die[0]) / scale, (die[3] - die[1]) / scale
        columns, rows = math.ceil(width / WINDOW_UM - 1e-6), math.ceil(height / WINDOW_UM - 1e-6)

        def cell(x, y):
            return (min(columns - 1, int((x - die[0]) / scale / (width / columns))),
                    min(rows - 1, int((y - die[1]) / scale / (height / rows))))

        # Windows crossed by each rerouted net's wires
        rerouted = sorted(name for name in after if before.get(name) != after[name])
        touched = {}
        for name in rerouted:
            for points in wire_points(after[name]):
                for (x1, y1), (x2, y2) in zip(points, points[1:] or points):
                    steps = max(1, int(max(abs(x2 - x1), abs(y2 - y1)) / scale / 1.0))
                    for step in range(steps + 1):
                        touched.setdefault(cell(x1 + (x2 - x1) * step / steps, y1 + (y2 - y1) * step / steps),
                                           set()).add(name)
        for spare in arguments.spares:
            if spare not in components:
                raise ValueError(f"no placed spare {spare}")
            touched.setdefault(cell(*components[spare]), set()).add(spare)

        # Windows that the drc runs checked
        checked = set()
        lines = Path(arguments.checked).read_text().splitlines()
        for line in lines[1:]:
            for pair in line.split(": ", 1)[1].split():
                column, row = pair.split(",")
                checked.add((int(column), int(row)))
    except (OSError, ValueError, AttributeError, IndexError) as error:
        print(f"eco windows: FAIL {error}")
        return 1

    print(f"eco windows: {len(rerouted)} nets rerouted, {len(arguments.spares)} spares used, "
          f"{len(touched)} windows of {columns * rows} touched")
    missed = 0
    for window in sorted(touched):
        seen = window in checked
        missed += not seen
        names = sorted(touched[window])
        print(f"eco windows: {window[0]},{window[1]} {'checked' if seen else 'NOT CHECKED'}: "
              f"{' '.join(names[:6])}{' ...' if len(names) > 6 else ''}")
    if missed:
        print(f"eco windows: {missed} of {len(touched)} touched windows were not checked")
        return 1
    print(f"eco windows: every one of the {len(touched)} touched windows was checked")
    return 0


if __name__ == "__main__":
    sys.exit(main())
