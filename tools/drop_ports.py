#!/usr/bin/env python3
"""Copies a flat Verilog netlist with the named output ports turned into internal wires."""

import re
import sys


def main():
    if len(sys.argv) < 4:
        sys.exit("usage: drop_ports.py IN OUT PORT...")
    source, target, ports = sys.argv[1], sys.argv[2], sys.argv[3:]
    text = open(source).read()
    header = re.search(r"module\s+\S+\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit(f"{source}: no module header")
    names = [name.strip() for name in header.group(1).split(",")]
    for port in ports:
        if port not in names:
            sys.exit(f"{source}: no port {port}")
        names.remove(port)
        declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]+\]\s*)?" + re.escape(port) + r"\s*;)", re.M)
        text, count = declaration.subn(r"\1wire\2", text, count=1)
        if count != 1:
            sys.exit(f"{source}: no output declaration of {port}")
    text = text[: header.start(1)] + ",\n    ".join(names) + text[header.end(1):]
    with open(target, "w") as output:
        output.write(text)


if __name__ == "__main__":
    main()
