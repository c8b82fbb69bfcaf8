#!/usr/bin/env python3
# Floorplan and scan targets of a placed block

import argparse
import fnmatch
import json
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "flow"))
from floorplan import read_lef_sizes  # noqa: E402

ORIENT = {"R0": "N", "MY": "FN", "MX": "FS", "R180": "S"}
UTILIZATION_TOLERANCE = 1.0
MIN_CHANNEL = 1.0


def layer_index(name):
    match = re.fullmatch(r"M(\d+)", name)
    return int(match.group(1)) if match else 99


def section(text, name):
    start = text.find(f"\n{name} ")
    if start < 0:
        return ""
    end = text.index(f"\nEND {name}", start)
    return text[start:end]


def read_def(path):
    text = Path(path).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]

    components = {}
    for match in re.finditer(r"^\s*- (\S+) (\S+)(.*?);", section(text, "COMPONENTS"), re.MULTILINE | re.DOTALL):
        name, master, rest = match.groups()
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (\S+) (\S+) \) (\S+)", rest)
        entry = {"master": master, "status": None}
        if place:
            entry.update(status=place.group(1), x=float(place.group(2)) / units,
                         y=float(place.group(3)) / units, orient=place.group(4))
        components[name.replace("\\", "")] = entry

    pins = {}
    for block in section(text, "PINS").split("\n    - ")[1:]:
        name = block.split()[0]
        layers = re.findall(r"\+ LAYER (\S+)", block)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (\S+) (\S+) \)", block)
        pins[name] = {
            "layers": layers,
            "special": "+ SPECIAL" in block,
            "x": float(place.group(1)) / units if place else None,
            "y": float(place.group(2)) / units if place else None,
        }

    nets = {}
    routed_layers = set()
    for block in section(text, "NETS").split("\n    - ")[1:]:
        name = block.split()[0]
        head = block.split("+ ROUTED")[0]
        terminals = re.findall(r"\( (\S+) (\S+) \)", head)
        nets[name] = [(inst.replace("\\", ""), pin) for inst, pin in terminals]
        routed_layers.update(re.findall(r"(?:ROUTED|NEW) (M\d+)", block))
    special_layers = set(re.findall(r"(?:ROUTED|NEW) (M\d+)", section(text, "SPECIALNETS")))
    return {"die": die, "components": components, "pins": pins, "nets": nets,
            "routed_layers": routed_layers, "special_layers": special_layers}


def box_of(component, sizes):
    width, height, _ = sizes[component["master"]]
    if component["orient"] in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def utilization(design, core, sizes):
    """Cells, taps and macros over the core; fill and decap cells left out."""
    used = 0.0
    for component in design["components"].values():
        width, height, kind = sizes[component["master"]]
        if "SPACER" in kind or component["master"].startswith(("FILLER", "DECAP")):
            continue
        used += width * height
    return 100.0 * used / ((core[2] - core[0]) * (core[3] - core[1]))


def check_macros(plan, design, sizes, faults):
    macros = {name: c for name, c in design["components"].items() if sizes[c["master"]][2].startswith("BLOCK")}
    core = plan["core"]
    placed = []
    for index, (role, master, pattern, orient, x, y) in enumerate(plan["macros"]):
        found = [name for name, c in macros.items() if c["master"] == master and fnmatch.fnmatchcase(name, pattern)]
        if len(found) != 1:
            faults.append(f"macro slot {role}: {len(found)} macros match {pattern}")
            continue
        component = macros.pop(found[0])
        if component["orient"] != ORIENT[orient]:
            faults.append(f"macro {role} ({found[0]}) is {component['orient']}, its slot asks {ORIENT[orient]} ({orient})")
        if abs(component["x"] - x) > 0.1 or abs(component["y"] - y) > 0.1:
            faults.append(f"macro {role} is at ({component['x']}, {component['y']}), its slot at ({x}, {y})")
        if abs(component["y"] - core[1]) > 0.3:
            faults.append(f"macro {role} is not in the band along the south core edge")
        actual = next((name for name, code in ORIENT.items() if code == component["orient"]), component["orient"])
        placed.append((role, actual, box_of(component, sizes)))
    for name in macros:
        faults.append(f"macro {name} has no slot")

    # Facing pairs: the mirrored macro to the west, its pin edge across a channel from the other's
    for west, east in zip(placed[0::2], placed[1::2]):
        if west[1] != "MY" or east[1] != "R0":
            faults.append(f"macros {west[0]} and {east[0]} are {west[1]} and {east[1]}, not a facing MY and R0 pair")
        channel = east[2][0] - west[2][2]
        if channel < MIN_CHANNEL:
            faults.append(f"channel between {west[0]} and {east[0]} is {channel:.2f} um")
    return [box for _, _, box in placed]


