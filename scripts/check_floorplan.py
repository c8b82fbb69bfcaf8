#!/usr/bin/env python3
# Floorplan and scan targets of a placed block

import argparse
import fnmatch
import json
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "flow"))
from floorplan import ROW_HEIGHT, SITE_WIDTH, read_lef_sizes  # noqa: E402

ORIENT = {"R0": "N", "MY": "FN", "MX": "FS", "R180": "S"}
UTILIZATION_TOLERANCE = 1.0
MIN_CHANNEL = 1.0
TOLERANCE = 0.01
SPARE_PREFIX = "spare_"
LAYOUT_KEYS = ("core", "utilization", "macro_halo", "macros", "pins", "top_layer")
PLAN_KEYS = LAYOUT_KEYS + ("die", "pin_layer", "strap_m5", "strap_m6", "tap_distance")
OPPOSITE = {"west": "east", "east": "west", "south": "north", "north": "south"}


def config_text(path, depth=0):
    """A flow settings file with the files it includes, whose paths may start
    from a variable that holds the including file's own folder."""
    text = path.read_text()
    if depth > 4:
        return text
    own = re.findall(r"^(\w+)\s*:?=\s*\$\(abspath \$\(dir \$\(lastword \$\(MAKEFILE_LIST\)\)\)\)\s*$", text, re.M)
    parts = [text]
    for line in re.findall(r"^-?include\s+(\S+)\s*$", text, re.M):
        for name in own:
            line = line.replace(f"$({name})", str(path.parent))
        included = Path(line)
        if "$(" not in line and included.is_file():
            parts.append(config_text(included, depth + 1))
    return "\n".join(parts)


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


def read_lef_signal_rects(paths):
    """Return {master: [signal pin rectangles]} in each macro's own frame."""
    rects = {}
    macro = None
    signal = False
    for path in paths:
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                rects[macro] = []
            elif macro and words[0] in ("PIN", "OBS"):
                signal = False
            elif macro and words[0] == "USE":
                signal = words[1] == "SIGNAL"
            elif macro and signal and words[0] == "RECT":
                rects[macro].append(tuple(float(value) for value in words[1:5]))
            elif macro and words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return rects


def pin_side(master, orient, box, sizes, rects):
    """The edge of a placed macro that holds its signal pins, and their span along it."""
    width, height, _ = sizes[master]
    x, y = box[0], box[1]
    edges = set()
    low, high = float("inf"), float("-inf")
    for x0, y0, x1, y1 in rects.get(master, []):
        if orient in ("MY", "R180"):
            x0, x1 = width - x1, width - x0
        if orient in ("MX", "R180"):
            y0, y1 = height - y1, height - y0
        touched = [edge for edge, hit in (("west", x0 <= 1e-6), ("east", x1 >= width - 1e-6),
                                          ("south", y0 <= 1e-6), ("north", y1 >= height - 1e-6)) if hit]
        edges.update(touched)
        if touched and touched[0] in ("west", "east"):
            low, high = min(low, y + y0), max(high, y + y1)
        elif touched:
            low, high = min(low, x + x0), max(high, x + x1)
    if len(edges) != 1:
        return None, sorted(edges)
    return edges.pop(), (low, high)


def clearance(edge, span, box, others, core):
    """Free distance in front of a pin edge, and what ends it."""
    low, high = span
    if edge == "west":
        best = (box[0] - core[0], "the core edge")
    elif edge == "east":
        best = (core[2] - box[2], "the core edge")
    elif edge == "south":
        best = (box[1] - core[1], "the core edge")
    else:
        best = (core[3] - box[3], "the core edge")
    for name, other in others:
        if edge in ("west", "east"):
            if other[1] >= high or other[3] <= low:
                continue
            if edge == "west" and other[0] < box[0]:
                best = min(best, (max(0.0, box[0] - other[2]), f"macro {name}"))
            elif edge == "east" and other[2] > box[2]:
                best = min(best, (max(0.0, other[0] - box[2]), f"macro {name}"))
        else:
            if other[0] >= high or other[2] <= low:
                continue
            if edge == "south" and other[1] < box[1]:
                best = min(best, (max(0.0, box[1] - other[3]), f"macro {name}"))
            elif edge == "north" and other[3] > box[3]:
                best = min(best, (max(0.0, other[1] - box[3]), f"macro {name}"))
    return best


