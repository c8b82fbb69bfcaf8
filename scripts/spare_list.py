#!/usr/bin/env python3
# Spare cell list

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

from check_inputs import InputError, read_lef

PLACED = {"PLACED", "FIXED", "COVER"}


def section(text, name):
    match = re.search(r"^%s \d+ ;\n(.*?)^END %s" % (name, name), text, re.S | re.M)
    if not match:
        raise ValueError(f"no {name} section")
    return match.group(1)


def records(body):
    for record in body.split(";\n"):
        record = " ".join(record.split())
        if record.startswith("- "):
            yield record


def read_def(path):
    text = Path(path).read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not units:
        raise ValueError("no UNITS DISTANCE MICRONS line")
    scale = float(units.group(1))

    # Spare cells with their placement
    spares = {}
    for record in records(section(text, "COMPONENTS")):
        words = record.split()
        name, master = words[1], words[2]
        if not name.startswith("spare_"):
            continue
        place = re.search(r"\+ (PLACED|FIXED|COVER|UNPLACED)(?: \( (-?\d+) (-?\d+) \) (\S+))?", record)
        status = place.group(1) if place else "UNPLACED"
        spare = {"master": master, "status": status, "nets": set()}
        if status in PLACED:
            spare.update(x=int(place.group(2)) / scale, y=int(place.group(3)) / scale, orient=place.group(4))
        spares[name] = spare

    # Nets on the spares' pins, and every connection of those nets
    for record in records(section(text, "NETS")):
        net = record.split()[1]
        terminals = re.findall(r"\( (\S+) (\S+) \)", record.split(" + ")[0])
        for instance, pin in terminals:
            if instance in spares:
                spares[instance]["nets"].add(net)
                spares[instance].setdefault("pins", {})[pin] = (net, terminals)
    return spares


def mark_used(spares, lef_pins):
    """Mark each spare used or free, and list the inputs of used spares that are on no net."""
    inputs = {}
    for name, spare in spares.items():
        pins = lef_pins.get(spare["master"])
        if pins is None:
            raise ValueError(f"{name}: no LEF macro {spare['master']}")
        inputs[name] = {pin for pin, direction in pins.items() if direction == "input"}
        spare["outputs"] = sorted(pin for pin, direction in pins.items() if direction == "output")
        if not spare["outputs"]:
            raise ValueError(f"{name}: macro {spare['master']} has no output pin in the LEF")

    # A spare is used when a net on its output has any other connection. A tie
    # cell, which has no inputs, feeds the spares' inputs by design, so it
    # counts as used only when its net reaches something else.
    open_inputs = []
    for name, spare in spares.items():
        loads = []
        for pin in spare["outputs"]:
            _, terminals = spare.get("pins", {}).get(pin, (None, []))
            loads += [(instance, other) for instance, other in terminals if (instance, other) != (name, pin)]
        if not inputs[name]:
            loads = [(instance, other) for instance, other in loads if other not in inputs.get(instance, ())]
        spare["used"] = bool(loads)
        if spare["used"]:
            open_inputs += [f"{name}/{pin}" for pin in sorted(inputs[name] - set(spare.get("pins", {})))]
    return open_inputs


def cluster(name):
    """The cluster of a spare, spare_NN from spare_NN_nand2_0."""
    match = re.match(r"spare_\d+", name)
    return match.group() if match else name


def main():
    parser = argparse.ArgumentParser(description="List the spare cells of a final DEF")
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("-o", "--output", required=True, help="list to write")
    parser.add_argument("--used", action="store_true", help="add a column that tells used spares from free ones")
    parser.add_argument("--lef", nargs="+", default=[],
                        help="cell LEF files, for the spares' pin directions (with --used)")
    args = parser.parse_args()
    if args.used and not args.lef:
        parser.error("--used needs the cell LEF files (--lef)")

    print(f"spares: reading {args.def_file}")
    try:
        spares = read_def(args.def_file)
    except (OSError, ValueError) as error:
        print(f"spares: FAIL, cannot read {args.def_file}: {error}")
        sys.exit(2)
    if not spares:
        print(f"spares: FAIL, no cell named spare_* in {args.def_file}")
        sys.exit(1)
    unplaced = sorted(name for name, spare in spares.items() if spare["status"] not in PLACED)
    if unplaced:
        print(f"spares: FAIL, {len(unplaced)} spare cells unplaced: {' '.join(unplaced[:10])}")
        sys.exit(1)

    # Used spares from the pin directions of the LEF
    open_inputs = []
    if args.used:
        try:
            lef_pins = {}
            for path in args.lef:
                lef_pins.update(read_lef(path))
            open_inputs = mark_used(spares, lef_pins)
        except (OSError, ValueError, InputError) as error:
            print(f"spares: FAIL, cannot mark the used spares: {error}")
            sys.exit(2)

    # One line for each spare, the tie net last
    command = " ".join(["scripts/spare_list.py"] + sys.argv[1:])
    title = f"# Generated by {command}: name, master, x and y of the lower left corner (um), orientation, tie net"
    if args.used:
        title += (", then used (an output drives a load; for a tie cell, a load other than a spare input)"
                  " or free")
    lines = [title]
    for name in sorted(spares):
        spare = spares[name]
        ties = sorted(net for net in spare["nets"] if net.startswith("spare_"))
        tie = ",".join(ties) if ties else "-"
        line = f"{name} {spare['master']} {spare['x']:.3f} {spare['y']:.3f} {spare['orient']} {tie}"
        if args.used:
            line += " used" if spare["used"] else " free"
        lines.append(line)
    Path(args.output).write_text("\n".join(lines) + "\n")

    counts = Counter(spare["master"] for spare in spares.values())
    for master, count in sorted(counts.items()):
        print(f"spares: {master} {count}")
    print(f"spares: {len(spares)} cells, written to {args.output}")
    if not args.used:
        return

    # Used spares by master and by cluster
    used = sorted(name for name, spare in spares.items() if spare["used"])
    used_masters = Counter(spares[name]["master"] for name in used)
    for master, count in sorted(used_masters.items()):
        print(f"spares: used {master} {count} of {counts[master]}")
    clusters = Counter(cluster(name) for name in spares)
    used_clusters = Counter(cluster(name) for name in used)
    for name, count in sorted(used_clusters.items()):
        print(f"spares: used in {name} {count} of {clusters[name]}")
    listed = f" ({' '.join(used)})" if used else ""
    print(f"spares: {len(used)} used, {len(spares) - len(used)} free, "
          f"in {len(used_clusters)} of {len(clusters)} clusters{listed}")
    if open_inputs:
        plural = "" if len(open_inputs) == 1 else "s"
        print(f"spares: FAIL, {len(open_inputs)} input{plural} of used spares on no net: {' '.join(open_inputs)}")
        sys.exit(1)


if __name__ == "__main__":
    main()
