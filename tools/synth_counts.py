#!/usr/bin/env python3
"""Per-unit cell counts and threshold flavour shares from a hierarchical synthesis report."""

import argparse
import re
import sys

FLAVOURS = {"_L": "LVT", "_R": "RVT", "_SL": "SLVT"}


def read_modules(path):
    """Each module's own cells (count, cell) and its submodules (count, module)."""
    modules = {}
    order = []
    name = None
    in_submodules = False
    with open(path) as report:
        for line in report:
            header = re.match(r"^=== (.+) ===$", line.strip())
            if header:
                name = header.group(1)
                if name == "design hierarchy":
                    break
                modules[name] = {"cells": [], "submodules": []}
                order.append(name)
                in_submodules = False
                continue
            if name is None:
                continue
            row = line.split()
            if len(row) >= 3 and row[1] == "-" and row[2] == "submodules":
                in_submodules = True
                continue
            if in_submodules and len(row) == 3 and row[1] == "-":
                modules[name]["submodules"].append((int(row[0]), row[2]))
                continue
            if len(row) == 3 and row[0].isdigit() and row[1] != "-" and row[2] != "cells":
                modules[name]["cells"].append((int(row[0]), row[2]))
    if not modules:
        sys.exit(f"{path}: no module sections")
    return modules, order


def totals(modules, name, memo):
    """All leaf cells of a module and of everything below it, by cell name."""
    if name in memo:
        return memo[name]
    found = {}
    for count, cell in modules[name]["cells"]:
        found[cell] = found.get(cell, 0) + count
    for count, child in modules[name]["submodules"]:
        if child not in modules:
            sys.exit(f"submodule {child} of {name} has no section")
        for cell, number in totals(modules, child, memo).items():
            found[cell] = found.get(cell, 0) + count * number
    memo[name] = found
    return found


def flavour(cell):
    for suffix, name in FLAVOURS.items():
        if cell.endswith(suffix):
            return name
    return "macro"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("output")
    parser.add_argument("--config", required=True, help="flow settings that give SLVT_SHARE_MAX")
    args = parser.parse_args()
    limit = re.search(r"^set\s+SLVT_SHARE_MAX\s+(\S+)", open(args.config).read(), re.M)
    if not limit:
        sys.exit(f"{args.config}: no SLVT_SHARE_MAX")
    max_slvt = float(limit.group(1))

    modules, order = read_modules(args.report)
    children = {child for module in modules.values() for _, child in module["submodules"]}
    tops = [name for name in order if name not in children]
    if len(tops) != 1:
        sys.exit(f"expected one top module, found {tops}")
    top = tops[0]
    memo = {}

    lines = [f"# cells per unit of {top}, from {args.report}", f"{'unit':32} {'instances':>9} {'cells':>9}"]
    own = sum(count for count, cell in modules[top]["cells"] if flavour(cell) != "macro")
    lines.append(f"{'(top level)':32} {1:9} {own:9}")
    # variants of one module (name$1, name$2) count as one unit
    units = {}
    for count, child in modules[top]["submodules"]:
        cells = sum(number for cell, number in totals(modules, child, memo).items() if flavour(cell) != "macro")
        unit = child.split("$")[0]
        instances, total = units.get(unit, (0, 0))
        units[unit] = (instances + count, total + count * cells)
    for unit in sorted(units):
        instances, total = units[unit]
        lines.append(f"{unit:32} {instances:9} {total:9}")

    everything = totals(modules, top, memo)
    by_flavour = {}
    for cell, number in everything.items():
        by_flavour[flavour(cell)] = by_flavour.get(flavour(cell), 0) + number
    cells = sum(number for name, number in by_flavour.items() if name != "macro")
    lines.append(f"{'total':32} {'':9} {cells:9}")
    lines.append(f"{'macros':32} {'':9} {by_flavour.get('macro', 0):9}")
    for name in ("LVT", "RVT", "SLVT"):
        share = 100.0 * by_flavour.get(name, 0) / cells if cells else 0.0
        lines.append(f"{name + ' share':32} {'':9} {share:8.1f}%")
    with open(args.output, "w") as output:
        output.write("\n".join(lines) + "\n")
    print("\n".join(lines))

    slvt = 100.0 * by_flavour.get("SLVT", 0) / cells if cells else 0.0
    if slvt > max_slvt:
        sys.exit(f"SLVT share {slvt:.1f}% is over {max_slvt:g}%")


if __name__ == "__main__":
    main()