def overlaps(a, b):
    return a[0] < b[2] - TOLERANCE and b[0] < a[2] - TOLERANCE and a[1] < b[3] - TOLERANCE and b[1] < a[3] - TOLERANCE


def inside(box, outer):
    return (box[0] >= outer[0] - TOLERANCE and box[1] >= outer[1] - TOLERANCE
            and box[2] <= outer[2] + TOLERANCE and box[3] <= outer[3] + TOLERANCE)


def channel_faces(edge, box, channel):
    """Whether a channel box lies against a pin edge, and its width across it."""
    if edge == "west":
        return abs(channel[2] - box[0]) <= TOLERANCE, channel[2] - channel[0]
    if edge == "east":
        return abs(channel[0] - box[2]) <= TOLERANCE, channel[2] - channel[0]
    if edge == "south":
        return abs(channel[3] - box[1]) <= TOLERANCE, channel[3] - channel[1]
    return abs(channel[1] - box[3]) <= TOLERANCE, channel[3] - channel[1]


def plan_driven(plan):
    """A plan that names each macro's pin edge, channel and partner; a first-die plan does not."""
    return all(len(row) >= 9 for row in plan["macros"])


def check_arrangement(plan, placed, sizes, rects, faults):
    """Hold placed macros to the core, to each other and to their pin channels.

    placed: [(role, orientation, box)] in the order of the plan's macros.
    """
    core = plan["core"]
    halo = plan["macro_halo"]
    rows = {row[0]: row for row in plan["macros"]}
    driven = plan_driven(plan)
    channels = {}
    if driven:
        for entry in plan.get("channels", []):
            if not isinstance(entry, list) or len(entry) != 5:
                faults.append(f"channel entry {entry} is not a name and a box")
                continue
            channels[entry[0]] = entry[1:]

    # Core and overlaps
    for index, (role, orient, box) in enumerate(placed):
        if not inside(box, core):
            faults.append(f"macro {role} at {[round(v, 3) for v in box]} is not inside the core")
        for other, _, other_box in placed[index + 1:]:
            if overlaps(box, other_box):
                faults.append(f"macros {role} and {other} overlap")

    # Pin edges and what they face
    faced = set()
    sides = {}
    for role, orient, box in placed:
        if orient not in ORIENT:
            faults.append(f"macro {role} is {orient}, which the check cannot turn")
            continue
        master = rows[role][1]
        edge, span = pin_side(master, orient, box, sizes, rects)
        if edge is None:
            faults.append(f"macro {role} ({master}) has signal pins on {span or 'no'} edges, not on one")
            continue
        sides[role] = edge
        others = [(name, other_box) for name, _, other_box in placed if name != role]
        distance, blocker = clearance(edge, span, box, others, core)
        if distance < MIN_CHANNEL:
            faults.append(f"the {edge} pin edge of macro {role} is against {blocker} at {distance:.2f} um")
        if not driven:
            continue

        row = rows[role]
        stated_edge, faces, partner = row[6], row[7], row[8]
        if stated_edge != edge:
            faults.append(f"the plan gives macro {role} pins on its {stated_edge} edge, "
                          f"its master and {orient} put them {edge}")
        if faces == "logic":
            if partner:
                if role < partner:
                    faults.append(f"macros {role} and {partner} are partners, but the plan has no channel between them")
            elif MIN_CHANNEL <= distance < 2 * halo:
                faults.append(f"the {edge} pin edge of macro {role} faces a {distance:.2f} um gap to {blocker} "
                              "that the plan does not give as a channel")
        elif faces not in channels:
            faults.append(f"macro {role} faces channel {faces}, which the plan does not hold")
        else:
            faced.add(faces)
            against, width = channel_faces(edge, box, channels[faces])
            if not against:
                faults.append(f"channel {faces} does not lie against the {edge} pin edge of macro {role}")
            elif width < MIN_CHANNEL:
                faults.append(f"channel {faces} in front of macro {role} is {width:.2f} um wide")
            elif width > distance + TOLERANCE:
                faults.append(f"channel {faces} runs {width:.2f} um into {blocker} {distance:.2f} um from macro {role}")
        if partner:
            if partner not in rows:
                faults.append(f"macro {role} has partner {partner}, which the plan does not place")
            elif rows[partner][8] != role or rows[partner][7] != faces:
                faults.append(f"macro {partner} does not face macro {role} across channel {faces}")

    # Partners face each other
    if driven:
        for role, row in rows.items():
            partner = row[8]
            if partner in sides and role in sides and sides[partner] != OPPOSITE[sides[role]]:
                faults.append(f"partners {role} and {partner} have pins on their {sides[role]} and {sides[partner]} edges")

    # Every channel lies in the core, clear of macros, with a pin edge on it
    for name, box in channels.items():
        if not inside(box, core):
            faults.append(f"channel {name} is not inside the core")
        for role, _, macro_box in placed:
            if overlaps(box, macro_box):
                faults.append(f"channel {name} runs under macro {role}")
        if name not in faced:
            faults.append(f"channel {name} faces no pin edge")
    return len(channels)


