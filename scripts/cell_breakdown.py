#!/usr/bin/env python3
# Cells added by the layout, by purpose and stage

import argparse
import re
import sys
from pathlib import Path

from check_chains import Design, NetlistError, read_netlist

STAGES = ("floorplan", "place", "cts", "route", "final", "eco")
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")
MACROS = ("fakeram",)
REPEATERS = ("BUF", "HB", "INV")
BUSES = ("dsc_data", "dsc_valid", "dsc_ready", "dec_data", "dec_valid", "dec_ready")

# Purposes by instance name, in the order they are tried
PURPOSES = [
    ("port buffers at slice pins", "port_buffer*", r"port_buffer\d*"),
    ("input port buffers", "input*", r"input\d+"),
    ("output port buffers", "output*", r"output\d+"),
    ("scan input hold pads", "scan_in_pad_*", r"scan_in_pad_\d+"),
    ("scan input buffers", "scan_in_buffer*", r"scan_in_buffer\d*"),
    ("scan output buffers", "scan_out_buffer*", r"scan_out_buffer\w*"),
    ("scan lockup latches", "scan_lockup*", r"scan_lockup\w*"),
    ("trunk delay of the ECO", "clock_trunk_spine_eco*", r"clock_trunk_spine_eco\d+"),
    ("clock trunk, roots and delays", "clock_*", r"clock_\w+"),
    ("clock tree buffers", "clkbuf_*", r"clkbuf_\w+"),
    ("SRAM clock buffers", "macro_clock_buffer_*", r"macro_clock_buffer_\d+"),
    ("slew and load repair", "load_slew*", r"load_slew\d+"),
    ("long-wire repair", "max_length*", r"max_length\d+"),
    ("wire repair", "wire*", r"wire\d+"),
    ("setup rebuffering", "rebuffer*", r"rebuffer\d+"),
    ("setup gate remapping", "remap*", r"remap\d+"),
    ("setup load splitting", "split*", r"split\d+"),
    ("setup gate cloning", "clone*", r"clone\d+"),
    ("hold pads", "hold_pad*", r"hold_pad\d+"),
    ("hold buffers", "hold*", r"hold\d+"),
    ("spare cells", "spare_*", r"spare_\w+"),
    ("other ECO cells", "eco*", r"eco\w*"),
]
TIES = ("tie cells", "TIE* cells")
COPIES = ("copies of synthesis cells", "<synthesis name>__N")
OTHER = ("other", "listed below")


def read_def(path):
    """Instance names and masters of a DEF's COMPONENTS section."""
    text = Path(path).read_text()
    start = text.find("\nCOMPONENTS ")
    end = text.find("\nEND COMPONENTS", start)
    if start < 0 or end < 0:
        raise ValueError(f"{path}: no COMPONENTS section")
    found = re.findall(r"^\s*-\s+(\S+)\s+(\S+)", text[start:end], re.MULTILINE)
    return {name.replace("\\", ""): master for name, master in found}


def own_cells(cells, block):
    return {name: master for name, master in cells.items()
            if not master.startswith(PHYSICAL + MACROS) and master != block}


def purpose(name, master, synthesized):
    if master.startswith("TIE"):
        return TIES
    if name in synthesized:
        return None
    for label, shown, pattern in PURPOSES:
        if re.fullmatch(pattern, name):
            return label, shown
    base = re.fullmatch(r"(.+_)_\d+", name)
    if base and base.group(1) in synthesized:
        return COPIES
    return OTHER


def table(header, rows, right_from=1):
    """Aligned text table: the first columns left, the rest right."""
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("-" * width for width in widths)

    def line(row):
        cells = [str(value).ljust(width) if column < right_from else str(value).rjust(width)
                 for column, (value, width) in enumerate(zip(row, widths))]
        return "  ".join(cells).rstrip()
    return [line(header), rule] + [line(row) for row in rows[:-1]] + [rule, line(rows[-1])]


def number(value):
    return f"{value:,}" if value else ""