def check_keepouts(design, macro_boxes, halo, sizes, faults):
    count = 0
    for name, component in design["components"].items():
        kind = sizes[component["master"]][2]
        if kind.startswith("BLOCK") or component["status"] is None:
            continue
        x0, y0, x1, y1 = box_of(component, sizes)
        for mx0, my0, mx1, my1 in macro_boxes:
            if x0 < mx1 + halo and mx0 - halo < x1 and y0 < my1 + halo and my0 - halo < y1:
                count += 1
                if count <= 5:
                    faults.append(f"cell {name} lies within {halo} um of a macro")
                break
    if count > 5:
        faults.append(f"{count - 5} more cells lie in macro keep-outs")
    return count


def check_pins(plan, design, faults):
    die = design["die"]
    placed = set()
    for name, edge, low, high, patterns in plan["pins"]:
        for port, pin in design["pins"].items():
            if pin["special"] or not any(fnmatch.fnmatchcase(port, p) or fnmatch.fnmatchcase(port, p + "[*]")
                                         for p in patterns):
                continue
            placed.add(port)
            want_y = die[3] if edge == "north" else die[1]
            if pin["y"] is None or abs(pin["y"] - want_y) > 0.5:
                faults.append(f"pin {port} of group {name} is not on the {edge} edge")
            elif not low - 0.5 <= pin["x"] <= high + 0.5:
                faults.append(f"pin {port} of group {name} is at x {pin['x']}, outside {low} to {high}")
    for port, pin in design["pins"].items():
        if not pin["special"] and port not in placed:
            faults.append(f"pin {port} belongs to no group")
    return len(placed)


def check_chain(design, faults):
    components = design["components"]
    loads = {}
    for net, terminals in design["nets"].items():
        for inst, pin in terminals:
            loads.setdefault(net, []).append((inst, pin))
    net_of = {}
    for net, terminals in design["nets"].items():
        for terminal in terminals:
            net_of[terminal] = net

    def follow(net):
        return [(inst, pin) for inst, pin in loads.get(net, []) if inst != "PIN"]

    def next_stages(net):
        """Scan inputs and lockup latches that a net reaches through buffers and inverters."""
        found = []
        queue = [net]
        visited = set()
        while queue:
            current = queue.pop()
            if current in visited:
                continue
            visited.add(current)
            for inst, pin in follow(current):
                master = components[inst]["master"]
                if pin == "SI" or (pin == "D" and master.startswith("DLL")):
                    found.append((inst, pin))
                elif pin == "A" and master.startswith(("BUF", "INV", "HB")):
                    output = net_of.get((inst, "Y"))
                    if output:
                        queue.append(output)
        return found

    def reaches_scan_out(net):
        queue = [net]
        visited = set()
        while queue:
            current = queue.pop()
            if current in visited:
                continue
            visited.add(current)
            if ("PIN", "scan_out") in loads.get(current, []):
                return True
            for inst, pin in follow(current):
                if pin == "A" and components[inst]["master"].startswith(("BUF", "INV", "HB")):
                    output = net_of.get((inst, "Y"))
                    if output:
                        queue.append(output)
        return False

    # Walk from scan_in through every scan flop to the lockup latch
    net = net_of.get(("PIN", "scan_in"))
    chain = []
    latch = None
    seen = set()
    while net is not None and latch is None:
        step = next_stages(net)
        if len(step) != 1:
            faults.append(f"scan path splits or stops at net {net} ({len(step)} next stages)")
            return chain, latch
        inst, pin = step[0]
        if inst in seen:
            faults.append(f"scan path loops at {inst}")
            return chain, latch
        seen.add(inst)
        if pin == "SI":
            chain.append(inst)
            net = net_of.get((inst, "QN"))
        else:
            latch = inst
            net = net_of.get((inst, "Q"))
    if net is None or not reaches_scan_out(net):
        faults.append("the scan chain does not reach scan_out")
    if latch is None:
        faults.append("no lockup latch before scan_out")
    flops = [name for name, c in components.items() if c["master"].startswith(("SDF", "DFF"))]
    if len(chain) != len(flops):
        faults.append(f"the chain holds {len(chain)} of {len(flops)} flops")
    return chain, latch


