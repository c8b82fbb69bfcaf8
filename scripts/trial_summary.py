#!/usr/bin/env python3
# Endpoints near failing, counted by slack and class

import argparse
import sys
from pathlib import Path

CLASSES = ("port", "macro", "register", "clock_gate")


def main():
    parser = argparse.ArgumentParser(description="Count the trial's setup endpoints by slack step and class, "
                                     "and list the worst of each class")
    parser.add_argument("endpoints", help="list that flow/fast/trial_report.tcl writes")
    parser.add_argument("--steps", type=float, nargs="+", required=True, help="slack steps (ps)")
    parser.add_argument("--worst", type=int, default=20, help="paths listed for each class")
    arguments = parser.parse_args()

    # Read every line; one that does not parse fails the summary
    rows = []
    for number, line in enumerate(Path(arguments.endpoints).read_text().splitlines(), 1):
        if line.startswith("#") or not line.strip():
            continue
        fields = line.split()
        if len(fields) != 4 or fields[1] not in CLASSES:
            print(f"trial: FAIL line {number} of {arguments.endpoints} does not parse: {line}")
            return 1
        rows.append((float(fields[0]), fields[1], fields[2], fields[3]))
    rows.sort()

    # Endpoints below each step, by class
    print(f"trial: {arguments.endpoints}")
    print("slack below (ps)  " + "  ".join(f"{name:>10}" for name in CLASSES + ("all",)))
    for step in arguments.steps:
        counts = [sum(1 for row in rows if row[0] < step and row[1] == name) for name in CLASSES]
        print(f"{step:>16g}  " + "  ".join(f"{count:>10}" for count in counts + [sum(counts)]))

    # The worst paths of each class
    for name in CLASSES:
        chosen = [row for row in rows if row[1] == name][:arguments.worst]
        print(f"worst {name} paths ({len(chosen)}):")
        for slack, _, start, end in chosen:
            print(f"  {slack:8.1f}  {start} -> {end}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
