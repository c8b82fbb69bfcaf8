#!/usr/bin/env python3
# Hold buffers of the top by path, clock point, stage, mode and corner

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

from check_chains import Design, NetlistError, read_netlist

HOLD_CELLS = re.compile(r"(hold\d+|scan_in_pad_\d+)$")
MARGIN = 10.0
CORNER_NAMES = {"slow": "SS", "fast": "FF"}

# Port groups, in the order they are tried
PORT_GROUPS = [
    ("descriptor in", r"dsc_(valid|data)\[\d+\]"),
    ("dec_ready in", r"dec_ready\[\d+\]"),
    ("dsc_ready out", r"dsc_ready\[\d+\]"),
    ("decision out", r"dec_(valid|data)\[\d+\]"),
    ("core reset in", r"rst_n"),
    ("APB in", r"apb_(presetn|psel|penable|pwrite|paddr\[\d+\]|pwdata\[\d+\])"),
    ("APB out", r"apb_(prdata\[\d+\]|pready|pslverr)"),
    ("TAP in", r"tms|tdi"),
    ("TAP out", r"tdo"),
    ("scan in", r"scan_in\[\d+\]"),
    ("scan out", r"scan_out\[\d+\]"),
    ("test controls", r"scan_en|test_mode"),
]

# The top's own register groups, by the first part of a register's name
TOP_GROUPS = {
    "u_skid": "skids",
    "u_counters": "event counters",
    "u_spine": "spine",
    "u_mbist_sequencer": "MBIST sequencer",
    "u_apb_slave": "APB slave",
    "u_tap": "TAP",
    "u_counter_read": "counter read",
    "u_core_reset": "core reset",
    "u_broadcaster": "broadcaster",
}

PATH_KEYS = ("mode", "corner", "slack", "delay", "padding", "pads", "start", "end", "launch", "capture",
             "launch_pin", "capture_pin", "common", "launch_branch", "capture_branch", "crpr", "cross")
NUMBERS = ("slack", "delay", "padding", "crpr")


class DumpError(Exception):
    pass


def fields(path, number, parts, keys):
    """Key=value fields of a dump line, exactly those named."""
    found = {}
    for part in parts:
        match = re.fullmatch(r"([a-z_]+)=(\S+)", part)
        if not match or match.group(1) in found:
            raise DumpError(f"{path}:{number}: cannot read field '{part}'")
        found[match.group(1)] = match.group(2)
    if tuple(found) != tuple(keys):
        raise DumpError(f"{path}:{number}: fields {', '.join(found)}, expected {', '.join(keys)}")
    return found


def dump_lines(path):
    """Tab-separated lines of a dump, without its comments; the last must be the end line."""
    rows = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if line.startswith("#"):
            continue
        rows.append((number, line.split("\t")))
    if not rows or rows[-1][1][0] != "end":
        raise DumpError(f"{path}: no end line, so the dump is cut short")
    return rows


def read_stage(path):
    """Hold buffers of one stage database: name to (master, x, y), and the stage's label."""
    cells = {}
    label = None
    for number, parts in dump_lines(path):
        if parts[0] == "cell" and len(parts) == 6:
            found = fields(path, number, parts[2:], ("stage", "master", "x", "y"))
            cells[parts[1]] = (found["master"], float(found["x"]), float(found["y"]))
            label = found["stage"]
        elif parts[0] == "end" and len(parts) == 4:
            found = fields(path, number, parts[1:], ("stage", "cells", "instances"))
            if int(found["cells"]) != len(cells):
                raise DumpError(f"{path}: {len(cells)} cells listed, the end line counts {found['cells']}")
            label = found["stage"]
        else:
            raise DumpError(f"{path}:{number}: cannot read '{chr(9).join(parts)}'")
    return label, cells


def read_def(path):
    """Hold buffers of the final DEF: name to (master, x, y) in microns."""
    text = Path(path).read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.MULTILINE)
    start = text.find("\nCOMPONENTS ")
    end = text.find("\nEND COMPONENTS", start)
    if not units or start < 0 or end < 0:
        raise DumpError(f"{path}: no units or no COMPONENTS section")
    scale = float(units.group(1))
    cells = {}
    for match in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)([^;]*);", text[start:end], re.MULTILINE):
        name = match.group(1).replace("\\", "")
        if HOLD_CELLS.match(name):
            place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", match.group(3))
            if not place:
                raise DumpError(f"{path}: {name} is not placed")
            cells[name] = (match.group(2), int(place.group(1)) / scale, int(place.group(2)) / scale)
    return cells


