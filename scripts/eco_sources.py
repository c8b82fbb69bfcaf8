#!/usr/bin/env python3
# Patched copy of the sources for an ECO

import argparse
import json
import shutil
import subprocess
import sys
from pathlib import Path

# Folders and files that an ECO patch may change
COPIED = ["rtl", "tb", "model", "tests/cases", "sim", "designs", "design.json"]
DESIGNS = ["designs/ipp_slice.json", "design.json"]


def tracked(paths):
    listing = subprocess.run(["git", "ls-files", "-z", "--", *paths], capture_output=True, check=True)
    return [name for name in listing.stdout.decode().split("\0") if name]


def relocate(value, source, root):
    """Point a design file's path into the patched copy where the copy holds it."""
    if isinstance(value, list):
        return [relocate(item, source, root) for item in value]
    if isinstance(value, str) and (source / value).exists() and not value.startswith("+"):
        return str(root / value)
    return value


def main():
    parser = argparse.ArgumentParser(description="Copy the sources that an ECO changes, apply its patch, and "
                                     "write design files that name the patched copy")
    parser.add_argument("--patch", required=True)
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

    # Apply the patch; any fuzz or reject fails
    result = subprocess.run(["patch", "-p1", "-F0", "--no-backup-if-mismatch", "-d", str(source),
                             "-i", str(Path(arguments.patch).resolve())], capture_output=True, text=True)
    print(result.stdout, end="")
    if result.returncode != 0 or "fuzz" in result.stdout or "offset" in result.stdout:
        print(result.stderr, end="")
        print(f"eco: FAIL {arguments.patch} does not apply cleanly")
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
        # patched cases, which the bench would otherwise read from tests/cases
        if "plusargs" in bench:
            bench["plusargs"] = [f"{run} +cases={source / 'tests/cases'}" for run in bench["plusargs"]]
        target = out / name
        target.parent.mkdir(parents=True, exist_ok=True)
        target.write_text(json.dumps(design, indent=2) + "\n")
        print(f"eco: wrote {target}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
