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
    start = text.index("\nCOMPONENTS ")
    end = text.index("\nEND COMPONENTS", start)
    return re.findall(r"^\s*-\s+\S+\s+(\S+)", text[start:end], re.MULTILINE)


def main():
    parser = argparse.ArgumentParser(description="Count the cells of a netlist or DEF")
    parser.add_argument("design")
    parser.add_argument("--slvt-limit", type=float, help="fail above this share of SLVT cells, in percent")
    args = parser.parse_args()

    text = Path(args.design).read_text()
    masters = masters_of_def(text) if args.design.endswith(".def") else masters_of_netlist(text)

    cells = 0
    flops = 0
    latches = 0
    gates = 0
    macros = 0
    flavours = {name: 0 for name in FLAVOURS.values()}
    for master in masters:
        match = re.match(r"^(\w+?)_ASAP7_75t_(SL|L|R)$", master)
        if not match:
            macros += 1
            continue
        base = match.group(1)
        if base.startswith(PHYSICAL):
            continue
        cells += 1
        flavours[FLAVOURS[match.group(2)]] += 1
        if base.startswith(("DFF", "SDF")):
            flops += 1
        elif base.startswith(("DHL", "DLL")):
            latches += 1
        elif base.startswith("ICG"):
            gates += 1

    shares = {name: 100.0 * count / max(cells, 1) for name, count in flavours.items()}
    print(f"cells: {args.design}: {cells} cells, {flops} flops, {latches} latches, {gates} clock gates, {macros} macros")
    print("cells: " + ", ".join(f"{name} {flavours[name]} ({shares[name]:.1f}%)" for name in FLAVOURS.values()))
    if args.slvt_limit is not None and shares["SLVT"] > args.slvt_limit:
        print(f"cells: FAIL, SLVT share {shares['SLVT']:.1f}% is over {args.slvt_limit}%")
        sys.exit(1)


if __name__ == "__main__":
    main()
