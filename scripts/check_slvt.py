#!/usr/bin/env python3
"""Holds the SLVT share of each level's placed or routed DEF to SLVT_SHARE_MAX of its flow settings."""

import argparse
import re
import sys

from check_floorplan import read_settings

FLAVOUR = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")
NOT_LOGIC = ("TAPCELL", "FILLER", "DECAP")
FLAVOURS = ("R", "L", "SL", "SRAM")


def count_masters(path):
    """Instances per master in the COMPONENTS section, read line by line since a routed DEF is large."""
    counts = {}
    inside = False
    found = False
    with open(path) as text:
        for line in text:
            if line.startswith("COMPONENTS "):
                inside = found = True
            elif line.startswith("END COMPONENTS"):
                inside = False
                break
            elif inside:
                words = line.split()
                if len(words) >= 3 and words[0] == "-":
                    counts[words[2]] = counts.get(words[2], 0) + 1
    if not found or inside:
        raise ValueError(f"{path}: no complete COMPONENTS section")
    return counts


def flavour_counts(masters):
    counts = {flavour: 0 for flavour in FLAVOURS}
    counts["left out"] = 0
    counts["macros"] = 0
    for master, number in masters.items():
        match = FLAVOUR.search(master)
        if not match:
            counts["macros"] += number
        elif master.startswith(NOT_LOGIC):
            counts["left out"] += number
        else:
            counts[match.group(1)] += number
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--level", nargs=3, action="append", required=True, metavar=("NAME", "DEF", "CONFIG"),
                        help="a level, its DEF and its flow settings (config.tcl)")
    args = parser.parse_args()

    misses = []
    print(f"{'level':<10} {'cells':>8} {'R':>8} {'L':>8} {'SL':>8} {'SRAM':>6} {'taps/fill':>10} {'macros':>7} "
          f"{'SLVT':>7} {'limit':>6}")
    for name, def_file, config in args.level:
        try:
            limit = float(read_settings(config)["SLVT_SHARE_MAX"])
            counts = flavour_counts(count_masters(def_file))
        except (OSError, ValueError, KeyError) as error:
            print(f"SLVT CHECK FAIL: cannot check {name}: {error!r}")
            return 1
        cells = sum(counts[flavour] for flavour in FLAVOURS)
        if cells == 0:
            print(f"SLVT CHECK FAIL: cannot check {name}: {def_file} holds no standard cell")
            return 1
        share = 100.0 * counts["SL"] / cells
        print(f"{name:<10} {cells:>8} {counts['R']:>8} {counts['L']:>8} {counts['SL']:>8} {counts['SRAM']:>6} "
              f"{counts['left out']:>10} {counts['macros']:>7} {share:>6.1f}% {limit:>5g}%")
        if share > limit:
            misses.append(f"{name} is {share:.1f}% SLVT, over {limit:g}%")

    for miss in misses:
        print(miss)
    if misses:
        print(f"SLVT CHECK FAIL: {len(misses)} of {len(args.level)} levels over the limit")
        return 1
    print(f"SLVT CHECK PASS: {', '.join(name for name, _, _ in args.level)} within the limit")
    return 0


if __name__ == "__main__":
    sys.exit(main())
