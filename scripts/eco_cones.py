#!/usr/bin/env python3
# Functional ECO cones

import argparse
import gzip
import hashlib
import json
import re
import sys
from pathlib import Path

import numpy

from check_chains import NetlistError, read_netlist

# Cells whose outputs start a cone: registers, latches, clock gates and macros
SEQUENTIAL = ("DFF", "SDF", "DHL", "DLL", "ICG", "fakeram")
OUTPUT_PINS = ("Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L")
REGISTER_INPUTS = ("D",)


WORDS = 64


class EcoError(Exception):
    pass


def cell_kind(master):
    return master


def read_functions(paths):
    """Output functions of every cell in the Liberty files, as functions of numpy words."""
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as file:
            for line in file:
                match = re.match(r"\s*(cell|pin)\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
                if match:
                    if match.group(1) == "cell":
                        cell, pin = match.group(2), None
                    else:
                        pin = match.group(2)
                    continue
                match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                if match and cell and pin:
                    functions[(cell, pin)] = compile_function(match.group(1))
    return functions


def compile_function(text):
    expression = re.sub(r"[A-Za-z_]\w*", lambda name: f"inputs[{name.group()!r}]", text)
    expression = expression.replace("!", "~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"\b0\b", "ZERO", re.sub(r"\b1\b", "ONE", expression))
    code = compile(expression, text, "eval")
    return lambda inputs: eval(code, {"ZERO": ZERO, "ONE": ONE}, {"inputs": inputs})


ZERO = numpy.zeros(WORDS, dtype=numpy.uint64)
ONE = ~ZERO


def leaf_words(leaf):
    if leaf[0] == "const":
        return ONE if leaf[1] == "1" else ZERO
    seed = int(hashlib.sha1(repr(leaf).encode()).hexdigest()[:15], 16)
    return numpy.random.default_rng(seed).integers(0, 2**63, size=WORDS, dtype=numpy.uint64) * 2 + (seed & 1)


def is_sequential(master):
    return master.startswith(SEQUENTIAL)


def is_output(master, pin):
    if master.startswith("fakeram"):
        return pin.startswith("rd_out")
    return pin in OUTPUT_PINS


class Netlist:
    """One flat module with the driver and loads of each net."""

    def __init__(self, path, top):
        self.module = read_netlist(Path(path))
        if self.module.name != top:
            raise EcoError(f"{path}: top module is {self.module.name}, not {top}")
        parent = {}

        def root(net):
            while parent.get(net, net) != net:
                net = parent[net]
            return net

        for left, right in self.module.aliases:
            parent[root(left)] = root(right)
        self.net = root
        self.driver = {}
        self.pins = {}
        for name, (master, pins) in self.module.instances.items():
            for pin, net in pins.items():
                net = root(net)
                self.pins[(name, pin)] = net
                if is_output(master, pin):
                    if net in self.driver:
                        raise EcoError(f"{path}: net {net} has two drivers")
                    self.driver[net] = (name, pin)
        self.inputs = set()
        for port, kind in self.module.ports.items():
            bits = self.module.widths.get(port)
            names = [port] if not bits else [f"{port}[{index}]" for index in range(min(bits), max(bits) + 1)]
            if kind == "input":
                self.inputs.update(root(name) for name in names)
        self.memo = {}

    def master(self, name):
        return self.module.instances[name][0]

    def registers(self):
        return sorted(name for name, (master, _) in self.module.instances.items()
                      if master.startswith(("DFF", "SDF")))

    def leaf(self, net):
        """What starts the net, when no cone cell drives it."""
        if net.startswith("const:"):
            return ("const", net.split("'")[-1][-1])
        if net in self.inputs:
            return ("port", net)
        driver = self.driver.get(net)
        if driver is None:
            return ("open", net)
        name, pin = driver
        if is_sequential(self.master(name)):
            return ("cell", name, pin)
        return None

    def values(self, functions, leaf_values):
        """Value of every net for the random words that leaf_values gives each leaf."""
        values = {}
        order = []
        for net in self.driver:
            pending = [net]
            while pending:
                current = pending[-1]
                if current in values:
                    pending.pop()
                    continue
                leaf = self.leaf(current)
                if leaf is not None:
                    values[current] = leaf_values(leaf)
                    pending.pop()
                    continue
                name, pin = self.driver[current]
                master, pins = self.module.instances[name]
                inputs = {input_pin: self.net(input_net) for input_pin, input_net in pins.items()
                          if not is_output(master, input_pin)}
                missing = [input_net for input_net in inputs.values() if input_net not in values]
                if missing:
                    if len(pending) > 200000:
                        raise EcoError(f"combinational loop near {current}")
                    pending += missing
                    continue
                function = functions.get((cell_kind(master), pin))
                if function is None:
                    raise EcoError(f"no function for {master}/{pin}")
                values[current] = function({input_pin: values[input_net] for input_pin, input_net in inputs.items()})
                pending.pop()
        return values

    def register_inputs(self, name):
        master, pins = self.module.instances[name]
        return {pin: self.net(net) for pin, net in pins.items() if not is_output(master, pin)}

    def cone(self, nets):
        """Cells that drive the nets, down to leaves, and the leaves they read."""
        cells = {}
        leaves = {}
        pending = list(nets)
        while pending:
            net = pending.pop()
            leaf = self.leaf(net)
            if leaf is not None:
                leaves[net] = leaf
                continue
            name, _ = self.driver[net]
            if name in cells:
                continue
            master, pins = self.module.instances[name]
            cells[name] = (master, {pin: self.net(net) for pin, net in pins.items()})
            pending += [self.net(net) for pin, net in pins.items() if not is_output(master, pin)]
        return cells, leaves


def tcl_value(value):
    if isinstance(value, dict):
        return "{" + " ".join(f"{tcl_value(key)} {tcl_value(item)}" for key, item in value.items()) + "}"
    if isinstance(value, list):
        return "{" + " ".join(tcl_value(item) for item in value) + "}"
    text = str(value)
    if re.search(r"[{}\\\s]", text):
        raise EcoError(f"cannot quote {text!r} for Tcl")
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser(description="Find the registers whose next state differs between two "
                                     "synthesized netlists, and the new netlist's cones that feed them")
    parser.add_argument("--old", required=True, help="synthesized netlist of the frozen design")
    parser.add_argument("--new", required=True, help="synthesized netlist of the changed design")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True, help="JSON file of the changed registers and their cones")
    parser.add_argument("--lib", nargs="+", required=True, help="Liberty files of the cells")
    parser.add_argument("--max-cells", type=int, default=100, help="fail above this many cone cells")
    arguments = parser.parse_args()

    try:
        print(f"eco: reading {arguments.old}")
        old = Netlist(arguments.old, arguments.top)
        print(f"eco: reading {arguments.new}")
        new = Netlist(arguments.new, arguments.top)
    except (NetlistError, EcoError, OSError) as error:
        print(f"eco: FAIL {error}")
        return 1

    # Compare each register's inputs by simulation of the same random words
    # at every register output, macro output and input port of both netlists
    functions = read_functions(arguments.lib)
    old_values = old.values(functions, leaf_words)
    new_values = new.values(functions, leaf_words)
    old_registers = set(old.registers())
    new_registers = set(new.registers())
    added = sorted(new_registers - old_registers)
    removed = sorted(old_registers - new_registers)
    changed = {}
    for name in sorted(old_registers & new_registers):
        old_inputs = old.register_inputs(name)
        new_inputs = new.register_inputs(name)
        for pin in sorted(new_inputs):
            if pin not in old_inputs:
                changed.setdefault(name, []).append(pin)
                continue
            old_words = old_values.get(old_inputs[pin], leaf_words(old.leaf(old_inputs[pin]) or ("open",)))
            new_words = new_values.get(new_inputs[pin], leaf_words(new.leaf(new_inputs[pin]) or ("open",)))
            if not numpy.array_equal(old_words, new_words):
                changed.setdefault(name, []).append(pin)
    print(f"eco: {len(new_registers)} registers, {len(changed)} with changed inputs over "
          f"{WORDS * 64} random vectors, {len(added)} added, {len(removed)} removed")
    if added or removed:
        print(f"eco: FAIL registers added {added[:5]} or removed {removed[:5]}; a cone copy can't add or remove registers")
        return 1
    if not changed:
        print("eco: FAIL no register changed")
        return 1

    # Cones of the changed pins in the new netlist
    targets = [(name, pin, new.register_inputs(name)[pin]) for name, pins in changed.items() for pin in pins]
    cells, leaves = new.cone([net for _, _, net in targets])
    for name, pin, _ in targets:
        print(f"eco: changed {name}/{pin}")
    for net, leaf in sorted(leaves.items()):
        if leaf[0] == "open":
            print(f"eco: FAIL cone reads undriven net {net}")
            return 1
    print(f"eco: cone of {len(cells)} cells reading {len(leaves)} leaves")
    if len(cells) > arguments.max_cells:
        print(f"eco: FAIL {len(cells)} cone cells exceed {arguments.max_cells}")
        return 1

    record = {
        "targets": [{"register": name, "pin": pin, "net": net} for name, pin, net in targets],
        "cells": [{"name": name, "master": master, "pins": pins} for name, (master, pins) in sorted(cells.items())],
        "leaves": [{"net": net, "kind": leaf[0], "from": list(leaf[1:])} for net, leaf in sorted(leaves.items())],
    }
    Path(arguments.out).write_text(json.dumps(record, indent=1) + "\n")
    print(f"eco: wrote {arguments.out}")

    # The same as a Tcl dictionary, for the layout scripts
    tcl = Path(arguments.out).with_suffix(".tcl")
    tcl.write_text(f"# Generated by scripts/eco_cones.py from {arguments.old} and {arguments.new}\n"
                   + tcl_value(record) + "\n")
    print(f"eco: wrote {tcl}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