def read_timing(folder, mode, corner):
    """Worst hold path through each buffer in one mode and corner, from every part of the dump."""
    files = sorted(Path(folder).glob(f"{mode}.{corner}.*.txt"))
    if not files:
        raise DumpError(f"{folder}: no dump for {mode} at the {corner} corner")
    nets, paths, parts_seen = {}, {}, set()
    total = parts = None
    for path in files:
        listed = 0
        for number, line in dump_lines(path):
            kind, rest = line[0], line[1:]
            if kind == "cell" and len(rest) == 5:
                nets[rest[0]] = fields(path, number, rest[1:], ("master", "driver", "loads", "load"))
                listed += 1
            elif kind == "path" and len(rest) == 4 and rest[3] == "slack=none":
                found = fields(path, number, rest[1:], ("mode", "corner", "slack"))
                paths[rest[0]] = None
            elif kind == "path" and len(rest) == 1 + len(PATH_KEYS):
                found = fields(path, number, rest[1:], PATH_KEYS)
                try:
                    for key in NUMBERS:
                        found[key] = float(found[key])
                    found["pads"] = int(found["pads"])
                except ValueError as error:
                    raise DumpError(f"{path}:{number}: {error}")
                paths[rest[0]] = found
            elif kind == "end" and len(rest) == 5:
                found = fields(path, number, rest, ("cells", "timed", "part", "parts", "all"))
                if int(found["cells"]) != listed:
                    raise DumpError(f"{path}: {listed} cells listed, the end line counts {found['cells']}")
                parts_seen.add(int(found["part"]))
                total, parts = int(found["all"]), int(found["parts"])
            else:
                raise DumpError(f"{path}:{number}: cannot read '{chr(9).join(line)}'")
            if kind == "path" and (found["mode"], found["corner"]) != (mode, corner):
                raise DumpError(f"{path}:{number}: a path of {found['mode']} at {found['corner']} in this dump")
    if parts_seen != set(range(parts)) or len(nets) != total or set(paths) != set(nets):
        raise DumpError(f"{folder}: {mode} at {corner}: parts {sorted(parts_seen)} of {parts}, "
                        f"{len(nets)} cells of {total}, {len(paths)} paths")
    return nets, paths


def port_group(name):
    for label, pattern in PORT_GROUPS:
        if re.fullmatch(pattern, name):
            return label
    return None


def end_kind(pin):
    """Kind of a path's start or end: ('port', group), ('top', group), ('slice', n, group) or ('SRAM', n)."""
    if "/" not in pin:
        group = port_group(pin)
        return ("port", group) if group else None
    cell = pin.rsplit("/", 1)[0]
    inside = re.match(r"u_slice(\d)/(.+)", cell)
    if inside:
        number, name = int(inside.group(1)), inside.group(2)
        if name.endswith("u_macro"):
            return ("SRAM", number)
        return ("slice", number, re.split(r"[.\[$]", name.lstrip("\\"))[0])
    if cell.startswith("scan_lockup"):
        return ("top", "scan lockup latches")
    for part in cell.split(".")[:2]:
        if part in TOP_GROUPS:
            return ("top", TOP_GROUPS[part])
    return None


def describe(kind, pins):
    """Short text of a start or end, naming the slice pins that the path crosses."""
    if kind[0] == "port":
        return f"port {kind[1]}"
    if kind[0] == "top":
        return f"top {kind[1]}"
    groups = sorted({pin.split("/", 1)[1].split("[")[0] for pin in pins if pin.startswith(f"u_slice{kind[1]}/")})
    through = f" ({', '.join(groups)})" if groups else ""
    if kind[0] == "SRAM":
        return f"slice {kind[1]} SRAM{through}"
    return f"slice {kind[1]} register{through}"


def is_scan_hop(path):
    end_cell = path["end"].rsplit("/", 1)[0]
    return (path["end"].endswith("/SI") or end_cell.startswith("scan_lockup") or path["end"].startswith("scan_out")
            or path["start"].startswith("scan_in") or any(pin.endswith("/scan_in") for pin in path["cross"].split(",")))


