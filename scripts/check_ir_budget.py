#!/usr/bin/env python3
# Combined static IR drop of the top and a slice

import argparse
import json
import math
import re
import sys

RAILS = ("VDD", "VSS")
WORKLOAD_SCALE = 1.25
LIMIT_PCT = 3.0


def rail_drops(path):
    """Worst drop of each rail, in percent, from the drop items of a sign-off report."""
    try:
        report = json.load(open(path))
        items = report["checks"]["ir"]["items"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        sys.exit(f"ir budget: no drop items in {path} ({error})")
    drops = {}
    for item in items:
        match = re.fullmatch(r"drop/(\w+)", item.get("name", ""))
        if not match:
            continue
        value = re.match(r"\s*([0-9.]+)\s*%", item.get("text", ""))
        if not value:
            sys.exit(f"ir budget: unreadable drop item in {path}: {item}")
        drops[match.group(1)] = float(value.group(1))
    missing = [rail for rail in RAILS if rail not in drops]
    if missing:
        sys.exit(f"ir budget: {path} has no drop for {', '.join(missing)}")
    return report.get("name", path), drops


def report_level(path):
    """The design a sign-off report is of: its top, else its name."""
    report = json.load(open(path))
    return report.get("top") or report.get("name")


def workload_ratios(path):
    """Heavier workload and its power ratio to sign-off's workload, for each level of a power.json."""
    try:
        levels = json.load(open(path))["levels"]
        ratios = {level: (str(entry["heavier"]), float(entry["ratio"])) for level, entry in levels.items()}
    except (OSError, ValueError, KeyError, TypeError, AttributeError) as error:
        print(f"ir budget: no workload ratios in {path} ({error})", file=sys.stderr)
        sys.exit(2)
    for level, (_, ratio) in ratios.items():
        if not math.isfinite(ratio) or ratio <= 0:
            print(f"ir budget: {path}: ratio {ratio} of {level} is not a power ratio", file=sys.stderr)
            sys.exit(2)
    return ratios


def level_scale(ratios, report_path, level, path):
    """The factor on one level's drop: its heavier workload's ratio, never below 1."""
    if level not in ratios:
        print(f"ir budget: {path} has no ratio for {level}, the level of {report_path}", file=sys.stderr)
        sys.exit(2)
    heavier, ratio = ratios[level]
    scale = max(1.0, ratio)
    print(f"ir budget: {level}: drop at the heavier workload, {heavier}: power ratio {ratio:.4f}, taken x {scale:.4f}")
    return scale


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("top", help="the top's report.json")
    parser.add_argument("block", help="the slice's report.json")
    parser.add_argument("--power", help="power.json of the workloads, whose ratios scale each level's drop")
    args = parser.parse_args()

    # Add the two levels' worst drops on each rail and scale to 1.25 times the workload
    top_name, top = rail_drops(args.top)
    block_name, block = rail_drops(args.block)

    # Take each level's drop to the heavier workload where the powers are given
    top_scale = block_scale = 1.0
    if args.power:
        ratios = workload_ratios(args.power)
        top_scale = level_scale(ratios, args.top, report_level(args.top), args.power)
        block_scale = level_scale(ratios, args.block, report_level(args.block), args.power)

    status = 0
    for rail in RAILS:
        combined = WORKLOAD_SCALE * (top[rail] * top_scale + block[rail] * block_scale)
        margin = LIMIT_PCT - combined
        verdict = "pass" if margin >= 0 else "FAIL"
        if args.power:
            terms = (f"{top_name} {top[rail]:.3f}% x {top_scale:.4f} + "
                     f"{block_name} {block[rail]:.3f}% x {block_scale:.4f}")
        else:
            terms = f"{top_name} {top[rail]:.3f}% + {block_name} {block[rail]:.3f}%"
        print(f"ir budget: {rail}: {WORKLOAD_SCALE} x ({terms})"
              f" = {combined:.3f}% against {LIMIT_PCT}%, margin {margin:+.3f}%: {verdict}")
        if margin < 0:
            status = 1
    print("ir budget: " + ("PASS" if status == 0 else "FAIL"))
    return status


if __name__ == "__main__":
    sys.exit(main())
