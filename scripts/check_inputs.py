#!/usr/bin/env python3
# Open cell inputs

import argparse
import fnmatch
import gzip
import re
import sys
from collections import Counter
from pathlib import Path

from check_chains import NetlistError, Reader, tokenize

# The lookaheads only let the scan skip quickly to the characters that can start a token
LIBERTY = re.compile(r"""
    (?=[")}{/db])
    (?: "[^"]*"
      | (?P<header>\)\s*\{)
      | (?P<open>\{)
      | (?P<close>\})
      | /\*.*?\*/
      | \b(?P<attribute>direction|bus_type|bit_from|bit_to)\s*:\s*"?(?P<value>[\w.]+)"?\s*;)
""", re.X | re.S)
NAMED_GROUP = re.compile(r"(?=[lcpbt])\b(library|cell|pin|bus|type)[ \t]*\(([^(){};]*)\)\s*\{")

DRIVING = ("output", "inout")
DIRECTIONS = ("input", "output", "inout", "internal")
SUPPLIES = ("supply0", "supply1")


class InputError(Exception):
    pass


def read_liberty(path):
    """Pin directions of each cell of one Liberty file, with bus pins taken bit by bit."""
    opener = gzip.open if str(path).endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = handle.read()

    # Walk the groups, keeping the attributes of those that name a pin
    cells = {}
    types = {}
    stack = []
    found_library = False
    groups = {}
    for match in NAMED_GROUP.finditer(text):
        groups[match.end()] = (match.group(1), [word.strip().strip('"') for word in match.group(2).split(",")])
    for match in LIBERTY.finditer(text):
        token = match.lastgroup
        if token is None:
            continue
        if token == "header":
            kind, names = groups.get(match.end(), ("", []))
            found_library |= kind == "library" and not stack
            stack.append({"kind": kind, "names": names, "attributes": {}, "pins": {}})
        elif token == "open":
            stack.append({"kind": "", "names": [], "attributes": {}, "pins": {}})
        elif token == "value":
            if not stack:
                raise InputError(f"{path}: {match.group('attribute')} outside a group")
            stack[-1]["attributes"][match.group("attribute")] = match.group("value")
        else:
            if not stack:
                raise InputError(f"{path}: unmatched closing brace at character {match.start()}")
            group = stack.pop()
            kind = group["kind"]
            if kind not in ("type", "pin", "bus", "cell") or not stack:
                continue
            parent = stack[-1]
            if kind == "type":
                types[group["names"][0]] = group["attributes"]
            elif kind == "cell":
                cells[group["names"][0]] = group["pins"]
            elif parent["kind"] in ("cell", "bus"):
                parent["pins"].update(pin_directions(path, group, types))
    if stack:
        raise InputError(f"{path}: {len(stack)} groups left open at the end")
    if not found_library:
        raise InputError(f"{path}: no library group")
    return cells


def pin_directions(path, group, types):
    direction = group["attributes"].get("direction")
    if group["kind"] == "pin":
        if direction not in DIRECTIONS:
            raise InputError(f"{path}: pin {group['names'][0]} has direction {direction}")
        return {name: direction for name in group["names"]}

    # Bits of a bus, each with the bus's direction unless a pin group of its own says otherwise
    bus_type = types.get(group["attributes"].get("bus_type"))
    if bus_type is None or "bit_from" not in bus_type or "bit_to" not in bus_type:
        raise InputError(f"{path}: bus {group['names'][0]} has no known bus_type")
    first, last = int(bus_type["bit_from"]), int(bus_type["bit_to"])
    bits = {}
    for index in range(min(first, last), max(first, last) + 1):
        if direction not in DIRECTIONS:
            raise InputError(f"{path}: bus {group['names'][0]} has direction {direction}")
        bits[f"{group['names'][0]}[{index}]"] = direction
    bits.update(group["pins"])
    return bits


