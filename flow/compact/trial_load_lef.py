#!/usr/bin/env python3
# Point load of a slice for the grid trial

import argparse
import re
from pathlib import Path

LOAD_WIDTH = 0.216


def main():
    parser = argparse.ArgumentParser(description="Write a narrow load that takes a slice's current at its middle")
    parser.add_argument("--slice-lef", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # The load spans the slice's height and touches each supply strap at its middle
    text = Path(args.slice_lef).read_text()
    width, height = (float(v) for v in re.search(r"SIZE\s+(\S+)\s+BY\s+(\S+)", text).groups())
    lines = ["VERSION 5.8 ;", 'BUSBITCHARS "[]" ;', 'DIVIDERCHAR "/" ;', "",
             "MACRO trial_load", "  CLASS BLOCK ;", "  ORIGIN 0 0 ;",
             f"  SIZE {LOAD_WIDTH:.3f} BY {height:.3f} ;"]
    for net, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        body = re.search(rf"PIN {net}\b(.*?)END {net}\b", text, re.S).group(1)
        lines += [f"  PIN {net}", "    DIRECTION INOUT ;", f"    USE {use} ;", "    PORT", "      LAYER M6 ;"]
        for y0, y1 in re.findall(r"RECT\s+\S+\s+(\S+)\s+\S+\s+(\S+)\s*;", body):
            lines.append(f"        RECT  0 {y0} {LOAD_WIDTH:.3f} {y1} ;")
        lines += ["    END", f"  END {net}"]
    lines += ["END trial_load", "", "END LIBRARY", ""]
    Path(args.out).write_text("\n".join(lines))
    print(f"trial load: {LOAD_WIDTH} x {height} um for a slice {width} um wide, written to {args.out}")


if __name__ == "__main__":
    main()
