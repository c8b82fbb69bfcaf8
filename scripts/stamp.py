#!/usr/bin/env python3
# Content stamp of a build stage

import argparse
import hashlib
import os
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description="Rewrite a stamp only when the hash of its inputs changes")
    parser.add_argument("stamp")
    parser.add_argument("--files", nargs="*", default=[])
    parser.add_argument("--values", nargs="*", default=[])
    args = parser.parse_args()

    digest = hashlib.sha256()
    lines = []
    for name in args.files:
        path = Path(name)
        if not path.is_file():
            sys.exit(f"stamp: missing input {name}")
        file_hash = hashlib.sha256(path.read_bytes()).hexdigest()
        lines.append(f"{file_hash}  {name}")
    for value in args.values:
        lines.append(f"value  {value}")
    for line in lines:
        digest.update(line.encode() + b"\n")
    text = digest.hexdigest() + "\n" + "\n".join(lines) + "\n"

    # Keep the old file, and its date, when nothing changed
    stamp = Path(args.stamp)
    if stamp.is_file() and stamp.read_text() == text:
        return
    stamp.parent.mkdir(parents=True, exist_ok=True)
    temporary = stamp.with_suffix(".new")
    temporary.write_text(text)
    os.replace(temporary, stamp)
    print(f"stamp: {args.stamp} changed")


if __name__ == "__main__":
    main()