class Connections:
    """Nets of the final netlist: sinks of a hold buffer and the repeaters on the bus nets."""

    def __init__(self, path, block):
        module = read_netlist(path)
        self.design = Design(module, {}, "scan_out")
        self.block = block
        self.ports = {}
        for name, direction in module.ports.items():
            for bit in self.design.expression_bits(name):
                self.ports[self.design.net(bit)] = (bit, direction)

    def is_repeater(self, name, pin):
        master = self.design.master(name)
        return pin == "A" and master.startswith(REPEATERS) and (name, "Y") in self.design.connection

    def sink_kind(self, name, pin):
        master = self.design.master(name)
        if pin == "SI" or pin == "scan_in" or name.startswith("scan_lockup"):
            return "scan inputs"
        if master == self.block:
            return "slice descriptor and decision pins" if pin.split("[")[0] in BUSES else "other slice pins"
        if master.startswith(MACROS):
            return "SRAM pins"
        return "logic inputs"

    def hold_kind(self, name):
        """Kind of the inputs that a buffer's output reaches through further buffers."""
        design = self.design
        kinds = set()
        queue = [design.connection.get((name, "Y"))]
        seen = set()
        while queue:
            net = queue.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            if net in self.ports and self.ports[net][1] == "output":
                kinds.add("scan inputs" if self.ports[net][0].startswith("scan_out") else "output ports")
            for cell, pin in design.terminals.get(net, []):
                if pin == "Y":
                    continue
                if pin == "A" and design.master(cell).startswith(("BUF", "HB")):
                    queue.append(design.connection.get((cell, "Y")))
                else:
                    kinds.add(self.sink_kind(cell, pin))
        if not kinds:
            return "no load"
        return kinds.pop() if len(kinds) == 1 else "mixed"

    def driver_chain(self, net):
        """Repeaters that drive a net, back to the first other driver."""
        design = self.design
        found = []
        seen = set()
        while net is not None and net not in seen:
            seen.add(net)
            stages = [cell for cell, pin in design.terminals.get(net, [])
                      if pin == "Y" and design.master(cell).startswith(REPEATERS)]
            if len(stages) != 1:
                break
            found.append(stages[0])
            net = design.connection.get((stages[0], "A"))
        return found, net

    def load_tree(self, net):
        """Repeaters that a net feeds, out to the first other loads, and the nets they drive."""
        design = self.design
        found = []
        nets = {net}
        queue = [net]
        while queue:
            current = queue.pop()
            for cell, pin in design.terminals.get(current, []):
                if self.is_repeater(cell, pin):
                    output = design.connection[(cell, "Y")]
                    if output not in nets:
                        found.append(cell)
                        nets.add(output)
                        queue.append(output)
        return found, nets

    def repeaters(self, net, drives):
        """Repeaters on the nets of a port or pin: the tree it feeds if it drives, else the chain that drives it."""
        if drives:
            found, nets = self.load_tree(net)
        else:
            found, source = self.driver_chain(net)
            nets = {source}
        return found, nets


def hold_sessions(level_dir, holds_before, earlier, eco_holds):
    """Split the ECO's hold buffers between its two sessions, or give None.

    The first session prints how many hold cells it leaves, and the stage DEFs
    show each session numbering its new cells on from the highest number in
    the database, so the first session's buffers are the lowest of the stage.
    """
    log = level_dir / "eco" / "eco.log"
    if not eco_holds or not log.exists():
        return None
    found = re.findall(r"^eco: (\d+) hold cells by name after repair", log.read_text(), re.MULTILINE)
    if len(found) != 1:
        raise ValueError(f"{log}: no single count of hold cells after repair")
    first = int(found[0]) - holds_before
    if not 0 <= first <= len(eco_holds):
        raise ValueError(f"{log}: {found[0]} hold cells after the first session, against {holds_before} before it")
    numbers = sorted(int(name[4:]) for name in eco_holds)
    if earlier and numbers[0] <= max(int(name[4:]) for name in earlier):
        return None
    ordered = sorted(eco_holds, key=lambda name: int(name[4:]))
    return ordered[:first], ordered[first:]


