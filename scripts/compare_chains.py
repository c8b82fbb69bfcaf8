#!/usr/bin/env python3
# Scan chains of two releases

import argparse
import sys

from check_chains import NetlistError, chains_of

SLICE_MASTER = "ipp_slice"


def top_chains(top, block, label):
    """Each chain of a top with its slice: length and segments, lockup latches, order, and whether it broke."""
    _, results = chains_of(block, {}, "scan_in", "scan_out", f"compare_chains: {label} block")
    blocks = {SLICE_MASTER: {start: (end, length) for start, end, length, _ in results}}
    block_broken = any(chain["faults"] for *_, chain in results)
    block_order = tuple(name for *_, chain in results for name in chain["members"])
    _, results = chains_of(top, blocks, "scan_in", "scan_out", f"compare_chains: {label}")
    chains = {}
    for start, end, length, chain in results:
        segments = " + ".join([str(chain["flops"])] + [f"{name} {count}" for name, count in chain["blocks"]])
        order = (tuple(chain["members"]), tuple(name for name, _ in chain["blocks"]), block_order)
        chains[f"{start} to {end}"] = {"length": f"{length} flops ({segments})", "latches": tuple(chain["latches"]),
                                       "order": order, "broken": bool(chain["faults"]) or block_broken}
    return chains


def main():
    parser = argparse.ArgumentParser(description="Hold the scan chains of a top and slice to those of a reference")
    parser.add_argument("top", help="top netlist")
    parser.add_argument("slice", help="slice netlist")
    parser.add_argument("--reference", nargs=2, required=True, metavar=("TOP", "SLICE"),
                        help="the reference release's top and slice netlists")
    args = parser.parse_args()

    try:
        chains = top_chains(args.top, args.slice, "compared")
        reference = top_chains(*args.reference, "reference")
    except (OSError, NetlistError, ValueError) as error:
        print(f"compare_chains: FAIL, cannot read the netlists: {error}")
        sys.exit(2)

    # Compare every chain of either design, in the order of the reference
    faults = [] if chains and reference else ["no chain to compare"]
    for name in list(reference) + [name for name in chains if name not in reference]:
        ours = chains.get(name)
        theirs = reference.get(name)
        if ours is None or theirs is None:
            faults.append(f"chain {name} is only in the {'reference' if ours is None else 'compared design'}")
            continue
        if ours["broken"] or theirs["broken"]:
            faults.append(f"chain {name} is broken in the {'compared design' if ours['broken'] else 'reference'}")
            continue
        changes = [what for what in ("length", "latches", "order") if ours[what] != theirs[what]]
        print(f"compare_chains: chain {name}: {ours['length']}, reference {theirs['length']}: "
              f"{'differs in ' + ', '.join(changes) if changes else 'same'}")
        if changes:
            faults.append(f"chain {name} differs from the reference in its {', '.join(changes)}")

    for fault in faults:
        print(f"compare_chains: FAIL {fault}")
    if faults:
        sys.exit(1)
    print(f"compare_chains: PASS, {len(chains)} chains as in the reference")


if __name__ == "__main__":
    main()
