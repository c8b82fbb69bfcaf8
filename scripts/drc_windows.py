#!/usr/bin/env python3
# DRC windows covered by sign-off runs

import argparse
import json
import math
import re
import sys
from pathlib import Path

import klayout.db as db

WINDOW_UM = 10.0
CLIPPED_LAYERS = (45, 55)


def windows_of(folder):
    """Grid cells (column, row) of the windows that one drc run checked.

    Each window's GDS holds the die's outline and the shapes that reach the
    window. The die is cut into windows of about 10 um.
    """
    files = sorted(Path(folder).glob("window*.gds"), key=lambda path: int(re.sub(r"\D", "", path.stem)))
    if not files:
        raise ValueError(f"{folder}: no window*.gds")
    cells = set()
    for path in files:
        layout = db.Layout()
        layout.read(str(path))
        top = layout.top_cell()
        die = top.dbbox()
        columns = math.ceil(die.width() / WINDOW_UM - 1e-6)
        rows = math.ceil(die.height() / WINDOW_UM - 1e-6)
        # The window is the extent of its M5 and M6 shapes (GDS layers 45 and
        # 55), which the straps and wires clip to it; lower layers keep whole
        # rails that cross it, and a window over a macro has no others
        box = db.DBox()
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            if info.layer in CLIPPED_LAYERS and info.datatype == 0:
                box += db.Region(top.begin_shapes_rec(index)).bbox().to_dtype(layout.dbu)
        if box.empty():
            raise ValueError(f"{path}: no M5 or M6 shapes")
        centre = box.center()
        cell = (min(columns - 1, int(centre.x / (die.width() / columns))),
                min(rows - 1, int(centre.y / (die.height() / rows))))
        if cell in cells:
            raise ValueError(f"{path}: window {cell} found twice in one run")
        cells.add(cell)
    return cells, columns * rows


def verdict_of(folder):
    report = Path(folder).parent / "report.json"
    if not report.is_file():
        raise ValueError(f"{report}: missing")
    checks = json.loads(report.read_text())["checks"]
    if "drc" not in checks:
        raise ValueError(f"{report}: no drc check")
    drc = checks["drc"]
    figures = drc.get("figures", {})
    return drc["status"], figures.get("drc_violations", {}).get("value"), figures.get("drc_stock_markers", {}).get("value")


def main():
    parser = argparse.ArgumentParser(description="List the 10 um windows that each drc run checked, and their union")
    parser.add_argument("runs", nargs="+", help="drc folders of sign-off runs (OUT/drc)")
    parser.add_argument("--total", type=int, required=True, help="windows of the die")
    arguments = parser.parse_args()

    union = set()
    try:
        for folder in arguments.runs:
            cells, total = windows_of(folder)
            if total != arguments.total:
                raise ValueError(f"{folder}: the die has {total} windows, not {arguments.total}")
            status, violations, stock = verdict_of(folder)
            new = len(cells - union)
            union |= cells
            print(f"drc windows: {folder}: {len(cells)} windows, {new} not in an earlier run, "
                  f"{status}, {violations} violations, {stock} stock markers")
    except (ValueError, OSError, KeyError) as error:
        print(f"drc windows: FAIL {error}")
        return 1
    print(f"drc windows: union {len(union)} of {arguments.total} ({100.0 * len(union) / arguments.total:.1f}%)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
