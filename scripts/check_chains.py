#!/usr/bin/env python3
# Scan chain lengths and balance

import argparse
import re
import sys
from pathlib import Path

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},;:.=#])
""", re.X | re.S)

BUFFERS = ("BUF", "INV", "HB")
LATCHES = ("DLL", "DHL")
FLOPS = ("DFF", "SDF")
FLOP_OUTPUTS = ("QN", "Q")


class NetlistError(Exception):
    pass


def tokenize(text):
    tokens = []
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise NetlistError(f"line {line}: cannot read {text[position:position + 30]!r}")
        position = match.end()
        if match.lastgroup in ("space", "comment"):
            continue
        value = match.group()
        if match.lastgroup == "escaped":
            value = value[1:]
        tokens.append((match.lastgroup, value))
    return tokens


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.widths = {}
        self.instances = {}
        self.aliases = []


class Reader:
    """Structural Verilog as written by synthesis and layout: declarations, instances and assigns."""

    def __init__(self, tokens):
        self.tokens = tokens
        self.position = 0

    def peek(self):
        return self.tokens[self.position][1] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        if self.position >= len(self.tokens):
            raise NetlistError("unexpected end of file")
        value = self.tokens[self.position][1]
        if expected is not None and value != expected:
            raise NetlistError(f"expected {expected!r}, found {value!r} near token {self.position}")
        self.position += 1
        return value

    def skip_until(self, symbol):
        while self.take() != symbol:
            pass

    def modules(self):
        found = {}
        while self.peek() is not None:
            self.take("module")
            module = self.module()
            found[module.name] = module
        return found

    def module(self):
        module = Module(self.take())
        if self.peek() == "#":
            self.take()
            self.balanced("(", ")")
        if self.peek() == "(":
            self.balanced("(", ")")
        self.take(";")
        while True:
            word = self.take()
            if word == "endmodule":
                return module
            if word in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
                self.declaration(module, word)
            elif word == "assign":
                self.assign(module)
            elif word in ("parameter", "localparam", "specify", "initial", "always"):
                raise NetlistError(f"module {module.name}: {word} is not structural")
            else:
                self.instance(module, word)

    def balanced(self, opening, closing):
        self.take(opening)
        depth = 1
        while depth:
            value = self.take()
            depth += (value == opening) - (value == closing)

    def range(self):
        if self.peek() != "[":
            return None
        self.take("[")
        high = int(self.take())
        self.take(":")
        low = int(self.take())
        self.take("]")
        return high, low

    def declaration(self, module, kind):
        if self.peek() in ("wire", "reg"):
            self.take()
        bits = self.range()
        while True:
            name = self.take()
            module.widths[name] = bits
            if kind in ("input", "output", "inout"):
                module.ports[name] = kind
            separator = self.take()
            if separator == ";":
                return
            if separator != ",":
                raise NetlistError(f"module {module.name}: unexpected {separator!r} in a declaration of {name}")

    def expression(self, module):
        """Bits of a connection, most significant first."""
        value = self.take()
        if value == "{":
            bits = []
            while True:
                bits += self.expression(module)
                separator = self.take()
                if separator == "}":
                    return bits
                if separator != ",":
                    raise NetlistError(f"module {module.name}: unexpected {separator!r} in a concatenation")
        if re.fullmatch(r"\d*'.*", value):
            width = int(value.split("'")[0] or 1)
            return [f"const:{value}"] * width
        if self.peek() == "[":
            self.take("[")
            high = int(self.take())
            low = high
            if self.peek() == ":":
                self.take(":")
                low = int(self.take())
            self.take("]")
            step = 1 if low >= high else -1
            return [f"{value}[{index}]" for index in range(high, low + step, step)]
        bits = module.widths.get(value)
        if bits:
            high, low = bits
            step = 1 if low >= high else -1
            return [f"{value}[{index}]" for index in range(high, low + step, step)]
        return [value]

    def assign(self, module):
        left = self.expression(module)
        self.take("=")
        right = self.expression(module)
        self.take(";")
        if len(left) != len(right):
            raise NetlistError(f"module {module.name}: assign of {len(right)} bits to {len(left)}")
        module.aliases += zip(left, right)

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
            bits = self.expression(module) if self.peek() != ")" else []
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


def read_netlist(path):
    modules = Reader(tokenize(Path(path).read_text())).modules()
    used = {master for module in modules.values() for master, _ in module.instances.values()}
    tops = [module for module in modules if module not in used]
    if len(tops) != 1:
        raise NetlistError(f"{path} holds {len(tops)} top modules ({', '.join(tops)})")
    return modules[tops[0]]


class Design:
    def __init__(self, module, blocks, scan_out):
        self.module = module
        self.blocks = blocks

        # Join the nets that assigns tie together
        parent = {}

        def root(net):
            while parent.get(net, net) != net:
                net = parent[net]
            return net

        for left, right in module.aliases:
            parent[root(left)] = root(right)
        self.net = root

        self.terminals = {}
        self.connection = {}
        for name, (master, pins) in module.instances.items():
            for pin, net in pins.items():
                net = root(net)
                self.connection[(name, pin)] = net
                self.terminals.setdefault(net, []).append((name, pin))
        self.port_nets = {}
        for bit in self.expression_bits(scan_out):
            self.port_nets.setdefault(root(bit), []).append(bit)

    def expression_bits(self, name):
        bits = self.module.widths.get(name)
        if not bits:
            return [name]
        high, low = bits
        step = 1 if low >= high else -1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]

    def master(self, name):
        return self.module.instances[name][0]

    def is_scan_flop(self, name):
        master, pins = self.module.instances[name]
        if master in self.blocks or master.startswith(("ICG",) + LATCHES):
            return False
        return master.startswith("SDF") or "SI" in pins

    def is_flop(self, name):
        return self.is_scan_flop(name) or self.master(name).startswith(FLOPS)

    def next_stages(self, net):
        """Chain elements and scan outputs that a net reaches through buffers and inverters."""
        found = []
        ports = []
        queue = [net]
        visited = set()
        while queue:
            current = queue.pop()
            if current in visited:
                continue
            visited.add(current)
            ports += self.port_nets.get(current, [])
            for name, pin in self.terminals.get(current, []):
                master = self.master(name)
                if master in self.blocks and pin in self.blocks[master]:
                    found.append((name, pin))
                elif pin == "SI" and self.is_scan_flop(name):
                    found.append((name, pin))
                elif pin == "D" and master.startswith(LATCHES):
                    found.append((name, pin))
                elif pin == "A" and master.startswith(BUFFERS) and (name, "Y") in self.connection:
                    queue.append(self.connection[(name, "Y")])
        return found, ports

    def outputs(self, name, pin):
        master = self.master(name)
        if master in self.blocks:
            return [self.blocks[master][pin][0]]
        if master.startswith(LATCHES):
            return ["Q"]
        return [output for output in FLOP_OUTPUTS if (name, output) in self.connection]

    def trace(self, scan_in, scan_out):
        """Walk one chain; return its flops, latches, block segments and the faults met."""
        chain = {"flops": 0, "members": [], "latches": [], "blocks": [], "faults": []}
        net = self.net(scan_in)
        seen = set()
        while True:
            stages, ports = self.next_stages(net)
            if ports and not stages:
                if ports != [scan_out]:
                    chain["faults"].append(f"reaches {', '.join(ports)}, not {scan_out} alone")
                return chain
            if not stages:
                chain["faults"].append(f"stops at net {net}, which reaches no scan input")
                return chain
            if len(stages) > 1 or ports:
                listed = ", ".join([f"{name}/{pin}" for name, pin in stages[:4]] + ports[:2])
                chain["faults"].append(f"splits at net {net} into {len(stages) + len(ports)} ({listed})")
                return chain

            name, pin = stages[0]
            if name in seen:
                chain["faults"].append(f"loops at {name}")
                return chain
            seen.add(name)
            master = self.master(name)
            if master in self.blocks:
                chain["blocks"].append((name, self.blocks[master][pin][1]))
            elif master.startswith(LATCHES):
                chain["latches"].append(name)
            else:
                chain["flops"] += 1
                chain["members"].append(name)

            # A flop with both outputs in use goes on from the one that reaches a chain element
            nets = [self.connection[(name, output)] for output in self.outputs(name, pin)
                    if (name, output) in self.connection]
            if len(nets) > 1:
                nets = [candidate for candidate in nets if any(self.next_stages(candidate))]
            if len(nets) != 1:
                chain["faults"].append(f"{name} has {len(nets)} outputs that lead on")
                return chain
            net = nets[0]


def scan_pairs(module, scan_in, scan_out):
    """Pairs of chain ends: the scalar ports, or bit i of the input bus with bit i of the output bus."""
    if scan_in not in module.ports or scan_out not in module.ports:
        raise NetlistError(f"module {module.name} has no ports {scan_in} and {scan_out}")
    inputs = module.widths.get(scan_in)
    outputs = module.widths.get(scan_out)
    if inputs != outputs:
        raise NetlistError(f"ports {scan_in} and {scan_out} differ in width")
    if not inputs:
        return [(scan_in, scan_out)]
    high, low = inputs
    return [(f"{scan_in}[{index}]", f"{scan_out}[{index}]") for index in range(min(high, low), max(high, low) + 1)]


def chains_of(path, blocks, scan_in, scan_out, label):
    module = read_netlist(path)
    design = Design(module, blocks, scan_out)
    print(f"{label}: {path}: module {module.name}, {len(module.instances)} instances")
    results = []
    for start, end in scan_pairs(module, scan_in, scan_out):
        chain = design.trace(start, end)
        length = chain["flops"] + sum(length for _, length in chain["blocks"])
        results.append((start, end, length, chain))
    return design, results


def flop_groups(design, results, spare_prefix, off_chain):
    """Flops by their place in scan: spares, spares on a chain, flops left off by design, flops missing."""
    on_chain = {name for *_, chain in results for name in chain["members"]}
    flops = [name for name in design.module.instances if design.is_flop(name)]

    # Match spares on the whole flattened name, so that a register such as
    # g_lane[3].u_skid.spare_valid is not taken for one
    spares = [name for name in flops if name.startswith(spare_prefix)]
    left_off = [name for name in flops if name.split(".")[0].split("/")[0] in off_chain and name not in on_chain]
    missing = [name for name in flops
               if name not in on_chain and not name.startswith(spare_prefix) and name not in left_off]
    spares_on_chain = [name for name in spares if name in on_chain]
    scan_flops = [name for name in flops if design.is_scan_flop(name) and not name.startswith(spare_prefix)]
    return {"flops": flops, "scan": scan_flops, "spares": spares, "spares on chain": spares_on_chain,
            "left off": left_off, "missing": missing}


def flop_count(count, kind=""):
    return f"{count} {kind}{' ' if kind else ''}flop{'' if count == 1 else 's'}"


def report_flops(label, groups, spare_prefix, off_chain):
    """Print the flop counts of one module, the spares on a line of their own, and give its faults."""
    others = len(groups["flops"]) - len(groups["scan"]) - len(groups["spares"])
    scan = flop_count(len(groups["scan"]), "scan")
    line = f"check_chains: {label} holds {scan} and {flop_count(others, 'other')}"
    if off_chain:
        line += f", {len(groups['left off'])} under {', '.join(sorted(off_chain))} off the chains by design"
    print(line)
    on_chain = sorted(groups["spares on chain"])
    print(f"check_chains: {label} holds {flop_count(len(groups['spares']), 'spare')} ({spare_prefix}*), "
          f"{len(on_chain) or 'none'} on a chain")
    faults = []
    if on_chain:
        faults.append(f"{label}: {flop_count(len(on_chain), 'spare')} on a chain ({', '.join(on_chain[:4])})")
    missing = sorted(groups["missing"])
    if missing:
        faults.append(f"{label}: {flop_count(len(missing))} on no chain ({', '.join(missing[:4])})")
    return faults


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a netlist and hold them to a balance limit")
    parser.add_argument("netlist")
    parser.add_argument("--block", action="append", default=[], metavar="MASTER=NETLIST",
                        help="a hardened block whose own chain is counted where a chain passes through it")
    parser.add_argument("--chains", type=int, required=True, help="number of chains expected")
    parser.add_argument("--tolerance", type=float, default=2.0,
                        help="longest chain over the shortest, in percent of the shortest")
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--spare-prefix", default="spare_",
                        help="name prefix of spare flops, which must stand on no chain")
    parser.add_argument("--off-chain", action="append", default=[], metavar="INSTANCE",
                        help="a top-level instance whose flops are left off the chains by design")
    args = parser.parse_args()
    off_chain = set(args.off_chain)

    faults = []
    blocks = {}
    try:
        # Blocks first: each block's chains become pass-through segments
        for item in args.block:
            master, _, path = item.partition("=")
            design, results = chains_of(path, {}, args.scan_in, args.scan_out, "check_chains: block")
            blocks[master] = {}
            for start, end, length, chain in results:
                print(f"check_chains: block {master} chain {start} to {end}: {length} flops, "
                      f"lockup latches {', '.join(chain['latches']) or 'none'}")
                for fault in chain["faults"]:
                    faults.append(f"block {master} chain {start} {fault}")
                blocks[master][start] = (end, length)
            groups = flop_groups(design, results, args.spare_prefix, set())
            faults += report_flops(f"block {master}", groups, args.spare_prefix, set())

        design, results = chains_of(args.netlist, blocks, args.scan_in, args.scan_out, "check_chains")
    except (OSError, NetlistError, ValueError) as error:
        print(f"check_chains: FAIL, cannot read the netlist: {error}")
        sys.exit(2)

    # Each chain, then the flops that no chain holds and the spares
    lengths = []
    for start, end, length, chain in results:
        segments = " + ".join([str(chain["flops"])] + [f"{name} {count}" for name, count in chain["blocks"]])
        state = "broken after" if chain["faults"] else "length"
        print(f"check_chains: chain {start} to {end}: {state} {length} flops ({segments}), "
              f"lockup latches {', '.join(chain['latches']) or 'none'}")
        for fault in chain["faults"]:
            faults.append(f"chain {start} {fault}")
        if not chain["faults"]:
            lengths.append(length)
    groups = flop_groups(design, results, args.spare_prefix, off_chain)
    faults += report_flops(design.module.name, groups, args.spare_prefix, off_chain)
    if len(results) != args.chains:
        faults.append(f"{len(results)} chains, {args.chains} expected")

    # Balance over the chains that trace through
    if lengths:
        spread = 100.0 * (max(lengths) - min(lengths)) / min(lengths) if min(lengths) else float("inf")
        print(f"check_chains: {len(lengths)} chains traced, {min(lengths)} to {max(lengths)} flops, "
              f"spread {spread:.2f}% of the shortest, limit {args.tolerance}%")
        if spread > args.tolerance:
            faults.append(f"spread {spread:.2f}% is over {args.tolerance}%")
    else:
        faults.append("no chain traces through")

    for fault in faults:
        print(f"check_chains: FAIL {fault}")
    if faults:
        sys.exit(1)
    print("check_chains: PASS")


if __name__ == "__main__":
    main()
