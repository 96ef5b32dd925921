#!/usr/bin/env python3
"""Holds the bank to its utilization target and the plain channels between the top's banks to their width."""

import argparse
import re
import sys

from check_floorplan import ORIENTS, Faults, check_utilization, read_settings

SPACERS = ("FILLER", "DECAP")
BANKS = 8
STATEMENT = re.compile(r"- (\S+) (\S+)((?: \+ [^+;]+)*) ;$")
PLACEMENT = re.compile(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)")


def read_lef(paths):
    """Size and class of every macro of the LEF files."""
    masters = {}
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
                masters[name] = {"size": None, "class": None}
            elif name and len(words) >= 2 and words[0] == "CLASS" and masters[name]["class"] is None:
                masters[name]["class"] = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                masters[name]["size"] = (float(words[1]), float(words[3]))
    return masters


def read_components(path):
    """Die and components of a DEF as a design of check_floorplan, read line by line up to END COMPONENTS.

    A routed DEF runs to tens of MB, so the rest of it is never read. Every statement of the section
    must be understood and their number must match the header, or the DEF is refused.
    """
    scale = die = declared = None
    components = {}
    statement = ""
    with open(path) as text:
        for number, line in enumerate(text, 1):
            if declared is None:
                words = line.split()
                if line.startswith("UNITS DISTANCE MICRONS"):
                    scale = float(words[3])
                elif line.startswith("DIEAREA"):
                    die = [int(value) for value in re.findall(r"-?\d+", line)]
                elif line.startswith("COMPONENTS "):
                    if scale is None or die is None or len(die) != 4:
                        raise ValueError(f"{path}: no UNITS or DIEAREA before COMPONENTS")
                    declared = int(words[1])
                continue
            if line.startswith("END COMPONENTS"):
                break

            statement = " ".join(f"{statement} {line}".split())
            if not statement.endswith(";"):
                continue
            found = STATEMENT.match(statement)
            placed = PLACEMENT.search(statement)
            placing = re.search(r"\+ (PLACED|FIXED|COVER) ", statement)
            if not found or (placing and not placed) or (placed and placed.group(3) not in ORIENTS):
                raise ValueError(f"{path}: cannot read line {number}: {statement[:80]}")
            place = None
            if placed:
                place = (int(placed.group(1)) / scale, int(placed.group(2)) / scale, placed.group(3))
            components[found.group(1)] = {"master": found.group(2), "place": place}
            statement = ""
        else:
            raise ValueError(f"{path}: {'cut off in' if declared is not None else 'no'} COMPONENTS")
    if statement or len(components) != declared:
        raise ValueError(f"{path}: {len(components)} components read, the header gives {declared}")
    return {"die": tuple(value / scale for value in die), "components": components}


def outline(place, size):
    x, y, orient = place
    width, height = size
    if ORIENTS[orient] in ("R90", "R270", "MX90", "MY90"):
        width, height = height, width
    return (x, y, x + width, y + height)


def check_bank(def_file, config, lefs, faults):
    settings = read_settings(config)
    masters = read_lef(lefs)
    design = read_components(def_file)
    unknown = sorted({component["master"] for component in design["components"].values()} - masters.keys())
    if unknown:
        raise ValueError(f"no LEF for {', '.join(unknown[:5])}")

    # areas by kind
    areas = {"cells": 0.0, "taps": 0.0, "macros": 0.0, "fill and decap (left out)": 0.0}
    counted = {}
    for name, component in design["components"].items():
        master = component["master"]
        width, height = masters[master]["size"]
        if masters[master]["class"] == "BLOCK":
            kind = "macros"
        elif master.startswith("TAPCELL"):
            kind = "taps"
        elif master.startswith(SPACERS):
            kind = "fill and decap (left out)"
        else:
            kind = "cells"
        areas[kind] += width * height
        if not kind.startswith("fill"):
            counted[name] = component

    # the floorplan check's rule, without the spacers
    margin = float(settings["CORE_MARGIN"])
    xl, yl, xh, yh = design["die"]
    width, height = xh - xl - 2 * margin, yh - yl - 2 * margin
    print(f"slc_bank, {def_file}")
    for kind, area in areas.items():
        print(f"{kind:<28} {area:>10.1f} um2")
    print(f"{'core':<28} {width * height:>10.1f} um2 ({width:.3f} x {height:.3f} um)")
    sizes = {master: entry["size"] for master, entry in masters.items()}
    check_utilization({"die": design["die"], "components": counted}, sizes, settings, faults)


