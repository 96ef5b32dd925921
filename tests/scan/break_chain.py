#!/usr/bin/env python3
"""A copy of a netlist in which one flop of a chain is skipped"""

import argparse
import re
import sys

from netlist import Netlist

SCAN_INPUT = re.compile(r"\.SI\(\s*([^()]*?)\s*\)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--chain", type=int, required=True, help="scan port index of the chain")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    design = Netlist(args.netlist)
    stages = design.trace(f"scan_in[{args.chain}]", f"scan_out[{args.chain}]")
    flops = [name for kind, name, _ in stages if kind == "flop"]
    if len(flops) < 3:
        sys.exit(f"chain {args.chain} has {len(flops)} flops of its own, too few to skip one")

    # The middle flop takes its predecessor's scan input, which leaves the predecessor out.
    middle = len(flops) // 2
    skipped = design.instances[flops[middle - 1]]
    target = design.instances[flops[middle]]
    source = SCAN_INPUT.search(design.text, skipped.start, skipped.end)
    old = SCAN_INPUT.search(design.text, target.start, target.end)
    # An escaped name ends at white space, so it keeps one before the parenthesis.
    net = source.group(1).strip()
    if net.startswith("\\"):
        net += " "
    text = design.text[:old.start(1)] + net + design.text[old.end(1):]
    with open(args.out, "w") as file:
        file.write(text)
    print(f"chain {args.chain}: {target.name} takes SI from {source.group(1).strip()}, which skips "
          f"{skipped.name}; {len(flops) - 1} flops of its own left")


if __name__ == "__main__":
    main()
