#!/usr/bin/env python3
# Cell counts and threshold flavour shares

import argparse
import re
import sys
from pathlib import Path

FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")


def masters_of_netlist(text):
    keywords = {"module", "input", "output", "inout", "wire", "assign", "reg", "endmodule"}
    pattern = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$.\[\]]*)\s*\(", re.MULTILINE)
    return [match.group(1) for match in pattern.finditer(text) if match.group(1) not in keywords]


def masters_of_def(text):
    start = text.find("\nCOMPONENTS ")
    end = text.find("\nEND COMPONENTS", start)
    if start < 0 or end < 0:
        raise ValueError("no COMPONENTS section")
    return re.findall(r"^\s*-\s+\S+\s+(\S+)", text[start:end], re.MULTILINE)


def count(path):
    text = Path(path).read_text()
    masters = masters_of_def(text) if path.endswith(".def") else masters_of_netlist(text)

    counts = {"cells": 0, "flops": 0, "latches": 0, "gates": 0, "others": {}}
    counts.update({name: 0 for name in FLAVOURS.values()})
    for master in masters:
        match = re.match(r"^(\w+?)_ASAP7_75t_(SL|L|R)$", master)
        if not match:
            counts["others"][master] = counts["others"].get(master, 0) + 1
            continue
        base = match.group(1)
        if base.startswith(PHYSICAL):
            continue
        counts["cells"] += 1
        counts[FLAVOURS[match.group(2)]] += 1
        if base.startswith(("DFF", "SDF")):
            counts["flops"] += 1
        elif base.startswith(("DHL", "DLL")):
            counts["latches"] += 1
        elif base.startswith("ICG"):
            counts["gates"] += 1
    return counts


def report(label, counts):
    shares = {name: 100.0 * counts[name] / counts["cells"] for name in FLAVOURS.values()}
    print(f"cells: {label}: {counts['cells']} cells, {counts['flops']} flops, {counts['latches']} latches, "
          f"{counts['gates']} clock gates")
    print("cells: " + ", ".join(f"{name} {counts[name]} ({shares[name]:.1f}%)" for name in FLAVOURS.values()))
    return shares["SLVT"]


def main():
    parser = argparse.ArgumentParser(description="Count the cells of a netlist or DEF")
    parser.add_argument("design")
    parser.add_argument("--slvt-limit", type=float, help="fail above this share of SLVT cells, in percent")
    parser.add_argument("--block", action="append", default=[], metavar="MASTER=DESIGN",
                        help="count a hardened block's own netlist or DEF into every instance of it")
    args = parser.parse_args()

    try:
        counts = count(args.design)
        blocks = {}
        for item in args.block:
            master, _, path = item.partition("=")
            blocks[master] = (path, count(path))
    except (OSError, ValueError) as error:
        print(f"cells: FAIL, cannot read the design: {error}")
        sys.exit(2)

    # A design without standard cells has no share to give
    empty = [path for path, found in [(args.design, counts)] + list(blocks.values()) if found["cells"] == 0]
    if empty:
        print(f"cells: FAIL, no standard cells found in {', '.join(empty)}")
        sys.exit(2)

    shares = [(args.design, report(args.design, counts))]
    others = counts["others"]
    if others:
        print("cells: macros and blocks: " + ", ".join(f"{name} {others[name]}" for name in sorted(others)))

    # Whole design: each block's cells once for every instance of it
    if blocks:
        total = {name: counts[name] for name in ("cells", "flops", "latches", "gates", *FLAVOURS.values())}
        for master, (path, block) in blocks.items():
            instances = others.get(master, 0)
            if instances == 0:
                print(f"cells: FAIL, {args.design} holds no instance of {master}")
                sys.exit(2)
            shares.append((path, report(path, block)))
            for name in total:
                total[name] += instances * block[name]
        shares.append(("whole design", report("whole design", total)))

    if args.slvt_limit is not None:
        over = [(label, share) for label, share in shares if share > args.slvt_limit]
        for label, share in over:
            print(f"cells: FAIL, SLVT share {share:.1f}% of {label} is over {args.slvt_limit}%")
        if over:
            sys.exit(1)
        print(f"cells: SLVT within {args.slvt_limit}%")


if __name__ == "__main__":
    main()