def breakdown(level, build, block):
    level_dir = build / level
    synthesized = own_cells({name: master for name, (master, _) in
                             read_netlist(level_dir / "synth" / f"{level}.v").instances.items()}, block)
    stages = [(stage, level_dir / stage / f"{level}.def") for stage in STAGES
              if (level_dir / stage / f"{level}.def").exists()]
    if not stages:
        raise ValueError(f"{level_dir}: no stage DEF")
    print(f"cells: {level}: synthesis {level_dir / 'synth' / f'{level}.v'}, stages "
          f"{', '.join(stage for stage, _ in stages)}")
    placed = {}
    physical = {}
    for stage, path in stages:
        cells = read_def(path)
        placed[stage] = own_cells(cells, block)
        physical = {name: master for name, master in cells.items() if master.startswith(PHYSICAL)}
        print(f"cells: {level}: {stage}: {len(placed[stage]):,} own cells")
    last = stages[-1][0]
    final = placed[last]

    # First stage each cell appears in, and whether it lasts
    first = {}
    for stage, _ in stages:
        for name in placed[stage]:
            if name not in synthesized:
                first.setdefault(name, stage)
    rows = {}
    others = []
    for name, stage in first.items():
        master = placed[stage][name]
        label, shown = purpose(name, master, synthesized)
        row = rows.setdefault(label, {"shown": shown, "removed": 0})
        if name in final:
            row[stage] = row.get(stage, 0) + 1
        else:
            row["removed"] += 1
        if label == OTHER[0]:
            others.append(f"{name} ({master}, {stage})")
    kept = sum(1 for name in synthesized if name in final)

    # Purposes table
    names = [stage for stage, _ in stages]
    header = ["Purpose", "Names"] + [f"+{stage}" for stage in names] + ["Routed", "Removed"]
    body = [["synthesis cells", "", *[""] * len(names), number(kept), number(len(synthesized) - kept)]]
    for label in [label for label, _, _ in PURPOSES] + [TIES[0], COPIES[0], OTHER[0]]:
        if label not in rows:
            continue
        row = rows[label]
        total = sum(row.get(stage, 0) for stage in names)
        body.append([label, row["shown"], *[number(row.get(stage, 0)) for stage in names], number(total),
                     number(row["removed"])])
    added = len(final) - kept
    body.append(["own cells", "", *[number(sum(rows[label].get(stage, 0) for label in rows)) for stage in names],
                 number(len(final)), ""])
    if sum(int(row[-2].replace(",", "") or 0) for row in body[:-1]) != len(final):
        raise ValueError("the purposes do not add up to the routed cells")
    lines = [f"{level}: {len(synthesized):,} cells at synthesis, {len(final):,} in the {last} layout: "
             f"{len(synthesized) - kept:,} synthesis cells gone and {added:,} added", ""]
    lines += table(header, body, right_from=2)
    lines.append("")
    lines.append("+stage: cells that first appear in that stage's DEF and remain in the last one. "
                 "Removed: cells that appear in a stage and are gone by the last.")
    if others:
        lines.append("Other cells: " + ", ".join(sorted(others)))
    kinds = {}
    for master in physical.values():
        kind = next(prefix for prefix in PHYSICAL if master.startswith(prefix))
        kinds[kind] = kinds.get(kind, 0) + 1
    lines.append(f"Not counted: {', '.join(f'{count:,} {kind}' for kind, count in sorted(kinds.items()))} "
                 f"physical cells in the {last} DEF.")
    return lines, synthesized, placed, first, final, last, names


def hold_table(level, build, placed, first, final, names, connections):
    split = None
    holds = {name for name, stage in first.items() if re.fullmatch(r"hold(_pad)?\d+", name) and name in final}
    by_stage = {stage: sorted(name for name in holds if first[name] == stage) for stage in names}
    groups = [(f"{stage}, layout constraints", by_stage[stage]) for stage in names
              if by_stage[stage] and stage != "eco"]
    if by_stage.get("eco"):
        before = placed[names[names.index("eco") - 1]]
        numbered = [name for name in holds if re.fullmatch(r"hold\d+", name)]
        split = hold_sessions(build / level, sum(1 for name in before if name.startswith("hold")),
                              [name for name in numbered if first[name] != "eco"],
                              [name for name in numbered if first[name] == "eco"])
        if split:
            groups += [("eco, port padding and layout constraints", split[0]),
                       ("eco, shift mode", split[1])]
        else:
            groups.append(("eco, both sessions", by_stage["eco"]))

    kinds_seen = []
    counted = []
    for label, members in groups:
        kinds = {}
        for name in members:
            kind = connections.hold_kind(name)
            kinds[kind] = kinds.get(kind, 0) + 1
            if kind not in kinds_seen:
                kinds_seen.append(kind)
        counted.append((label, kinds, len(members)))
    preferred = ["scan inputs", "logic inputs", "output ports", "slice descriptor and decision pins",
                 "other slice pins", "SRAM pins", "mixed", "no load"]
    columns = [kind for kind in preferred if kind in kinds_seen]
    header = ["Stage added", "Hold buffers"] + columns
    body = [[label, number(total)] + [number(kinds.get(kind, 0)) for kind in columns]
            for label, kinds, total in counted]
    body.append(["all", number(len(holds))] + [number(sum(kinds.get(kind, 0) for _, kinds, _ in counted))
                                                for kind in columns])
    lines = [f"{level}: hold buffers by the stage that added them and the inputs they lead to", ""]
    lines += table(header, body)
    lines.append("Inputs: those that a buffer's output reaches through further buffers. Scan inputs are SI "
                 "pins, lockup latches, a slice's scan_in and the scan_out ports.")
    if split:
        lines.append(f"The eco stage's sessions are told apart by the hold cells that the first one counts "
                     f"({len(split[0])} added) and the buffers' numbering, which runs on from the first session "
                     f"into the shift session.")
    return lines