def check_pairs(placed, faults):
    """A first-die plan: facing pairs in list order, the mirrored macro to the
    west, its pin edge across a channel from the other's."""
    for west, east in zip(placed[0::2], placed[1::2]):
        if west[1] != "MY" or east[1] != "R0":
            faults.append(f"macros {west[0]} and {east[0]} are {west[1]} and {east[1]}, not a facing MY and R0 pair")
        channel = east[2][0] - west[2][2]
        if channel < MIN_CHANNEL:
            faults.append(f"channel between {west[0]} and {east[0]} is {channel:.2f} um")


def check_macros(plan, design, sizes, rects, faults):
    macros = {name: c for name, c in design["components"].items() if sizes[c["master"]][2].startswith("BLOCK")}
    core = plan["core"]
    driven = plan_driven(plan)
    placed = []
    for row in plan["macros"]:
        role, master, pattern, orient, x, y = row[:6]
        found = [name for name, c in macros.items() if c["master"] == master and fnmatch.fnmatchcase(name, pattern)]
        if len(found) != 1:
            faults.append(f"macro slot {role}: {len(found)} macros match {pattern}")
            continue
        component = macros.pop(found[0])
        if component["orient"] != ORIENT.get(orient):
            faults.append(f"macro {role} ({found[0]}) is {component['orient']}, its slot asks {ORIENT.get(orient)} ({orient})")
        if abs(component["x"] - x) > 0.1 or abs(component["y"] - y) > 0.1:
            faults.append(f"macro {role} is at ({component['x']}, {component['y']}), its slot at ({x}, {y})")
        if not driven and abs(component["y"] - core[1]) > 0.3:
            faults.append(f"macro {role} is not in the band along the south core edge")
        actual = next((name for name, code in ORIENT.items() if code == component["orient"]), component["orient"])
        placed.append((role, actual, box_of(component, sizes)))
    for name in macros:
        faults.append(f"macro {name} has no slot")

    if not driven:
        check_pairs(placed, faults)
    check_arrangement(plan, placed, sizes, rects, faults)
    return [box for _, _, box in placed]


def planned_macros(plan, sizes, faults):
    """Macro boxes as the plan places them."""
    placed = []
    for row in plan["macros"]:
        role, master, _, orient, x, y = row[:6]
        if master not in sizes:
            faults.append(f"macro {role}: no LEF size for {master}")
            continue
        width, height, _ = sizes[master]
        placed.append((role, orient, (x, y, x + width, y + height)))
    return placed


