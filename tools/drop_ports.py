#!/usr/bin/env python3
# ==========================================================================
# drop_ports.py  Turn netlist ports into plain wires
# ==========================================================================
"""Copy a flat netlist and demote the named ports of its top to wires."""

import re
import sys


def main():
    source, target, *ports = sys.argv[1:]
    text = open(source).read()
    for port in ports:
        declaration = re.compile(r"\b(output|input)(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)\\?" + re.escape(port) + r"\s*;")
        text, count = declaration.subn(lambda m: "wire" + m.group(2) + port + ";", text, count=1)
        if count != 1:
            sys.exit(f"drop_ports: no declaration of port {port} in {source}")
        header = re.compile(r"(module\s+\S+\s*\()([^;]*?)(\)\s*;)", re.S)
        match = header.search(text)
        names = [name.strip() for name in match.group(2).split(",")]
        kept = [name for name in names if name.split()[-1].lstrip("\\") != port]
        if len(kept) == len(names):
            sys.exit(f"drop_ports: port {port} not in the header of {source}")
        text = text[: match.start(2)] + ",\n    ".join(kept) + text[match.end(2):]
    open(target, "w").write(text)


if __name__ == "__main__":
    main()