def bus_table(level, block, synthesized, final, connections):
    """Repeaters on the nets of the bus ports and of the slices' pins of the same buses."""
    design = connections.design
    module = design.module
    slices = sorted(name for name, (master, _) in module.instances.items() if master == block)
    purposes = []
    body = []
    for bus in BUSES:
        if bus not in module.ports:
            continue
        direction = module.ports[bus]
        found = set()
        port_counts = []
        port_nets = []
        for bit in design.expression_bits(bus):
            repeaters, nets = connections.repeaters(design.net(bit), direction == "input")
            found.update(repeaters)
            port_counts.append(len(repeaters))
            port_nets.append(nets)

        # Slice pins drive where the port is an output of the slice too
        pin_counts = []
        direct = 0
        pin_nets = set()
        for name in slices:
            for pin, net in design.module.instances[name][1].items():
                if pin.split("[")[0] != bus:
                    continue
                repeaters, nets = connections.repeaters(design.net(net), direction == "output")
                found.update(repeaters)
                pin_counts.append(len(repeaters))
                pin_nets |= nets | {design.net(net)}
        direct = sum(1 for nets in port_nets if nets & pin_nets)

        by_purpose = {}
        for name in found:
            found_purpose = purpose(name, final[name], synthesized)
            label = found_purpose[0] if found_purpose else "synthesis cells"
            by_purpose[label] = by_purpose.get(label, 0) + 1
            if label not in purposes:
                purposes.append(label)
        body.append((bus, direction, len(port_counts), len(pin_counts), direct, len(found),
                     port_counts, pin_counts, by_purpose))
    if not body:
        return []
    canonical = ["synthesis cells"] + [label for label, _, _ in PURPOSES] + [TIES[0], COPIES[0], OTHER[0]]
    purposes.sort(key=canonical.index)

    def spread(counts):
        return f"{min(counts)} to {max(counts)}" if counts else ""
    header = ["Bus", "Direction", "Port bits", "Slice pins", "Joined", "Repeaters", "Per port bit",
              "Per slice pin"] + purposes
    rows = [[bus, direction, number(bits), number(pins), number(direct), number(total), spread(ports), spread(pins_)]
            + [number(by_purpose.get(label, 0)) for label in purposes]
            for bus, direction, bits, pins, direct, total, ports, pins_, by_purpose in body]
    rows.append(["all", "", number(sum(row[2] for row in body)), number(sum(row[3] for row in body)),
                 number(sum(row[4] for row in body)), number(sum(row[5] for row in body)), "", ""]
                + [number(sum(row[8].get(label, 0) for row in body)) for label in purposes])
    if not slices:
        keep = [column for column, name in enumerate(header) if name not in ("Slice pins", "Joined", "Per slice pin")]
        header = [header[column] for column in keep]
        rows = [[row[column] for column in keep] for row in rows]
    lines = [f"{level}: repeaters (buffers and inverters) on the nets of the descriptor and decision ports"
             + (" and of the slices' pins of the same buses" if slices else ""), ""]
    lines += table(header, rows, right_from=2)
    lines.append("Per port bit: repeaters from an input port to the first other cells, or from the first "
                 "other driver to an output port." + (" Per slice pin: the same from the pin's side. Joined: "
                 "port bits that meet a slice pin through repeaters alone." if slices else ""))
    return lines


def main():
    parser = argparse.ArgumentParser(description="Break down the cells that layout adds to a level, by purpose")
    parser.add_argument("level", nargs="+", help="ipp_top, ipp_slice or both")
    parser.add_argument("--build", default="build", help="folder of the levels' builds")
    parser.add_argument("--block", default="ipp_slice", help="master of the hardened block in the top")
    parser.add_argument("--out", help="also write the tables to this file")
    args = parser.parse_args()

    output = [f"# generated by scripts/cell_breakdown.py {' '.join(args.level)}"]
    try:
        for level in args.level:
            build = Path(args.build)
            lines, synthesized, placed, first, final, last, names = breakdown(level, build, args.block)
            netlist = build / level / last / f"{level}.v"
            print(f"cells: {level}: reading {netlist}")
            connections = Connections(netlist, args.block)
            output += [""] + lines
            output += [""] + hold_table(level, build, placed, first, final, names, connections)
            buses = bus_table(level, args.block, synthesized, final, connections)
            if buses:
                output += [""] + buses
    except (OSError, ValueError, NetlistError) as error:
        print(f"cells: FAIL, cannot break down: {error}")
        sys.exit(2)

    print("\n".join(output))
    if args.out:
        Path(args.out).parent.mkdir(parents=True, exist_ok=True)
        Path(args.out).write_text("\n".join(output) + "\n")
        print(f"cells: tables written to {args.out}")


if __name__ == "__main__":
    main()