def classify(path):
    """Family and detail of a buffer's binding path, or None if either end has no known kind."""
    start, end = end_kind(path["start"]), end_kind(path["end"])
    if start is None or end is None:
        return None
    crossed = path["cross"].split(",") if path["cross"] != "-" else []
    start_text = describe(start, crossed)
    end_text = describe(end, crossed)
    if is_scan_hop(path):
        family = "scan hop"
    elif start[0] == "port":
        family = "input port to register"
    elif end[0] == "port":
        family = "register to output port"
    elif start[0] in ("slice", "SRAM") and end[0] in ("slice", "SRAM"):
        family = "slice to slice"
    elif start[0] in ("slice", "SRAM"):
        family = "slice to top register"
    elif end[0] in ("slice", "SRAM"):
        family = "top register to slice"
    else:
        family = "top register to top register"
    # Name each slice by number only in the detail of port paths, where the near slices differ
    detail = f"{start_text} to {end_text}"
    if family != "input port to register":
        detail = re.sub(r"slice \d", "slice N", detail)
    return family, detail


def clock_point(path, start_kind):
    """Kind of the last point that the launch and capture clock paths share."""
    if start_kind[0] == "port" or "/" not in path["end"] or path["common"] == "none":
        return "none (port path)", "none"
    pin = path["common"]
    if pin == path["launch_pin"] == path["capture_pin"]:
        return "same register", "launch register"
    if "/" not in pin:
        return f"clock port {pin}", pin
    cell = pin.rsplit("/", 1)[0]
    inside = re.match(r"u_slice\d/(.+)", cell)
    if inside:
        return "inside a slice's own tree", re.sub(r"u_slice\d", "u_sliceN", cell)
    if cell.startswith("clock_trunk"):
        return "slices' trunk", cell
    if cell.startswith("clock_own_root") or cell.startswith("clock_apb_root"):
        return "root of the top's own tree", cell
    if re.match(r"clkbuf_\d+_", cell):
        return "top's own tree, above the leaves", cell
    if cell.startswith("clkbuf_leaf"):
        return "top's own tree, leaf", cell
    if pin.endswith("/GCLK") or "gate" in cell:
        return "clock gate", cell
    return None


def slice_pins_reached(design, name):
    """Slice pins that a buffer's output reaches through further buffers."""
    queue = [design.connection.get((name, "Y"))]
    seen, found = set(), set()
    while queue:
        net = queue.pop()
        if net is None or net in seen:
            continue
        seen.add(net)
        for cell, pin in design.terminals.get(net, []):
            if pin == "Y":
                continue
            master = design.master(cell)
            if pin == "A" and master.startswith(("BUF", "HB")):
                queue.append(design.connection.get((cell, "Y")))
            elif master == "ipp_slice":
                found.add((int(cell[len("u_slice"):]), pin.split("[")[0]))
    return found


def needs_label(needs, modes, corners):
    """Modes and corners in words, such as 'all four at FF' or 'shift at SS and FF'."""
    if not needs:
        return "none"
    by_corner = {corner: tuple(mode for mode in modes if (mode, corner) in needs) for corner in corners}

    def mode_text(chosen):
        return "all modes" if len(chosen) == len(modes) else ", ".join(chosen)
    present = [corner for corner in corners if by_corner[corner]]
    if all(len(by_corner[corner]) == len(modes) for corner in present):
        return " and ".join(CORNER_NAMES[corner] for corner in present)
    if len(present) > 1 and len({by_corner[corner] for corner in present}) == 1:
        return f"{mode_text(by_corner[present[0]])} at " + " and ".join(CORNER_NAMES[c] for c in present)
    return "; ".join(f"{mode_text(by_corner[corner])} at {CORNER_NAMES[corner]}" for corner in present)