def check_channels(def_file, bank_lef, config, faults):
    widest = float(read_settings(config)["BANK_CHANNEL_MAX"])
    blocks = {name: entry["size"] for name, entry in read_lef([bank_lef]).items()
              if entry["class"] == "BLOCK" and entry["size"]}
    if not blocks:
        raise ValueError(f"{bank_lef}: no block with a SIZE")
    design = read_components(def_file)
    banks = {name: component for name, component in design["components"].items() if component["master"] in blocks}
    if len(banks) != BANKS:
        raise ValueError(f"{len(banks)} bank instances of {', '.join(sorted(blocks))}, not {BANKS}")
    unplaced = sorted(name for name, component in banks.items() if component["place"] is None)
    if unplaced:
        raise ValueError(f"{', '.join(unplaced)} not placed")

    # outlines and sides
    center = (design["die"][0] + design["die"][2]) / 2
    boxes, sides = {}, {}
    print(f"slc_top, {def_file}, bank outline from {bank_lef}")
    for name in sorted(banks):
        component = banks[name]
        box = boxes[name] = outline(component["place"], blocks[component["master"]])
        if box[2] <= center:
            sides[name] = "west"
        elif box[0] >= center:
            sides[name] = "east"
        else:
            sides[name] = "center"
            faults.add("channels", f"{name} spans the die's center at x {center:.3f}")
        print(f"{name:<10} {ORIENTS[component['place'][2]]:<4} {sides[name]:<5} "
              f"({box[0]:9.3f}, {box[1]:8.3f}) to ({box[2]:9.3f}, {box[3]:8.3f})")

    # nearest neighbour in the row on the same side
    # Gaps are rounded to the DEF grid, or a channel of exactly the limit can come out a hair over it.
    def across(first, second):
        return round(max(boxes[second][0] - boxes[first][2], boxes[first][0] - boxes[second][2]), 6)

    def same_row(first, second):
        return boxes[first][1] < boxes[second][3] and boxes[second][1] < boxes[first][3]

    pairs = set()
    for name in sorted(banks):
        others = [other for other in banks if other != name and sides[other] == sides[name] != "center"
                  and same_row(name, other)]
        if not others and sides[name] != "center":
            faults.add("channels", f"{name} has no neighbour in its row on the {sides[name]} side")
        if others:
            nearest = min(others, key=lambda other: (across(name, other), other))
            pairs.add(tuple(sorted((name, nearest), key=lambda bank: boxes[bank][0])))
    for west, east in sorted(pairs):
        gap = across(west, east)
        print(f"channel {west} to {east} ({sides[west]}) {gap:8.3f} um, at most {widest:g}")
        if gap > widest:
            faults.add("channels", f"{west} to {east} is {gap:.3f} um, over {widest:g} um")
        elif gap < 0:
            faults.add("channels", f"{west} and {east} overlap by {-gap:.3f} um")

    # spine and hub, for information
    rows = []
    for name in sorted(banks, key=lambda bank: boxes[bank][1]):
        if rows and any(same_row(name, member) for member in rows[-1]):
            rows[-1].append(name)
        else:
            rows.append([name])
    for number, (lower, upper) in enumerate(zip(rows, rows[1:]), 1):
        spine = min(boxes[bank][1] for bank in upper) - max(boxes[bank][3] for bank in lower)
        print(f"spine between rows {number} and {number + 1} from the south {spine:8.3f} um, for information")
    for row in rows:
        west = [bank for bank in row if sides[bank] == "west"]
        east = [bank for bank in row if sides[bank] == "east"]
        if west and east:
            inner_west = max(west, key=lambda bank: boxes[bank][2])
            inner_east = min(east, key=lambda bank: boxes[bank][0])
            hub = across(inner_west, inner_east)
            print(f"hub between {inner_west} and {inner_east} {hub:8.3f} um, for information")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--bank", required=True, help="the bank's DEF")
    parser.add_argument("--bank-config", required=True, help="the bank's flow settings (config.tcl)")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEF files of the bank")
    parser.add_argument("--top", required=True, help="the top's DEF")
    parser.add_argument("--bank-lef", required=True, help="the bank's abstract LEF, for its outline")
    parser.add_argument("--top-config", required=True, help="the top's flow settings (config.tcl)")
    args = parser.parse_args()

    # Each part runs even when the other cannot, so that one missing file does not hide the other figures.
    faults = Faults()
    unchecked = []
    for part, check, inputs in (
            ("the bank's utilization", check_bank, (args.bank, args.bank_config, args.lef)),
            ("the bank channels", check_channels, (args.top, args.bank_lef, args.top_config))):
        try:
            check(*inputs, faults)
        except (OSError, ValueError, KeyError, IndexError, TypeError) as error:
            print(f"cannot check {part}: {error!r}")
            unchecked.append(part)
        print()

    for fault in faults:
        print(fault)
    if unchecked:
        print(f"BANK AREA CHECK FAIL: cannot check {' or '.join(unchecked)}")
        return 1
    if faults:
        print(f"BANK AREA CHECK FAIL: {len(faults)} {'fault' if len(faults) == 1 else 'faults'}")
        return 1
    print("BANK AREA CHECK PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
