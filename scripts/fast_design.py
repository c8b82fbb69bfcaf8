#!/usr/bin/env python3
# Design files of the 1.2 GHz grade

import argparse
import json
import re
import sys
from pathlib import Path


def read_period(path):
    match = re.search(r"^set core_period\s+([0-9.]+)\s*$", Path(path).read_text(), re.MULTILINE)
    if not match:
        raise SystemExit(f"fast: no 'set core_period' line in {path}")
    return float(match.group(1)) / 1000.0


def main():
    parser = argparse.ArgumentParser(description="Write the grade's design files from release 1.2's, with the core "
                                     "clock's period and target taken from the grade's constraints")
    parser.add_argument("--period", required=True, nargs="+", help="Tcl files that set core_period in ps, "
                        "one for each level, which must agree")
    parser.add_argument("--source", required=True, help="folder holding release 1.2's design.json and designs/")
    parser.add_argument("--top-source", help="folder holding the top's design.json, if not --source")
    parser.add_argument("--out", required=True, help="folder for the grade's design.json and designs/")
    arguments = parser.parse_args()

    periods = {name: read_period(name) for name in arguments.period}
    if len(set(periods.values())) != 1:
        print("fast: FAIL the levels' periods differ: " + ", ".join(f"{name} {value}" for name, value in periods.items()))
        return 1
    period = next(iter(periods.values()))
    out = Path(arguments.out)
    for name, level in (("design.json", "ipp_top"), ("designs/ipp_slice.json", "ipp_slice")):
        source = Path(arguments.top_source if arguments.top_source and level == "ipp_top" else arguments.source)
        design = json.loads((source / name).read_text())
        if design.get("top") != level:
            print(f"fast: FAIL {source / name} is not the design of {level}")
            return 1

        # Set both period and target, since the bench runs at the first clock's period
        clocks = [clock for clock in design["clocks"] if clock["port"] == "clk"]
        if len(clocks) != 1 or design["clocks"][0] is not clocks[0]:
            print(f"fast: FAIL {source / name} does not list clk first")
            return 1
        clocks[0]["period_ns"] = period
        clocks[0]["target_ns"] = period

        # Point the flow at the grade's settings and constraints
        design["flow"] = {"config": f"flow/fast/{level}/config.mk", "sdc": [f"constraints/fast/{level}/func.sdc"]}
        target = out / name
        target.parent.mkdir(parents=True, exist_ok=True)
        target.write_text(json.dumps(design, indent=2) + "\n")
        print(f"fast: wrote {target}, clk at {period:.3f} ns")
    return 0


if __name__ == "__main__":
    sys.exit(main())
