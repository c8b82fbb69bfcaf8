#!/usr/bin/env python3
# Grid trial of the derivative top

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
PLATFORM_DIR = "/opt/orfs/flow/platforms/asap7"
LEFS = [f"{PLATFORM_DIR}/lef/asap7_tech_1x_201209.lef"] + \
    [f"{PLATFORM_DIR}/lef/asap7sc7p5t_28_{flavour}_1x_220121a.lef" for flavour in ("L", "R", "SL")]


def run(command, log, env=None):
    with open(log, "w") as stream:
        result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, env=env, cwd=PROJECT)
    if result.returncode != 0:
        raise RuntimeError(f"{command[0]} failed, see {log}")


def drop(path, net, volts):
    """Worst drop of a net in percent of the supply, from the solver's voltage file."""
    worst = None
    with open(path, newline="") as stream:
        for row in csv.DictReader(stream):
            value = float(row["Voltage"])
            loss = volts - value if net == "VDD" else value
            worst = loss if worst is None else max(worst, loss)
    if worst is None:
        raise RuntimeError(f"no nodes in {path}")
    return 100.0 * worst / volts


def layer_loss(path, widths):
    """Strap loss (uW) of M7 to M9 and the largest V6 current (mA)."""
    loss = {layer: 0.0 for layer in widths}
    v6 = 0.0
    with open(path, newline="") as stream:
        for row in csv.DictReader(stream):
            low, high = row["Node0 Layer"], row["Node1 Layer"]
            amps = abs(float(row["Current"]))
            if low == high and low in widths:
                length = abs(float(row["Node0 X location"]) - float(row["Node1 X location"])) + \
                    abs(float(row["Node0 Y location"]) - float(row["Node1 Y location"]))
                loss[low] += amps * amps * 0.401 * length / widths[low]
            elif {low, high} == {"M6", "M7"}:
                v6 = max(v6, amps)
    return {layer: 1e6 * value for layer, value in loss.items()}, 1e3 * v6


def trial(case, settings, out_root, threads):
    out = out_root / case["name"]
    out.mkdir(parents=True, exist_ok=True)
    template = PROJECT / settings["slice_template"]

    # The slice: the first die's own abstract, a routed slice's abstract, or
    # a stand-in of the candidate's outline
    if case.get("slice") == "template":
        slice_lef = template
    elif isinstance(case.get("slice"), str):
        slice_lef = PROJECT / case["slice"]
        if not slice_lef.is_file():
            raise RuntimeError(f"no slice abstract {slice_lef}")
    else:
        slice_lef = out / "slice.lef"
        command = [sys.executable, str(FLOW / "trial_slice_lef.py"), "--template", str(template),
                   "--size", *map(str, case["slice"]), "--out", str(slice_lef)]
        if "m6" in case:
            command += ["--m6", *map(str, case["m6"])]
        run(command, out / "slice.log")
    run([sys.executable, str(FLOW / "trial_load_lef.py"), "--slice-lef", str(slice_lef),
         "--out", str(out / "load.lef")], out / "load.log")

    # The top's floorplan with the candidate's grid
    grid = json.loads((PROJECT / case["grid_file"]).read_text()) if "grid_file" in case else case.get("grid", {})
    (out / "grid.json").write_text(json.dumps(grid, indent=1) + "\n")
    run([sys.executable, str(FLOW / "floorplan_top.py"), "--netlist", str(PROJECT / settings["top_netlist"]),
         "--lef", *LEFS, "--slice-lef", str(slice_lef), "--grid", str(out / "grid.json"), "--out", str(out)],
        out / "floorplan.log")
    (out / "trial_top.v").write_text("module ipp_top ();\n" + "".join(
        f"  ipp_slice u_slice{index} ();\n" for index in range(8)) + "endmodule\n")

    # Drop of both nets, the top's own power counted in the slices
    slice_mw = settings["slice_power_mw"] + settings["top_power_mw"] / 8
    env = dict(os.environ, TRIAL_DIR=str(out), FLOORPLAN_DATA=str(out / "floorplan.tcl"),
               TRIAL_SLICE_LEF=str(slice_lef), TRIAL_LOAD_LEF=str(out / "load.lef"),
               TRIAL_NETLIST=str(out / "trial_top.v"), TRIAL_SLICE_MW=str(slice_mw),
               TRIAL_PDN_TCL=str(PROJECT / case.get("pdn", settings["pdn"])), PLATFORM_DIR=PLATFORM_DIR)
    run([settings["pnr_exe"], "-exit", "-threads", str(threads), str(FLOW / "grid_trial.tcl")], out / "trial.log", env)

    plan = json.loads((out / "floorplan.json").read_text())
    die = plan["die"]
    grid = plan["grid"]
    result = {"name": case["name"], "note": case.get("note", ""), "die": [die[2], die[3]],
              "area": round(die[2] * die[3]), "slice": plan["slice_size"], "bumps": len(plan["bumps"])}
    for net in ("VDD", "VSS"):
        result[net] = round(drop(out / f"{net}.voltage.csv", net, 0.7), 3)
    widths = {"M7": grid["M7_WIDTH"], "M8": grid["M8_WIDTH"], "M9": grid["M9_WIDTH"]}
    result["loss_uw"], result["v6_ma"] = layer_loss(out / "VDD.current.csv", widths)
    return result