def check_plan(plan, sizes, rects, faults):
    """What the plan alone must meet, before any layout exists."""
    die = plan["die"]
    core = plan["core"]
    if not inside(core, die):
        faults.append(f"core {core} is not inside die {die}")

    # The layout tool cuts the core to whole sites and rows
    for size, step, unit in ((core[2] - core[0], SITE_WIDTH, "sites"), (core[3] - core[1], ROW_HEIGHT, "rows")):
        if abs(size / step - round(size / step)) > 1e-3:
            faults.append(f"core {size:.3f} um is not a whole number of {unit} ({step} um)")

    # Macros and their channels
    placed = planned_macros(plan, sizes, faults)
    if not plan_driven(plan):
        check_pairs(placed, faults)
        for role, _, box in placed:
            if abs(box[1] - core[1]) > 0.3:
                faults.append(f"macro {role} is not in the band along the south core edge")
    channels = check_arrangement(plan, placed, sizes, rects, faults)
    spaces = f"{channels} channels" if plan_driven(plan) else f"{len(placed) // 2} facing pairs"
    print(f"check_floorplan: {len(placed)} macros and {spaces} checked against the core, each other and their pin edges")

    # Utilization the layout will be held to
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    macro_area = sum((box[2] - box[0]) * (box[3] - box[1]) for _, _, box in placed)
    target = plan["utilization"]
    if not isinstance(target, (int, float)) or not macro_area / core_area < target <= 1.0:
        faults.append(f"planned utilization {target} is not between the macros' share "
                      f"{macro_area / core_area:.4f} and 1")
    else:
        print(f"check_floorplan: utilization {100 * target:.2f}% planned, macros alone {100 * macro_area / core_area:.2f}%")

    # Pin groups on the die's north and south edges, apart from each other
    spans = {}
    for group in plan["pins"]:
        name, edge, low, high, patterns = group
        if edge not in ("north", "south"):
            faults.append(f"pin group {name} is on the {edge} edge, not north or south")
            continue
        if not die[0] <= low < high <= die[2]:
            faults.append(f"pin group {name} runs from {low} to {high}, outside the die's width")
        if not patterns:
            faults.append(f"pin group {name} has no ports")
        for other, (other_low, other_high) in spans.get(edge, {}).items():
            if low < other_high and other_low < high:
                faults.append(f"pin groups {name} and {other} share the {edge} edge "
                              f"from {max(low, other_low)} to {min(high, other_high)}")
        spans.setdefault(edge, {})[name] = (low, high)
    print(f"check_floorplan: {len(plan['pins'])} pin groups checked against the die edges")

    # Supply straps
    for key in ("strap_m5", "strap_m6"):
        values = plan[key]
        if len(values) != 4 or not all(isinstance(v, (int, float)) for v in values):
            faults.append(f"{key} is {values}, not a width, spacing, pitch and offset")
            continue
        width, spacing, pitch, offset = values
        if not (width > 0 and spacing > 0 and pitch >= 2 * width + spacing and offset >= 0):
            faults.append(f"{key} {values} does not fit a pair of straps in its pitch")
    print(f"check_floorplan: straps M5 {plan['strap_m5']}, M6 {plan['strap_m6']}")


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


def flop_count(count, kind):
    return f"{count} {kind} flop" + ("" if count == 1 else "s")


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

    flops = [name for name, c in components.items() if c["master"].startswith(("SDF", "DFF"))]
    spares = [name for name in flops if name.startswith(SPARE_PREFIX)]

    # Walk from scan_in through every scan flop to the lockup latch
    net = net_of.get(("PIN", "scan_in"))
    chain = []
    latch = None
    seen = set()
    while net is not None and latch is None:
        step = next_stages(net)
        if len(step) != 1:
            faults.append(f"scan path splits or stops at net {net} ({len(step)} next stages)")
            return chain, latch, spares
        inst, pin = step[0]
        if inst in seen:
            faults.append(f"scan path loops at {inst}")
            return chain, latch, spares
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

    # Spare flops stand off the chain, which must hold every other flop
    spares_on_chain = [name for name in chain if name.startswith(SPARE_PREFIX)]
    if spares_on_chain:
        faults.append(f"{flop_count(len(spares_on_chain), 'spare')} on the chain ({', '.join(spares_on_chain[:4])})")
    chained = len(chain) - len(spares_on_chain)
    if chained != len(flops) - len(spares):
        faults.append(f"the chain holds {chained} of {len(flops) - len(spares)} flops other than spares")
    return chain, latch, spares


