#!/usr/bin/env python3
# Scan hop summary

import argparse
import csv
import re
import statistics
import sys

BANDS = (2, 5, 8, 10, 12, 15, 20)
KINDS = ("same leaf", "same gate, other leaf", "between clock nets", "free flops, other leaf", "lockup or clock change")
PARTS = ("same leaf", "gate subtree", "main tree leaf", "upper tree", "root")


def read_links(path):
    """Links with a launching flop or latch, as hops.tcl writes them."""
    with open(path, newline="") as stream:
        rows = [row for row in csv.DictReader(stream, delimiter="\t") if row.get("launch_clock")]
    if not rows:
        raise ValueError(f"{path}: no links with a launching element")
    return rows


def kind(row):
    if row["kind"] != "flop" or row["launch_clock"] != row["capture_clock"]:
        return "lockup or clock change"
    if row["launch_leaf"] == row["capture_leaf"]:
        return "same leaf"
    if row["launch_gate"] == row["capture_gate"] != "-":
        return "same gate, other leaf"
    if row["launch_gate"] == row["capture_gate"] == "-":
        return "free flops, other leaf"
    return "between clock nets"


def part(row):
    """Where the launch and capture clock paths part."""
    common = row["common"]
    if row["launch_leaf"] == row["capture_leaf"]:
        return "same leaf"
    if common in ("clk", "pclk", "none", "clkbuf_0_clk", "clkbuf_0_pclk") or common.startswith("clock_own_root"):
        return "root"
    if re.match(r"clkbuf_\d+_\d+", common):
        return "upper tree"
    if common.startswith("clkbuf_leaf"):
        return "main tree leaf"
    return "gate subtree"


def numbers(rows, column):
    values = []
    for row in rows:
        if row[column] != "-":
            values.append(float(row[column]))
    return values


def below(values, limit):
    return str(sum(value < limit for value in values)) if values else "-"


def read_stages(paths):
    """The first stage list that names each hold buffer."""
    first = {}
    for path in paths:
        stage = None
        with open(path) as stream:
            for line in stream:
                fields = line.rstrip("\n").split("\t")
                if fields[0] == "cell":
                    stage = fields[2].removeprefix("stage=")
                    first.setdefault(fields[1], stage)
        if stage is None:
            raise ValueError(f"{path}: no hold buffers listed")
    return first


def band(skew):
    return sum(skew >= edge for edge in BANDS)


def rates(rows):
    """Hold buffers a link by band of skew, from a padded layout."""
    links = [0] * (len(BANDS) + 1)
    buffers = [0] * (len(BANDS) + 1)
    for row in rows:
        index = band(float(row["skew"]))
        links[index] += 1
        buffers[index] += int(row["hold_buffers"])
    return [count / total if total else 0.0 for count, total in zip(buffers, links)]


def table(header, rows):
    widths = [max(len(str(item)) for item in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(item).ljust(width) for item, width in zip(header, widths)), rule]
    lines += ["  ".join(str(item).ljust(width) for item, width in zip(row, widths)) for row in rows]
    return "\n".join(lines + [rule])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("tables", nargs="+", help="LABEL=FILE, one table of links each")
    parser.add_argument("--stages", nargs="*", default=[], help="stage lists of hold buffers, earliest first; later buffers are in none")
    parser.add_argument("--parting", action="store_true", help="also break each file down by where the clocks part")
    parser.add_argument("--rates", help="a padded layout's links, whose hold buffers a link by band of skew "
                        "project each file's count")
    options = parser.parse_args()

    try:
        stages = read_stages(options.stages) if options.stages else {}
        loaded = []
        for item in options.tables:
            label, _, path = item.partition("=")
            if not path:
                raise ValueError(f"{item}: give LABEL=FILE")
            loaded.append((label, read_links(path)))
        projection = rates(read_links(options.rates)) if options.rates else None
    except (OSError, ValueError, KeyError) as error:
        print(f"scan hops: FAIL, cannot read the inputs: {error}")
        return 1

    # Count the links of each kind, their skew, slack and hold buffers
    header = ["Figure"] + [label for label, _ in loaded]
    figures = [["links timed"], ["wire between elements (um)"]]
    figures += [[name] for name in KINDS]
    figures += [["parting above the leaf"], ["skew over 10 ps"], ["skew over 15 ps"],
                ["slack below 0 ps"], ["slack below 10 ps"], ["slack below 15 ps"],
                ["slack without padding below 0 ps"], ["slack without padding below 10 ps"],
                ["hold buffers on the links"]]
    stage_names = sorted(set(stages.values()), key=list(stages.values()).index) if stages else []
    figures += [[f"hold buffers first in {name}"] for name in stage_names]
    if stages:
        figures.append(["hold buffers in no stage list"])
    if projection:
        figures.append(["hold buffers projected by skew"])
    for _, rows in loaded:
        counts = {name: 0 for name in KINDS}
        for row in rows:
            counts[kind(row)] += 1
        skew = numbers(rows, "skew")
        slack = numbers(rows, "slack")
        bare = numbers(rows, "slack_bare")
        names = [name for row in rows if row["hold_names"] != "-" for name in row["hold_names"].split(",")]
        column = [len(rows), f"{sum(numbers(rows, 'distance_um')):.0f}"]
        column += [counts[name] for name in KINDS]
        column += [len(rows) - counts["same leaf"], below([-value for value in skew], -10),
                   below([-value for value in skew], -15)]
        column += [below(slack, 0), below(slack, 10), below(slack, 15), below(bare, 0), below(bare, 10), len(names)]
        column += [sum(stages.get(name) == stage for name in names) for stage in stage_names]
        if stages:
            column.append(sum(name not in stages for name in names))
        if projection:
            column.append(f"{sum(projection[band(value)] for value in skew):.0f}" if skew else "-")
        for figure, value in zip(figures, column):
            figure.append(value)
    print(table(header, figures))

    # Break the skew down by where the clocks part: the nominal part is the
    # difference of the mean arrivals, the rest comes from the derates
    if options.parting:
        for label, rows in loaded:
            print(f"\n{label}")
            lines = []
            for name in PARTS:
                group = [row for row in rows if row["kind"] == "flop" and part(row) == name]
                if not group or group[0]["skew"] == "-":
                    continue
                nominal = [(float(row["capture_late"]) + float(row["capture_early"])) / 2
                           - (float(row["launch_late"]) + float(row["launch_early"])) / 2 for row in group]
                skew = [float(row["skew"]) for row in group]
                derate = [total - mean for total, mean in zip(skew, nominal)]
                bare = numbers(group, "slack_bare")
                lines.append([name, len(group), sum(int(row["hold_buffers"]) for row in group),
                              f"{statistics.median(numbers(group, 'crpr')):.1f}", f"{statistics.median(skew):.1f}",
                              f"{statistics.median(nominal):.1f}", f"{statistics.median(derate):.1f}",
                              below(bare, 0), below(bare, 10)])
            print(table(["Clocks part at", "Links", "Hold buffers", "Pessimism removed", "Skew", "Nominal skew",
                         "Skew from derates", "Slack without padding below 0", "below 10"], lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
