#!/usr/bin/env python3
# Power of the grade's workloads at each level

import argparse
import json
import math
import sys

WORKLOADS = {
    "workload": "the locked bench's workload run, all-routed 80-byte traffic (sign-off's own)",
    "routed64": "the all-routed 64-byte stream of tests/sim/routed64",
    "mbist": "all-macro MBIST, the locked bench's mbist run",
}
SIGNOFF_WORKLOAD = "workload"

# A level's hardened blocks count with the block level's own power for the same workload
LEVELS = {"ipp_slice": None, "ipp_top": "ipp_slice"}


def fail(text):
    print(f"workload power: {text}", file=sys.stderr)
    sys.exit(1)


def number(value, where):
    if not isinstance(value, (int, float)) or isinstance(value, bool) or not math.isfinite(value):
        fail(f"{where} is not a number: {value!r}")
    return float(value)


def read_json(path):
    try:
        with open(path) as handle:
            return json.load(handle)
    except (OSError, ValueError) as error:
        fail(f"cannot read {path} ({error})")


def read_figures(path):
    """Counts that the power session wrote, one name and value a line."""
    figures = {}
    try:
        with open(path) as handle:
            for line in handle:
                name, _, value = line.strip().partition(" ")
                if name:
                    figures[name] = value
    except OSError as error:
        fail(f"cannot read {path} ({error})")
    for name in ("window_ns", "nets", "pins", "pins_annotated", "blocks"):
        if name not in figures:
            fail(f"{path} has no {name}")
        try:
            figures[name] = float(figures[name])
        except ValueError:
            fail(f"{path}: {name} is not a number: {figures[name]!r}")
        if not math.isfinite(figures[name]) or figures[name] < 0:
            fail(f"{path}: {name} is not a count: {figures[name]}")
    if figures["pins"] == 0:
        fail(f"{path} counts no pins")
    return figures


def read_window(path):
    try:
        with open(path) as handle:
            start, end, scope = handle.read().split()
        return float(start), float(end), scope
    except (OSError, ValueError) as error:
        fail(f"cannot read the window in {path} ({error})")


def session(power_dir, activity_dir, level, workload):
    """Power of one level and workload, in mW, with the hardened blocks apart."""
    stem = f"{power_dir}/{level}_{workload}"
    report = read_json(f"{stem}.power.json")
    try:
        total_w = number(report["Total"]["total"], f"{stem}.power.json Total")
    except (KeyError, TypeError):
        fail(f"{stem}.power.json has no total")
    blocks = read_json(f"{stem}.blocks.json")
    if not isinstance(blocks, list):
        fail(f"{stem}.blocks.json is not a list of instances")
    blocks_w = 0.0
    for block in blocks:
        try:
            blocks_w += number(block["total"], f"{stem}.blocks.json {block.get('name')}")
        except (KeyError, TypeError, AttributeError):
            fail(f"{stem}.blocks.json has an instance without a total: {block!r}")
    figures = read_figures(f"{stem}.txt")
    if int(figures["blocks"]) != len(blocks):
        fail(f"{stem}: {int(figures['blocks'])} blocks counted, {len(blocks)} reported")
    start, end, scope = read_window(f"{activity_dir}/{level}_{workload}.window")
    if abs((end - start) - figures["window_ns"]) > 0.002:
        fail(f"{stem}: the activity covers {figures['window_ns']} ns, the window {start} to {end} ns")
    own_mw = (total_w - blocks_w) * 1e3
    if own_mw <= 0:
        fail(f"{stem}: no power of its own ({own_mw} mW)")
    return {
        "own_mw": own_mw,
        "blocks": len(blocks),
        "blocks_reported_mw": blocks_w * 1e3,
        "window_ns": [start, end],
        "scope": scope,
        "pins_annotated_pct": 100.0 * figures["pins_annotated"] / figures["pins"],
    }


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--power-dir", required=True, help="folder of the power sessions' outputs")
    parser.add_argument("--activity-dir", required=True, help="folder of the activity runs' windows")
    parser.add_argument("--period-ns", type=float, required=True, help="core clock of the activity runs")
    parser.add_argument("-o", "--output", required=True, help="power.json to write")
    args = parser.parse_args()

    # Read every session, the block level first
    levels = {}
    for level, block_level in LEVELS.items():
        sessions = {workload: session(args.power_dir, args.activity_dir, level, workload) for workload in WORKLOADS}
        power_mw = {}
        for workload, result in sessions.items():
            power_mw[workload] = result["own_mw"]
            if block_level:
                if result["blocks"] == 0:
                    fail(f"{level} {workload}: no {block_level} found")
                power_mw[workload] += result["blocks"] * levels[block_level]["power_mw"][workload]
            elif result["blocks"]:
                fail(f"{level} {workload}: {result['blocks']} hardened blocks where none are expected")
        heavier = max(power_mw, key=power_mw.get)
        own_mw = {workload: result["own_mw"] for workload, result in sessions.items()}
        own_heavier = max(own_mw, key=own_mw.get)
        levels[level] = {
            "power_mw": power_mw,
            "own_mw": own_mw,
            "own_heavier": own_heavier,
            "own_ratio": own_mw[own_heavier] / own_mw[SIGNOFF_WORKLOAD],
            "blocks": sessions[SIGNOFF_WORKLOAD]["blocks"],
            "blocks_reported_mw": {workload: result["blocks_reported_mw"] for workload, result in sessions.items()},
            "block_level": block_level,
            "window_ns": {workload: result["window_ns"] for workload, result in sessions.items()},
            "scope": {workload: result["scope"] for workload, result in sessions.items()},
            "pins_annotated_pct": {workload: result["pins_annotated_pct"] for workload, result in sessions.items()},
            "heavier": heavier,
            "ratio": power_mw[heavier] / power_mw[SIGNOFF_WORKLOAD],
        }

    # Report each level's workloads and the heavier
    for level, result in levels.items():
        for workload in WORKLOADS:
            start, end = result["window_ns"][workload]
            note = ""
            if result["block_level"]:
                note = (f" ({result['own_mw'][workload]:.3f} own + {result['blocks']} x "
                        f"{levels[result['block_level']]['power_mw'][workload]:.3f} {result['block_level']})")
            print(f"workload power: {level} {workload}: {result['power_mw'][workload]:.3f} mW{note}, "
                  f"{start} to {end} ns, {result['pins_annotated_pct'][workload]:.2f}% of pins annotated")
        print(f"workload power: {level}: the heavier is {result['heavier']}, at {result['ratio']:.4f} times "
              f"sign-off's {SIGNOFF_WORKLOAD}")
        if result["block_level"]:
            print(f"workload power: {level}: its own cells alone heavier in {result['own_heavier']}, ratio "
                  f"{result['own_ratio']:.4f}; the ratio above counts the blocks too, as sign-off's power does")

    with open(args.output, "w") as handle:
        json.dump({"period_ns": args.period_ns, "signoff_workload": SIGNOFF_WORKLOAD, "workloads": WORKLOADS,
                   "levels": levels}, handle, indent=1)
        handle.write("\n")
    print(f"workload power: written to {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