def read_lef(path):
    """Pins of each macro of a LEF file, with their directions, or "power" for a power or ground pin."""
    macros = {}
    macro = pin = None
    properties = False
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        if not words:
            continue

        # Skip property definitions, which may name MACRO as an object type
        if words[0] == "PROPERTYDEFINITIONS":
            properties = True
        if properties:
            properties = words != ["END", "PROPERTYDEFINITIONS"]
            continue

        if words[0] == "MACRO" and macro is None:
            if len(words) < 2:
                raise InputError(f"{path} line {number}: MACRO without a name")
            macro = words[1]
            macros[macro] = {}
        elif macro is None:
            continue
        elif words[0] == "PIN" and pin is None:
            pin = {"name": words[1], "direction": None, "use": "SIGNAL"}
        elif words[0] == "DIRECTION" and pin is not None:
            pin["direction"] = words[1].lower()
        elif words[0] == "USE" and pin is not None:
            pin["use"] = words[1]
        elif words[0] == "END" and len(words) > 1:
            if pin is not None and words[1] == pin["name"]:
                power = pin["use"] in ("POWER", "GROUND")
                macros[macro][pin["name"]] = "power" if power else pin["direction"]
                pin = None
            elif pin is None and words[1] == macro:
                macro = None
    if macro is not None:
        raise InputError(f"{path}: macro {macro} has no END")
    return macros


class ConnectionReader(Reader):
    """The project's netlist reader, but a pin with an empty connection stays, on net '', and supplies are kept."""

    def declaration(self, module, kind):
        before = set(module.widths)
        super().declaration(module, kind)
        if kind in SUPPLIES:
            module.supplies = getattr(module, "supplies", []) + sorted(set(module.widths) - before)

    def instance(self, module, master):
        if self.peek() == "#":
            self.take()
            self.balanced("(", ")")
        name = self.take()
        self.take("(")
        pins = {}
        while self.peek() != ")":
            self.take(".")
            pin = self.take()
            self.take("(")
            bits = self.expression(module) if self.peek() != ")" else [""]
            self.take(")")
            if len(bits) == 1:
                pins[pin] = bits[0]
            else:
                for offset, bit in enumerate(bits):
                    pins[f"{pin}[{len(bits) - 1 - offset}]"] = bit
            if self.peek() == ",":
                self.take()
        self.take(")")
        self.take(";")
        module.instances[name] = (master, pins)


def read_flat_netlist(path):
    modules = ConnectionReader(tokenize(Path(path).read_text())).modules()
    if len(modules) != 1:
        names = ", ".join(sorted(modules)[:5])
        raise NetlistError(f"{path} holds {len(modules)} modules ({names}), not one flat module")
    return next(iter(modules.values()))


def bits_of(module, name):
    bits = module.widths.get(name)
    if not bits:
        return [name]
    high, low = bits
    step = 1 if low >= high else -1
    return [f"{name}[{index}]" for index in range(high, low + step, step)]


def power_pins(macros, master):
    return {pin for pin, direction in macros.get(master, {}).items() if direction == "power"}


def is_constant(net):
    return net.startswith("const:")


def check(module, cells, macros, physical):
    """Faults of the netlist's input pins, and the counts for the summary."""
    parent = {}

    def root(net):
        while parent.get(net, net) != net:
            net = parent[net]
        return net

    for left, right in module.aliases:
        parent[root(left)] = root(right)

    # Drivers: input ports, supplies, good constants and cell outputs
    faults = []
    counts = Counter()
    driven = set()
    for port, kind in module.ports.items():
        if kind in ("input", "inout"):
            for bit in bits_of(module, port):
                driven.add(root(bit))
                counts["input port bits"] += 1
    for supply in getattr(module, "supplies", []):
        for bit in bits_of(module, supply):
            driven.add(root(bit))
    for left, right in module.aliases:
        for net in (left, right):
            if is_constant(net) and not re.search(r"[xXzZ?]", net):
                driven.add(root(net))

    physical_only = Counter()
    for name, (master, pins) in module.instances.items():
        if master in cells:
            for pin, net in pins.items():
                if cells[master].get(pin) in DRIVING and net:
                    driven.add(root(net))
                    counts["cell outputs"] += 1
                if is_constant(net) and not re.search(r"[xXzZ?]", net):
                    driven.add(root(net))
            continue

        # A master without Liberty passes only as a physical cell with nothing on a signal pin
        listed = any(fnmatch.fnmatchcase(master, pattern) for pattern in physical)
        signal_pins = sorted(pin for pin, direction in macros.get(master, {}).items() if direction != "power")
        if listed or (master in macros and not signal_pins):
            physical_only[master] += 1
            connected = sorted(set(pins) - power_pins(macros, master))
            if connected:
                faults.append(f"{name} ({master}) is a physical cell with connections on {', '.join(connected)}")
        elif master in macros:
            faults.append(f"{name} ({master}) has no Liberty, and its LEF has signal pins "
                          f"({', '.join(signal_pins[:6])})")
        else:
            faults.append(f"{name} ({master}) is of a master found in no Liberty or LEF file read")

    # Every input pin of a cell on a driven net
    constants = Counter()
    for name, (master, pins) in sorted(module.instances.items()):
        if master not in cells:
            continue
        for pin in sorted(set(pins) - set(cells[master]) - power_pins(macros, master)):
            faults.append(f"{name}/{pin} ({master}) is not a pin of the master")
        for pin, direction in sorted(cells[master].items()):
            if direction != "input":
                continue
            counts["input pins"] += 1
            net = pins.get(pin)
            if net is None:
                faults.append(f"{name}/{pin} ({master}) is not connected")
            elif net == "":
                faults.append(f"{name}/{pin} ({master}) has an empty connection")
            elif is_constant(net) and re.search(r"[xXzZ?]", net):
                faults.append(f"{name}/{pin} ({master}) is tied to {net[6:]}")
            elif root(net) not in driven:
                faults.append(f"{name}/{pin} ({master}) is on net {net}, which has no driver")
            elif is_constant(root(net)) or is_constant(net):
                constants[net[6:] if is_constant(net) else root(net)[6:]] += 1
    counts["instances"] = len(module.instances)
    counts["physical"] = sum(physical_only.values())
    return faults, counts, constants, physical_only