def main():
    parser = argparse.ArgumentParser(description="Hold a placed block, or a plan alone, to its floorplan and scan targets")
    parser.add_argument("--floorplan", required=True, help="floorplan.json of the floorplan generator")
    parser.add_argument("--start", help="DEF after the floorplan step")
    parser.add_argument("--placed", help="DEF after placement")
    parser.add_argument("--config", help="the level's flow settings")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--plan-only", action="store_true", help="check the plan before any layout exists")
    args = parser.parse_args()
    if not args.plan_only and not (args.start and args.placed and args.config):
        parser.error("--start, --placed and --config are needed unless --plan-only is given")

    print(f"check_floorplan: reading {args.floorplan}")
    plan = json.loads(Path(args.floorplan).read_text())
    missing = [key for key in (PLAN_KEYS if args.plan_only else LAYOUT_KEYS) if key not in plan]
    if missing:
        print(f"check_floorplan: FAIL the plan has no {', '.join(missing)}")
        sys.exit(1)
    sizes = read_lef_sizes(args.lef)
    rects = read_lef_signal_rects(args.lef)
    faults = []

    # The plan alone, for a run before placement
    if args.plan_only:
        check_plan(plan, sizes, rects, faults)
        if args.config:
            check_layer_setting(plan, args.config, faults)
        finish(faults)

    print(f"check_floorplan: reading {args.start}")
    start = read_def(args.start)
    print(f"check_floorplan: reading {args.placed}")
    placed = read_def(args.placed)

    # Utilization at the start of placement
    target = round(100.0 * plan["utilization"], 2)
    start_use = utilization(start, plan["core"], sizes)
    placed_use = utilization(placed, plan["core"], sizes)
    print(f"check_floorplan: utilization {start_use:.2f}% after the floorplan, {placed_use:.2f}% placed, target {target:g}%")
    if abs(start_use - target) > UTILIZATION_TOLERANCE:
        faults.append(f"utilization {start_use:.2f}% after the floorplan is not within {UTILIZATION_TOLERANCE} of {target:g}%")

    boxes = check_macros(plan, placed, sizes, rects, faults)
    kind = "slots, pin edges and channels" if plan_driven(plan) else "slots and facing pairs"
    print(f"check_floorplan: {len(boxes)} macros checked against their {kind}")
    in_keepouts = check_keepouts(placed, boxes, plan["macro_halo"], sizes, faults)
    print(f"check_floorplan: {in_keepouts} cells in the {plan['macro_halo']} um macro keep-outs")
    count = check_pins(plan, placed, faults)
    print(f"check_floorplan: {count} signal pins checked against their edges")
    chain, latch, spares = check_chain(placed, faults)
    print(f"check_floorplan: scan chain of {len(chain)} flops, lockup latch {latch}")
    print(f"check_floorplan: {flop_count(len(spares), 'spare')} ({SPARE_PREFIX}*) counted apart from the chain")

    # Routing layers: settings, pins, supply and signal wires
    check_layer_setting(plan, args.config, faults)
    top = plan["top_layer"]
    used = set(placed["routed_layers"]) | placed["special_layers"]
    for pin in placed["pins"].values():
        used.update(pin["layers"])
    above = sorted(layer for layer in used if layer_index(layer) > layer_index(top))
    if above:
        faults.append(f"layers above {top} in use: {', '.join(above)}")
    print(f"check_floorplan: layers in use {', '.join(sorted(used, key=layer_index))}, top allowed {top}")
    finish(faults)


def check_layer_setting(plan, config, faults):
    top = plan["top_layer"]
    setting = re.search(r"MAX_ROUTING_LAYER\s*=\s*(\S+)", config_text(Path(config)))
    if not setting or layer_index(setting.group(1)) > layer_index(top):
        faults.append(f"the flow's MAX_ROUTING_LAYER is not at or below {top}")


def finish(faults):
    for fault in faults:
        print(f"check_floorplan: FAIL {fault}")
    if faults:
        sys.exit(1)
    print("check_floorplan: PASS")
    sys.exit(0)


if __name__ == "__main__":
    main()
