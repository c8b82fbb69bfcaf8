#!/usr/bin/env python3
# MBIST power window inside the operations

import re
import sys


def main():
    if len(sys.argv) != 2:
        print("usage: check_window.py LOG")
        return 2

    # Read the window and the span of operations
    text = open(sys.argv[1]).read()
    figures = dict(re.findall(r"^FIGURE (mbist_window_(?:start|end)_ns) ([0-9.]+)$", text, re.M))
    span = re.search(r"^MBIST operations at every slice: (\d+) edges without a gap, from (-?[0-9.]+) ns to (-?[0-9.]+) ns$",
                     text, re.M)
    missing = [name for name in ("mbist_window_start_ns", "mbist_window_end_ns") if name not in figures]
    if missing or not span:
        print(f"window: FAIL, the log lacks {', '.join(missing) or 'the line of MBIST operations'}")
        return 2
    start, end = float(figures["mbist_window_start_ns"]), float(figures["mbist_window_end_ns"])
    edges, first, last = int(span.group(1)), float(span.group(2)), float(span.group(3))
    inside = edges > 0 and first <= start and end <= last
    print(f"window: {start:.1f} to {end:.1f} ns; operations at every slice from {first:.1f} to {last:.1f} ns "
          f"({edges} edges): {'PASS' if inside else 'FAIL'}")
    return 0 if inside else 1


if __name__ == "__main__":
    sys.exit(main())
