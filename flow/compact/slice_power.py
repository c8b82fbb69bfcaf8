#!/usr/bin/env python3
# Cell powers of a placed slice, from a workload run of the first die

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path


def read_def_instances(path):
    text = Path(path).read_text()
    body = text[text.index("\nCOMPONENTS "):text.index("\nEND COMPONENTS")]
    return {name.replace("\\", ""): master for name, master in re.findall(r"^\s*- (\S+) (\S+)", body, re.M)}


def main():
    parser = argparse.ArgumentParser(description="Give each cell of a placed slice a power at the workload")
    parser.add_argument("--powers", required=True, help="per-instance powers of a workload run (tsv)")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--total-mw", type=float, help="scale the sum to this figure")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Powers by instance, and the mean of each master
    by_name = {}
    by_master = defaultdict(list)
    with open(args.powers) as stream:
        header = stream.readline().split()
        if header[:2] != ["instance", "cell"] or "total_w" not in header:
            sys.exit(f"slice power: unexpected header in {args.powers}")
        column = header.index("total_w")
        for line in stream:
            words = line.split()
            if len(words) <= column:
                sys.exit(f"slice power: short line in {args.powers}: {line.strip()}")
            by_name[words[0]] = float(words[column])
            by_master[words[1]].append(float(words[column]))
    mean = {master: sum(values) / len(values) for master, values in by_master.items()}

    # Match by name, else by master, else the master of the same function
    instances = read_def_instances(args.def_file)
    powers = {}
    matched = by_kind = 0
    missing = defaultdict(int)
    for name, master in instances.items():
        if name in by_name:
            powers[name] = by_name[name]
            matched += 1
        elif master in mean:
            powers[name] = mean[master]
            by_kind += 1
        else:
            missing[master] += 1
            powers[name] = 0.0
    total = sum(powers.values())
    scale = args.total_mw * 1e-3 / total if args.total_mw else 1.0
    with open(args.out, "w") as stream:
        for name, watts in powers.items():
            if watts > 0:
                stream.write(f"{{{name}}} {watts * scale:.6e}\n")
    print(f"slice power: {len(instances)} instances, {matched} by name, {by_kind} by master, "
          f"{sum(missing.values())} with no figure ({', '.join(sorted(missing)) or 'none'})")
    print(f"slice power: {1e3 * total:.3f} mW matched, scaled by {scale:.4f}")


if __name__ == "__main__":
    main()
