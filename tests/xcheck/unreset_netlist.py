#!/usr/bin/env python3
"""A copy of a netlist in which one flop takes its own output as data, so that it never leaves X"""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "scan"))
from netlist import Netlist  # noqa: E402

DATA_INPUT = re.compile(r"\.D\(\s*([^()]*?)\s*\)")
OUTPUT = re.compile(r"\.QN\(\s*([^()]*?)\s*\)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--flop", required=True, help="the flop's register name, as synthesis kept it")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    design = Netlist(args.netlist)
    flops = [instance for name, instance in design.instances.items()
             if instance.cell.startswith("SDFH") and name.split("$")[0] == args.flop]
    if len(flops) != 1:
        sys.exit(f"{args.netlist}: {len(flops)} flops named {args.flop}, expected exactly one")

    # A scan flop holds its QN, so with D taken from QN it toggles, and from X it stays X.
    flop = flops[0]
    data = DATA_INPUT.search(design.text, flop.start, flop.end)
    output = OUTPUT.search(design.text, flop.start, flop.end)
    text = design.text[:data.start(1)] + output.group(1) + design.text[data.end(1):]
    with open(args.out, "w") as file:
        file.write(text)
    print(f"{args.out}: {flop.name} takes D from its own QN {output.group(1).strip()}")


if __name__ == "__main__":
    main()
