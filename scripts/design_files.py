#!/usr/bin/env python3
# RTL file list of one level

import json
import sys
from pathlib import Path


def main():
    level = sys.argv[1]
    for candidate in (Path(f"designs/{level}.json"), Path("design.json")):
        if candidate.is_file():
            design = json.loads(candidate.read_text())
            if design.get("top") == level:
                # Leave out the simulation models of macros, which synthesis takes from Liberty.
                # A hardened block's RTL stays, since synthesis reads it as a black box.
                macros = set(design.get("macros") or [])
                files = [name for name in design["files"]
                         if Path(name).stem not in macros or name.startswith("rtl/")]
                print(" ".join(files))
                return
    sources = sorted(Path("rtl").glob("*.sv"))
    package = [path for path in sources if path.name.endswith("_pkg.sv")]
    print(" ".join(str(path) for path in package + [path for path in sources if path not in package]))


if __name__ == "__main__":
    main()
