#!/usr/bin/env python3
# Stand-in slice abstract for the grid trial

import argparse
import re
from pathlib import Path

MARGIN_X = 1.08
MARGIN_SOUTH = 2.16
MARGIN_NORTH = 1.08


def strap_rows(core_y0, core_y1, width, spacing, pitch, offset):
    """Lower edges of the VDD and VSS straps that fit inside the core."""
    rows = {"VDD": [], "VSS": []}
    y = core_y0 + offset
    while y + 2 * width + spacing <= core_y1 + 1e-6:
        rows["VDD"].append(y)
        rows["VSS"].append(y + width + spacing)
        y += pitch
    return rows


def main():
    parser = argparse.ArgumentParser(description="Write a slice abstract of a new outline for the grid trial")
    parser.add_argument("--template", required=True, help="a routed slice's abstract")
    parser.add_argument("--size", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--m6", nargs=4, type=float, default=[0.288, 0.096, 5.4, 0.513],
                        metavar=("WIDTH", "SPACING", "PITCH", "OFFSET"))
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = Path(args.template).read_text()
    old_w, old_h = (float(v) for v in re.search(r"SIZE\s+(\S+)\s+BY\s+(\S+)", text).groups())
    new_w, new_h = args.size

    # Move each signal pin with its edge: x scales, north pins follow the top edge
    def move(match):
        x0, y0, x1, y1 = (float(v) for v in match.group(2, 3, 4, 5))
        scale = new_w / old_w
        cx = (x0 + x1) / 2 * scale
        half = (x1 - x0) / 2
        if y0 > old_h / 2:
            y0, y1 = new_h - (old_h - y0), new_h - (old_h - y1)
        return f"{match.group(1)}{cx - half:.3f} {y0:.3f} {cx + half:.3f} {y1:.3f} ;"

    head, rest = text.split("  PIN VDD", 1)
    head = re.sub(r"SIZE\s+\S+\s+BY\s+\S+", f"SIZE {new_w:.3f} BY {new_h:.3f}", head)
    head = re.sub(r"(RECT\s+)(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", lambda m: move(m), head)

    # Supply straps on M6 across the core, as the slice's grid draws them
    width, spacing, pitch, offset = args.m6
    rows = strap_rows(MARGIN_SOUTH, new_h - MARGIN_NORTH, width, spacing, pitch, offset)
    supply = []
    for net, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        supply.append(f"  PIN {net}\n    DIRECTION INOUT ;\n    USE {use} ;\n    PORT\n      LAYER M6 ;")
        for y in rows[net]:
            supply.append(f"        RECT  {MARGIN_X:.3f} {y:.3f} {new_w - MARGIN_X:.3f} {y + width:.3f} ;")
        supply.append(f"    END\n  END {net}")

    # Obstruct every layer up to M6 over the outline
    layers = re.findall(r"^\s+LAYER (\S+) ;\n\s+RECT\s+0 0 \S+ \S+ ;", rest.split("OBS", 1)[1], re.M)
    obs = ["  OBS"] + [f"    LAYER {layer} ;\n     RECT  0 0 {new_w:.3f} {new_h:.3f} ;" for layer in layers] + ["  END"]
    out = head + "\n".join(supply) + "\n" + "\n".join(obs) + "\nEND ipp_slice\n\nEND LIBRARY\n"
    Path(args.out).write_text(out)
    print(f"trial slice: {new_w} x {new_h} um, {len(rows['VDD'])} VDD and {len(rows['VSS'])} VSS straps "
          f"at {pitch} um on M6, written to {args.out}")


if __name__ == "__main__":
    main()
