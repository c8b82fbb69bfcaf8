#!/usr/bin/env python3
# Patched copy of the sources for a later ECO

import argparse
import json
import shutil
import subprocess
import sys
from pathlib import Path

from eco_sources import COPIED, DESIGNS, relocate, tracked


def main():
    parser = argparse.ArgumentParser(description="Copy the sources that the ECOs change, apply their patches in "
                                     "order, and write design files that name the patched copy")
    parser.add_argument("--patch", action="append", required=True, help="a patch, applied in the order given")
    parser.add_argument("--out", required=True, help="folder of the ECO; the copy goes to OUT/src")
    arguments = parser.parse_args()

    out = Path(arguments.out)
    source = out / "src"
    if source.exists():
        shutil.rmtree(source)
    files = tracked(COPIED)
    if not files:
        print("eco: FAIL no tracked sources to copy")
        return 1
    for name in files:
        target = source / name
        target.parent.mkdir(parents=True, exist_ok=True)
        shutil.copy2(name, target)
    print(f"eco: copied {len(files)} files to {source}")

    # Apply each patch; any fuzz, offset or reject fails
    for patch in arguments.patch:
        print(f"eco: applying {patch}")
        result = subprocess.run(["patch", "-p1", "-F0", "--no-backup-if-mismatch", "-d", str(source),
                                 "-i", str(Path(patch).resolve())], capture_output=True, text=True)
        print(result.stdout, end="")
        if result.returncode != 0 or "fuzz" in result.stdout or "offset" in result.stdout:
            print(result.stderr, end="")
            print(f"eco: FAIL {patch} does not apply cleanly")
            return 1

    # Design files for sign-off and synthesis, with paths into the copy
    for name in DESIGNS:
        design = json.loads((source / name).read_text())
        for key in ("files", "inc", "model"):
            if key in design:
                design[key] = relocate(design[key], source, source)
        bench = design.get("bench") or {}
        for key in ("files", "inc", "data"):
            if key in bench:
                bench[key] = relocate(bench[key], source, source)

        # The bench runs from the project's root, so each run names the
        # patched cases
        if "plusargs" in bench:
            bench["plusargs"] = [f"{run} +cases={source / 'tests/cases'}" for run in bench["plusargs"]]
        target = out / name
        target.parent.mkdir(parents=True, exist_ok=True)
        target.write_text(json.dumps(design, indent=2) + "\n")
        print(f"eco: wrote {target}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