def main():
    parser = argparse.ArgumentParser(description="Hold a placed block to its floorplan and scan targets")
    parser.add_argument("--floorplan", required=True, help="floorplan.json of flow/floorplan.py")
    parser.add_argument("--start", required=True, help="DEF after the floorplan step")
    parser.add_argument("--placed", required=True, help="DEF after placement")
    parser.add_argument("--config", required=True, help="the level's flow settings")
    parser.add_argument("--lef", nargs="+", required=True)
    args = parser.parse_args()

    plan = json.loads(Path(args.floorplan).read_text())
    sizes = read_lef_sizes(args.lef)
    faults = []

    print(f"check_floorplan: reading {args.start}")
    start = read_def(args.start)
    print(f"check_floorplan: reading {args.placed}")
    placed = read_def(args.placed)

    # Utilization at the start of placement
    target = 100.0 * plan["utilization"]
    start_use = utilization(start, plan["core"], sizes)
    placed_use = utilization(placed, plan["core"], sizes)
    print(f"check_floorplan: utilization {start_use:.2f}% after the floorplan, {placed_use:.2f}% placed, target {target:.0f}%")
    if abs(start_use - target) > UTILIZATION_TOLERANCE:
        faults.append(f"utilization {start_use:.2f}% after the floorplan is not within {UTILIZATION_TOLERANCE} of {target:.0f}%")

    boxes = check_macros(plan, placed, sizes, faults)
    print(f"check_floorplan: {len(boxes)} macros checked against their slots and facing pairs")
    inside = check_keepouts(placed, boxes, plan["macro_halo"], sizes, faults)
    print(f"check_floorplan: {inside} cells in the {plan['macro_halo']} um macro keep-outs")
    count = check_pins(plan, placed, faults)
    print(f"check_floorplan: {count} signal pins checked against their edges")
    chain, latch = check_chain(placed, faults)
    print(f"check_floorplan: scan chain of {len(chain)} flops, lockup latch {latch}")

    # Routing layers: settings, pins, supply and signal wires
    top = plan["top_layer"]
    setting = re.search(r"MAX_ROUTING_LAYER\s*=\s*(\S+)", Path(args.config).read_text())
    if not setting or layer_index(setting.group(1)) > layer_index(top):
        faults.append(f"the flow's MAX_ROUTING_LAYER is not at or below {top}")
    used = set(placed["routed_layers"]) | placed["special_layers"]
    for pin in placed["pins"].values():
        used.update(pin["layers"])
    above = sorted(layer for layer in used if layer_index(layer) > layer_index(top))
    if above:
        faults.append(f"layers above {top} in use: {', '.join(above)}")
    print(f"check_floorplan: layers in use {', '.join(sorted(used, key=layer_index))}, top allowed {top}")

    for fault in faults:
        print(f"check_floorplan: FAIL {fault}")
    if faults:
        sys.exit(1)
    print("check_floorplan: PASS")


if __name__ == "__main__":
    main()
