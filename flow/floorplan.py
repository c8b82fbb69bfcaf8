#!/usr/bin/env python3
# Floorplan generator

import argparse
import importlib
import json
import math
import re
import sys
from pathlib import Path

ROW_HEIGHT = 0.27
SITE_WIDTH = 0.054


def snap_down(value, grid):
    return math.floor(value / grid + 1e-9) * grid


def snap_up(value, grid):
    return math.ceil(value / grid - 1e-9) * grid


def read_lef_sizes(paths):
    """Return {master: (width, height, class)} from LEF files."""
    sizes = {}
    macro = None
    kind = ""
    for path in paths:
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                kind = ""
            elif macro and words[0] == "CLASS":
                kind = " ".join(words[1:]).rstrip(" ;")
            elif macro and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]), kind)
            elif macro and words[0] == "END" and len(words) > 1 and words[1] == macro:
                if macro in sizes:
                    sizes[macro] = (sizes[macro][0], sizes[macro][1], kind)
                macro = None
    return sizes


def read_lef_signal_pins(paths):
    """Return {master: number of signal pins} from LEF files."""
    pins = {}
    macro = None
    for path in paths:
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                pins[macro] = 0
            elif macro and words[0] == "USE" and words[1] == "SIGNAL":
                pins[macro] += 1
            elif macro and words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return pins


def count_cells(netlist):
    """Return {master: count} for the instances of a flat structural netlist."""
    counts = {}
    pattern = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$.\[\]]*)\s*\(")
    keywords = {"module", "input", "output", "inout", "wire", "assign", "reg"}
    for line in Path(netlist).read_text().splitlines():
        match = pattern.match(line)
        if match and match.group(1) not in keywords:
            counts[match.group(1)] = counts.get(match.group(1), 0) + 1
    return counts


def tcl_value(value):
    if isinstance(value, (list, tuple)):
        return "{" + " ".join(tcl_value(item) for item in value) + "}"
    if isinstance(value, float):
        return f"{value:.4f}".rstrip("0").rstrip(".")
    text = str(value)
    if text == "" or any(character in text for character in " {}[]$\\\""):
        return "{" + text + "}"
    return text


def write_outputs(plan, out_dir):
    out = Path(out_dir)
    out.mkdir(parents=True, exist_ok=True)

    # Write the die and core for the flow's make variables
    die = plan["die"]
    core = plan["core"]
    with open(out / "floorplan.mk", "w") as stream:
        stream.write("# Written by flow/floorplan.py\n")
        stream.write("export DIE_AREA = " + " ".join(f"{v:.3f}" for v in die) + "\n")
        stream.write("export CORE_AREA = " + " ".join(f"{v:.3f}" for v in core) + "\n")

    # Write the same figures for the layout hooks
    with open(out / "floorplan.tcl", "w") as stream:
        stream.write("# Written by flow/floorplan.py\n")
        for key, value in plan.items():
            stream.write(f"set ::floorplan_{key} {tcl_value(value)}\n")

    with open(out / "floorplan.json", "w") as stream:
        json.dump(plan, stream, indent=1)
        stream.write("\n")


def main(argv=None):
    parser = argparse.ArgumentParser(description="Write the floorplan of one level")
    parser.add_argument("level")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    args, rest = parser.parse_known_args(argv)

    sys.path.insert(0, str(Path(__file__).resolve().parent))
    level = importlib.import_module("floorplan_" + args.level.removeprefix("ipp_"))
    plan = level.plan(args, rest)
    write_outputs(plan, args.out)
    print(f"floorplan: {args.level} die {plan['die']} core {plan['core']}")
    for line in plan.get("summary", []):
        print("floorplan:", line)


if __name__ == "__main__":
    main()