def main():
    parser = argparse.ArgumentParser(description="Fail on a cell input pin that is open or on a net without a driver")
    parser.add_argument("netlist", help="flat gate netlist")
    parser.add_argument("--lib", nargs="+", required=True, help="Liberty files of the cells and macros")
    parser.add_argument("--lef", nargs="*", default=[], help="LEF files, to pass masters without Liberty "
                        "that have no signal pins (fill, tap, decap)")
    parser.add_argument("--physical", nargs="*", default=[], metavar="PATTERN",
                        help="masters without signal pins, taken as physical cells without LEF")
    args = parser.parse_args()

    missing = [path for path in [args.netlist] + args.lib + args.lef if not Path(path).is_file()]
    if missing:
        print(f"check_inputs: FAIL, missing {' '.join(missing)}")
        sys.exit(2)

    try:
        print(f"check_inputs: reading {len(args.lib)} Liberty files")
        cells = {}
        for path in args.lib:
            found = read_liberty(path)
            if not found:
                raise InputError(f"{path}: no cells")
            print(f"check_inputs: {Path(path).name}: {len(found)} cells")
            cells.update(found)
        macros = {}
        for path in args.lef:
            macros.update(read_lef(path))
        print(f"check_inputs: {len(cells)} cells with Liberty, {len(macros)} LEF macros from {len(args.lef)} files")

        print(f"check_inputs: reading {args.netlist}")
        module = read_flat_netlist(args.netlist)
    except NetlistError as error:
        print(f"check_inputs: FAIL, cannot read {args.netlist}: {error}")
        sys.exit(2)
    except (OSError, EOFError, UnicodeDecodeError, InputError) as error:
        print(f"check_inputs: FAIL, cannot read the inputs: {error}")
        sys.exit(2)
    if not module.instances:
        print(f"check_inputs: FAIL, module {module.name} has no instances")
        sys.exit(2)
    print(f"check_inputs: module {module.name}, {len(module.instances)} instances, {len(module.ports)} ports")

    faults, counts, constants, physical_only = check(module, cells, macros, args.physical)

    # Report the drivers, constants and physical cells, then each fault
    print(f"check_inputs: drivers: {counts['cell outputs']} cell outputs, {counts['input port bits']} input port bits")
    if constants:
        for value, count in sorted(constants.items()):
            print(f"check_inputs: constant {value} on {count} input pin{'' if count == 1 else 's'}")
    else:
        print("check_inputs: constants: none")
    for master, count in sorted(physical_only.items()):
        print(f"check_inputs: physical cell {master} {count}")
    for fault in faults:
        print(f"check_inputs: {fault}")

    summary = (f"{counts['input pins']} input pins of {counts['instances']} instances "
               f"({counts['physical']} physical), {sum(constants.values())} on constants")
    if faults:
        print(f"check_inputs: FAIL, {len(faults)} fault{'' if len(faults) == 1 else 's'}; {summary}")
        sys.exit(1)
    print(f"check_inputs: PASS, {summary}, all on driven nets")


if __name__ == "__main__":
    main()