def simple_table(header, rows):
    """A reStructuredText simple table: the first column left, the rest right."""
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        return "  ".join(str(value).ljust(width) if column == 0 else str(value).rjust(width)
                         for column, (value, width) in enumerate(zip(row, widths))).rstrip()
    return [rule, line(header), rule] + [line(row) for row in rows] + [rule, ""]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="the released top's DEF")
    parser.add_argument("--netlist", required=True, help="the released top's netlist")
    parser.add_argument("--stages", nargs="+", required=True, help="stage dumps, earliest first")
    parser.add_argument("--eco-stage", required=True, help="label of the ECO's stage dump")
    parser.add_argument("--eco-log", required=True, help="log of the top's ECO, which counts its hold cells")
    parser.add_argument("--timing", required=True, help="folder of the timing dumps")
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--table", required=True, help="table of every buffer (tab-separated)")
    parser.add_argument("--record", help="run record to write (reStructuredText)")
    parser.add_argument("--release", default="release 1.1", help="the release whose top is traced")
    parser.add_argument("--generator", default="make hold-trace", help="the command that writes the record")
    parser.add_argument("--late-stage", default="release 1.1 ECO",
                        help="stage of a buffer that no stage database holds")
    parser.add_argument("--provenance", default="The stage databases are release 1.0's. Its final netlist, DEF and "
                        "SPEF match release 1.0's checksums, and release 1.1's views match its own, but the "
                        "intermediate databases have no checksum.", help="where the databases come from")
    args = parser.parse_args()

    try:
        final = read_def(args.def_file)
        stages = [read_stage(path) for path in args.stages]
        timing = {(mode, corner): read_timing(args.timing, mode, corner)
                  for mode in args.modes for corner in args.corners}
        eco_counts = re.findall(r"^eco: (\d+) hold cells by name after repair", Path(args.eco_log).read_text(), re.MULTILINE)
        if len(eco_counts) != 1:
            raise DumpError(f"{args.eco_log}: no single count of hold cells after the first session")
        design = Design(read_netlist(args.netlist), {}, "scan_out")
    except (DumpError, NetlistError, OSError) as error:
        print(f"hold classes: FAIL, {error}")
        return 1
    print(f"hold classes: {len(final)} hold buffers in {args.def_file}, {len(stages)} stages, "
          f"{len(timing)} modes and corners")

    # Every timed buffer must be one of the released top's
    for (mode, corner), (nets, _) in timing.items():
        if set(nets) != set(final):
            print(f"hold classes: FAIL, {mode} at {corner} traced {len(nets)} buffers, the DEF has {len(final)}")
            return 1

    # Find the stage that added each buffer. The ECO's first session counts the
    # hold cells it leaves; the second (shift mode) numbers its cells on from there.
    labels = [label for label, _ in stages]
    if labels.count(args.eco_stage) != 1 or labels.index(args.eco_stage) == 0:
        print(f"hold classes: FAIL, the stages {', '.join(labels)} hold no single ECO stage {args.eco_stage} after another")
        return 1
    eco_index = labels.index(args.eco_stage)
    first_stage, first_seen = {}, {}
    for label, cells in stages:
        for name, place in cells.items():
            first_stage.setdefault(name, label)
            first_seen.setdefault(name, place)
    before_eco = len([name for name in stages[eco_index - 1][1] if name.startswith("hold")])
    eco_added = sorted((name for name, label in first_stage.items() if label == args.eco_stage),
                       key=lambda name: int(re.sub(r"\D", "", name)))
    first_session = int(eco_counts[0]) - before_eco
    if not 0 <= first_session <= len(eco_added):
        print(f"hold classes: FAIL, {eco_counts[0]} hold cells after the ECO's first session, {before_eco} before it")
        return 1
    for index, name in enumerate(eco_added):
        first_stage[name] = "ECO repair" if index < first_session else "ECO shift"
    for name in final:
        first_stage.setdefault(name, args.late_stage)
    resized = sum(1 for name in final if name in first_seen and first_seen[name][0] != final[name][0])
    moved = sum(1 for name in final if name in first_seen and first_seen[name][1:] != final[name][1:])

    # Classify each buffer by its binding path: the mode and corner where its
    # slack less its own delay is least
    buffers = {}
    failures = []
    order = [(mode, corner) for mode in args.modes for corner in args.corners]
    for name in sorted(final):
        timed = {key: paths[name] for key, (nets, paths) in timing.items() if paths[name] is not None}
        net = next(iter(timing.values()))[0][name]
        if not timed:
            failures.append(f"{name}: no timed hold path in any mode or corner (driver {net['driver']}, load {net['load']})")
            continue
        binding_key = min(timed, key=lambda key: (timed[key]["slack"] - timed[key]["delay"], order.index(key)))
        binding = timed[binding_key]
        kind = classify(binding)
        point = clock_point(binding, end_kind(binding["start"]) or ("?",))
        if kind is None or point is None:
            failures.append(f"{name}: cannot classify {binding['start']} to {binding['end']}, clocks part at {binding['common']}")
            continue
        needs = {key for key, path in timed.items() if path["slack"] - path["padding"] < 0}
        needs_margin = {key for key, path in timed.items() if path["slack"] - path["padding"] < MARGIN}
        alone = {key for key, path in timed.items() if path["slack"] - path["delay"] < 0}
        buffers[name] = dict(family=kind[0], detail=kind[1], point=point[0], point_cell=point[1],
                             stage=first_stage[name], binding=binding_key, path=binding, timed=timed,
                             needs=needs, needs_margin=needs_margin, alone=alone,
                             label=needs_label(needs, args.modes, args.corners),
                             label_margin=needs_label(needs_margin, args.modes, args.corners), net=net,
                             reached=slice_pins_reached(design, name))
    if failures:
        for failure in failures[:20]:
            print(f"hold classes: cannot classify {failure}")
        print(f"hold classes: FAIL, {len(failures)} buffers not classified")
        return 1

    # Write every buffer's row
    table = Path(args.table)
    table.parent.mkdir(parents=True, exist_ok=True)
    with table.open("w") as stream:
        stream.write("# generated by scripts/hold_classes.py; slack, delay and padding in ps at the binding mode and corner\n")
        stream.write("buffer\tmaster\tx\ty\tstage\tdriver\tloads\tfamily\tdetail\tclock_point\tclock_cell\tbinding\t"
                     "slack\tdelay\tpadding\tstart\tend\tneeds\tneeds_with_margin\n")
        for name, entry in buffers.items():
            path = entry["path"]
            stream.write("\t".join([name, final[name][0], f"{final[name][1]:.3f}", f"{final[name][2]:.3f}", entry["stage"],
                                    entry["net"]["driver"], entry["net"]["loads"], entry["family"], entry["detail"], entry["point"], entry["point_cell"],
                                    ".".join(entry["binding"]), f"{path['slack']:.2f}", f"{path['delay']:.2f}",
                                    f"{path['padding']:.2f}", path["start"], path["end"], entry["label"],
                                    entry["label_margin"]]) + "\n")
    print(f"hold classes: {len(buffers)} buffers classified, table in {table}")
    for family, count in Counter(entry["family"] for entry in buffers.values()).most_common():
        print(f"hold classes: {count:5d} {family}")

    if args.record:
        write_record(args, buffers, stages, first_session, resized, moved)
        print(f"hold classes: record in {args.record}")
    return 0


