#!/usr/bin/env python3
# Netlist copy without one output port

import re
import sys
from pathlib import Path


def main():
    source, port, target = sys.argv[1:4]
    text = Path(source).read_text()

    # Turn the port into an inner wire and take it off the module header
    declaration = re.compile(rf"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?){re.escape(port)}\s*;", re.MULTILINE)
    text, found = declaration.subn(rf"\1wire\2{port};", text, count=1)
    if not found:
        sys.exit(f"drop_port: {source} has no output {port}")
    header_end = text.index(");")
    header = re.sub(rf",\s*{re.escape(port)}\b|\b{re.escape(port)}\s*,", "", text[:header_end], count=1)
    Path(target).write_text(header + text[header_end:])
    print(f"drop_port: {target} without {port}")


if __name__ == "__main__":
    main()
