#!/usr/bin/env python3
# Slice part of the grid trial

import argparse
import concurrent.futures
import csv
import json
import os
import subprocess
import sys
from pathlib import Path

FLOW = Path(__file__).resolve().parent
PROJECT = FLOW.parent.parent


def run(command, log, cwd=PROJECT):
    with open(log, "w") as stream:
        result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, cwd=cwd)
    if result.returncode != 0:
        raise RuntimeError(f"{command[0]} failed, see {log}")


def worst(path, net):
    values = []
    with open(path, newline="") as stream:
        for row in csv.DictReader(stream):
            values.append(float(row["Voltage"]))
    if not values:
        raise RuntimeError(f"no nodes in {path}")
    loss = 0.7 - min(values) if net == "VDD" else max(values)
    return 100.0 * loss / 0.7


def drop(odb, powers, def_file, out, settings):
    """Drop of a routed slice with each cell at its workload power."""
    out.mkdir(parents=True, exist_ok=True)
    run([sys.executable, str(FLOW / "slice_power.py"), "--powers", str(PROJECT / settings["powers"]),
         "--def", str(def_file), "--total-mw", str(settings["slice_power_mw"]), "--out", str(out / "power.txt")],
        out / "power.log")
    env_run = ["env", f"DROP_ODB={odb}", f"DROP_POWER={out / 'power.txt'}", f"DROP_OUT={out}",
               settings["pnr_exe"], "-exit", "-threads", "2", str(FLOW / "slice_drop.tcl")]
    run(env_run, out / "drop.log")
    return {net: round(worst(out / f"{net}.voltage.csv", net), 3) for net in ("VDD", "VSS")}


def trial(case, settings, root, threads):
    out = root / case["name"]
    out.mkdir(parents=True, exist_ok=True)

    # The derivative's arrangement with the case's straps
    arrangement = json.loads((PROJECT / settings["arrangement"]).read_text())
    arrangement["straps"] = {"M5": {"pitch": case["m5"]}, "M6": {"pitch": case["m6"]}}
    (out / "arrangement.json").write_text(json.dumps(arrangement, indent=1) + "\n")

    # The slice to the final database, with the flow's settings, in a folder of its own
    build = out / "build"
    run(["make", "LEVEL=ipp_slice", "VARIANT=compact", f"BUILD={os.path.relpath(os.path.abspath(build), PROJECT)}",
         f"CP_ARRANGEMENT={out / 'arrangement.json'}", f"CP_SLICE_DIE={case['die'][0]} {case['die'][1]}",
         f"NUM_CORES={threads}", "final"], out / "flow.log")
    plan = json.loads((build / "floorplan" / "floorplan.json").read_text())
    timing = (build / "final" / "ipp_slice.timing.txt").read_text().splitlines()
    setup = next(line.split()[-1] for line in timing if line.startswith("worst slack max"))
    hold = next(line.split()[-1] for line in timing if line.startswith("worst slack min"))
    route_log = (build / "orfs" / "logs" / "asap7" / "ipp_slice" / "base" / "5_2_route.log").read_text()
    counts = [line.split("=")[-1].strip(" .") for line in route_log.splitlines() if "Number of violations" in line]
    if not counts:
        raise RuntimeError(f"no violation count in the route log of {case['name']}")
    result = {"name": case["name"], "die": case["die"], "m5": case["m5"], "m6": case["m6"],
              "utilization": round(100 * plan["utilization"], 2), "setup_ps": float(setup), "hold_ps": float(hold),
              "route_violations": int(counts[-1]), "note": case.get("note", "")}
    result["drop"] = drop(build / "orfs" / "results" / "asap7" / "ipp_slice" / "base" / "6_final.odb",
                          settings["powers"], build / "final" / "ipp_slice.def", out / "drop", settings)
    return result


def main():
    parser = argparse.ArgumentParser(description="Static drop of the derivative slice on candidate outlines and straps")
    parser.add_argument("cases", help="JSON of the trial's settings and cases")
    parser.add_argument("--out", required=True)
    parser.add_argument("--only", nargs="*")
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--pnr", required=True, help="the layout tool's executable")
    args = parser.parse_args()

    spec = json.loads(Path(args.cases).read_text())
    settings = dict(spec["slice_settings"], pnr_exe=args.pnr)
    cases = [case for case in spec["slice_cases"] if not args.only or case["name"] in args.only]
    root = Path(os.path.abspath(args.out))
    root.mkdir(parents=True, exist_ok=True)

    # The first die's routed slice, whose sign-off drop is known
    calibration = settings["calibration"]
    first = drop(PROJECT / calibration["odb"], settings["powers"], PROJECT / calibration["def"], root / "first_die", settings)
    scale = {net: calibration["signoff"][net] / first[net] for net in ("VDD", "VSS")}
    print(f"slice trial: first die VDD {first['VDD']:.3f}% VSS {first['VSS']:.3f}%, sign-off over trial "
          f"VDD {scale['VDD']:.3f} VSS {scale['VSS']:.3f}", flush=True)

    results = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = {pool.submit(trial, case, settings, root, args.threads): case["name"] for case in cases}
        for future in concurrent.futures.as_completed(futures):
            try:
                results.append(future.result())
            except RuntimeError as error:
                sys.exit(f"slice trial: {futures[future]}: {error}")
    order = [case["name"] for case in cases]
    results.sort(key=lambda result: order.index(result["name"]))
    with open(root / "summary.csv", "w", newline="") as stream:
        writer = csv.writer(stream)
        writer.writerow(["case", "die", "M5", "M6", "utilization", "setup_ps", "hold_ps", "route_violations",
                         "VDD", "VSS", "estimate_VDD", "estimate_VSS", "note"])
        for result in results:
            estimate = {net: round(result["drop"][net] * scale[net], 3) for net in ("VDD", "VSS")}
            writer.writerow([result["name"], f"{result['die'][0]} x {result['die'][1]}", result["m5"], result["m6"],
                             result["utilization"], result["setup_ps"], result["hold_ps"], result["route_violations"],
                             result["drop"]["VDD"], result["drop"]["VSS"], estimate["VDD"], estimate["VSS"], result["note"]])
            print(f"slice trial: {result['name']}: {result['die'][0]} x {result['die'][1]} um, straps {result['m5']}/"
                  f"{result['m6']} um, utilization {result['utilization']}%, setup {result['setup_ps']} ps, "
                  f"{result['route_violations']} routing violations, drop VDD {result['drop']['VDD']}% "
                  f"VSS {result['drop']['VSS']}%, estimate {estimate['VDD']}% / {estimate['VSS']}%")


if __name__ == "__main__":
    main()