def label_counts(entries, key):
    """Buffers of each need label, leaving out those needed nowhere."""
    counts = Counter(entry[key] for entry in entries if entry[key] != "none").most_common()
    return ", ".join(f"{label} {count}" for label, count in counts) or "none"


def write_record(args, buffers, stages, first_session, resized, moved):
    modes, corners = args.modes, args.corners
    total = len(buffers)
    pads = sum(1 for name in buffers if name.startswith("scan_in_pad"))
    title = f"Hold buffers of the {args.release} top"
    lines = [title, "=" * len(title), "",
             f"Generated by ``{args.generator}`` (``scripts/hold_classes.py``); do not edit by hand.", "",
             f"The {args.release} top holds {total:,} hold buffers: {total - pads:,} that timing repair added "
             f"(``hold*``) and {pads} that the tree step puts ahead of the first flop of each scan chain "
             "(``scan_in_pad_*``). Each was traced on the released netlists and SPEF, flat across both levels, "
             "in every mode at both corners, with the constraints and port reference of flat timing. A buffer "
             "is classed by its binding path, the worst hold path through it in the mode and corner where its "
             "slack less its own delay is least. Slack without padding is a path's slack less the delay of "
             "every hold buffer on it (the class table gives its least and median value over the modes and "
             "corners). A buffer is needed where this falls below 0 ps, or below the flow's "
             f"{MARGIN:.0f} ps margin.", ""]

    # Classes
    families = Counter(entry["family"] for entry in buffers.values())
    rows = []
    for family, count in families.most_common():
        members = [entry for entry in buffers.values() if entry["family"] == family]
        stage_counts = Counter(entry["stage"] for entry in members)
        point = Counter(entry["point"] for entry in members).most_common(1)[0][0]
        unpadded = sorted(min(path["slack"] - path["padding"] for path in entry["timed"].values()) for entry in members)
        rows.append([family, f"{count:,}", ", ".join(f"{stage} {number}" for stage, number in sorted(stage_counts.items())),
                     point, f"{unpadded[0]:.1f}, {unpadded[len(unpadded) // 2]:.1f}",
                     label_counts(members, "label"), label_counts(members, "label_margin")])
    rows.append(["all", f"{total:,}", "", "", "", label_counts(buffers.values(), "label"),
                 label_counts(buffers.values(), "label_margin")])
    lines += ["Classes", "-------", ""]
    lines += simple_table(["Class", "Buffers", "Stage added", "Clocks part at (commonest)", "Without padding (ps)",
                           "Needed", f"Needed, {MARGIN:.0f} ps"], rows)
    details = Counter((entry["family"], entry["detail"]) for entry in buffers.values()).most_common(8)
    lines += ["The largest groups (slices by number only on port paths):", ""]
    lines += simple_table(["Launch to capture", "Class", "Buffers"],
                          [[detail, family, f"{count:,}"] for (family, detail), count in details])

    # Where a shared clock could help
    port_paths = [entry for entry in buffers.values() if entry["point"] == "none (port path)"]
    at_pad = [entry for entry in buffers.values() if entry["point"].startswith("clock port")]
    in_tree = [entry for entry in buffers.values() if entry["point"].startswith("top's own tree") or entry["point"] == "same register"]
    lines += [f"{len(port_paths):,} buffers are on paths from or to a port, whose far end has no clock on the die. "
              f"On {len(at_pad):,} the launch and capture clocks part at the clk port, where the slices' trunk and "
              "the top's own tree separate, so no pessimism is removed between them. Only these could gain from a "
              f"shared trunk; {sum(1 for entry in at_pad if entry['needs']):,} of them are needed at 0 ps and "
              f"{sum(1 for entry in at_pad if entry['needs_margin']):,} at {MARGIN:.0f} ps. The clocks of the other "
              f"{len(in_tree):,} part inside the top's own tree."]
    scan_pads = [min(path["slack"] - path["padding"] for path in entry["timed"].values())
                 for name, entry in buffers.items() if name.startswith("scan_in_pad")]
    if scan_pads:
        lines[-1] += (f" The paths of the {len(scan_pads)} scan-input pads keep at least {min(scan_pads):.1f} ps "
                      "without any padding.")
    lines.append("")

    # Slice pins
    at_pins = [entry for name, entry in buffers.items() if name.startswith("hold") and entry["reached"]]
    near = [entry for entry in at_pins if any(number in (0, 4) and group in ("dsc_data", "dsc_valid")
                                              for number, group in entry["reached"])]
    lines += ["Slices", "------", "",
              f"Through further buffers, {len(at_pins):,} of the ``hold*`` buffers lead to slice pins, {len(near):,} of "
              "them to the descriptor pins of slices 0 and 4 "
              f"({sum(1 for entry in near if entry['stage'] == '4_cts'):,} of those added at the tree stage). "
              "Binding paths by the slice they start or end in:", ""]
    rows = []
    for number in range(8):
        starts = Counter(entry["family"] for entry in buffers.values()
                         if end_kind(entry["path"]["start"])[0] in ("slice", "SRAM") and end_kind(entry["path"]["start"])[1] == number)
        ends = Counter(entry["family"] for entry in buffers.values()
                       if end_kind(entry["path"]["end"])[0] in ("slice", "SRAM") and end_kind(entry["path"]["end"])[1] == number)
        rows.append([f"slice {number}", sum(1 for entry in at_pins if any(n == number for n, _ in entry["reached"])),
                     sum(starts.values()), sum(ends.values())])
    lines += simple_table(["Slice", "Buffers leading to its pins", "Paths from it", "Paths into it"], rows)

    # Clock points
    lines += ["Common clock point", "------------------", ""]
    rows = []
    for point, count in Counter(entry["point"] for entry in buffers.values()).most_common():
        cells = Counter(entry["point_cell"] for entry in buffers.values() if entry["point"] == point).most_common(2)
        rows.append([point, f"{count:,}", ", ".join(f"{cell} ({number})" for cell, number in cells)])
    lines += simple_table(["Last point common to launch and capture clocks", "Buffers", "Commonest cells"], rows)

    # Stages
    order = [label for label, _ in stages if label != args.eco_stage] + ["ECO repair", "ECO shift", args.late_stage]
    counts = Counter(entry["stage"] for entry in buffers.values())
    lines += ["Stage", "-----", "",
              "Each buffer is given the first stage database that holds it. The ECO ran a repair session "
              f"and then a shift-mode session, and the first added {first_session} (its log counts the hold "
              "cells it leaves). None was first added in "
              f"{', '.join(stage for stage in order if not counts[stage])}. Since they were first added, "
              f"{resized} buffers were resized and {moved} moved.", ""]
    lines += simple_table(["Stage added", "Buffers"], [[stage, f"{counts[stage]:,}"] for stage in order if counts[stage]])

    # Modes and corners
    same = 0
    for entry in buffers.values():
        for corner in corners:
            paths = [entry["timed"][(mode, corner)] for mode in modes if (mode, corner) in entry["timed"]]
            slacks = [path["slack"] for path in paths]
            if len({(path["start"], path["end"]) for path in paths}) > 1 or max(slacks) - min(slacks) > 0.1:
                break
        else:
            same += 1
    lines += ["Mode and corner", "---------------", "",
              f"The modes gave the same worst path, and slacks within 0.1 ps, through {same:,} of the {total:,} buffers.", ""]
    rows = []
    for mode in modes:
        for corner in corners:
            key = (mode, corner)
            rows.append([f"{mode} {CORNER_NAMES[corner]}"] +
                        [f"{sum(1 for entry in buffers.values() if key in entry[field]):,}"
                         for field in ("timed", "needs", "needs_margin", "alone")])
    lines += simple_table(["Mode, corner", "Timed", "Needed", f"Needed, {MARGIN:.0f} ps", "Needed alone"], rows)
    unneeded = sum(1 for entry in buffers.values() if not entry["needs"])
    unneeded_margin = sum(1 for entry in buffers.values() if not entry["needs_margin"])
    lines += [f"Needed alone counts the buffers whose own delay exceeds their path's slack. {unneeded:,} buffers sit "
              f"on paths that meet hold everywhere without any of their padding, {unneeded_margin:,} with "
              f"{MARGIN:.0f} ps to spare.", ""]

    # Examples: the tightest binding path of each class
    lines += ["Examples", "--------", "", "The tightest binding path of each class (ps)::", ""]
    for family, _ in families.most_common():
        name, entry = min(((name, entry) for name, entry in buffers.items() if entry["family"] == family),
                          key=lambda item: item[1]["path"]["slack"] - item[1]["path"]["padding"])
        path = entry["path"]
        lines.append(f"   {family}, {name}, {' '.join(entry['binding'])}, slack {path['slack']:.1f}, "
                     f"hold buffers on the path {path['pads']}, {path['padding']:.1f} in all:")
        lines.append(f"     {path['start']} to {path['end']}")
    lines.append("")

    # Estimate and limits
    lines += ["What was estimated", "------------------", "",
              "The need is a first-order estimate. Removing a buffer joins its two nets, so its driver sees "
              "another load and the wires change, and the flow repaired hold from its own extraction and a "
              "reference register's early arrival, with a 10 ps margin (15 ps in the ECO's shift session). Only "
              "the worst path through each buffer was traced, so a buffer with several loads may serve "
              f"paths not counted here. {args.provenance} The slices' own hold buffers were not traced.", ""]
    spare = Counter(entry["stage"] for entry in buffers.values() if not entry["needs_margin"])
    lines += [f"Flat timing finds {sum(spare.values()):,} buffers unneeded even with {MARGIN:.0f} ps to spare "
              f"({', '.join(f'{stage} {count:,}' for stage, count in sorted(spare.items()))}). The flow's own timing "
              "at the stages that added them was not run again, so why it found their paths short is not known.", ""]
    Path(args.record).write_text("\n".join(lines))


if __name__ == "__main__":
    sys.exit(main())