def main():
    parser = argparse.ArgumentParser(description="Static drop of the derivative top on candidate outlines and grids")
    parser.add_argument("cases", help="JSON of the trial's settings and cases")
    parser.add_argument("--out", required=True)
    parser.add_argument("--only", nargs="*", help="run only these cases")
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--pnr", required=True, help="the layout tool's executable")
    args = parser.parse_args()

    spec = json.loads(Path(args.cases).read_text())
    settings = dict(spec["settings"], pnr_exe=args.pnr)
    cases = [case for case in spec["cases"] if not args.only or case["name"] in args.only]
    out_root = Path(args.out).resolve()
    out_root.mkdir(parents=True, exist_ok=True)

    results = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = {pool.submit(trial, case, settings, out_root, args.threads): case["name"] for case in cases}
        for future in concurrent.futures.as_completed(futures):
            name = futures[future]
            try:
                results[name] = future.result()
            except RuntimeError as error:
                sys.exit(f"grid trial: {name}: {error}")
            print(f"grid trial: {name}: VDD {results[name]['VDD']:.3f}%, VSS {results[name]['VSS']:.3f}%", flush=True)

    # Scale by the first die, whose sign-off drop is known
    calibration = spec["calibration"]
    reference = out_root / calibration["case"] / "result.json"
    if calibration["case"] in results:
        reference.write_text(json.dumps(results[calibration["case"]], indent=1) + "\n")
    if not reference.is_file():
        sys.exit(f"grid trial: no result of the calibration case {calibration['case']}")
    base = json.loads(reference.read_text())
    scale = {net: calibration["signoff"][net] / base[net] for net in ("VDD", "VSS")}
    print(f"grid trial: sign-off over trial on the first die: VDD {scale['VDD']:.3f}, VSS {scale['VSS']:.3f}")

    for name, result in results.items():
        result["estimate"] = {net: round(result[net] * scale[net], 3) for net in ("VDD", "VSS")}
        (out_root / name / "result.json").write_text(json.dumps(result, indent=1) + "\n")
    with open(out_root / "summary.csv", "w", newline="") as stream:
        writer = csv.writer(stream)
        writer.writerow(["case", "die", "area_um2", "bumps", "VDD", "VSS", "estimate_VDD", "estimate_VSS",
                         "M7_loss_uW", "M8_loss_uW", "M9_loss_uW", "V6_peak_mA", "note"])
        for case in cases:
            result = results[case["name"]]
            writer.writerow([result["name"], f"{result['die'][0]:.2f} x {result['die'][1]:.2f}", result["area"],
                             result["bumps"], result["VDD"], result["VSS"], result["estimate"]["VDD"],
                             result["estimate"]["VSS"], *(f"{result['loss_uw'][layer]:.0f}" for layer in ("M7", "M8", "M9")),
                             f"{result['v6_ma']:.2f}", result["note"]])
            print(f"grid trial: {result['name']}: {result['area']} um2, {result['bumps']} bumps, "
                  f"trial VDD {result['VDD']:.3f}% VSS {result['VSS']:.3f}%, estimate VDD {result['estimate']['VDD']:.3f}% "
                  f"VSS {result['estimate']['VSS']:.3f}%, loss M7/M8/M9 " +
                  "/".join(f"{result['loss_uw'][layer]:.0f}" for layer in ("M7", "M8", "M9")) + " uW")


if __name__ == "__main__":
    main()
