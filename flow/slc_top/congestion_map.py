#!/usr/bin/env python3
"""Route demand map of slc_top from the global router's guides, and the spine channel's load.

The map shows, for each spot of the die, the share of the routing tracks that the guides take, in the
busier of the two directions. Banks are outlined in white and every gcell that the router reported over
capacity is marked in magenta. The summary counts the wires that cross the spine channel between the
hub and each column junction, layer by layer, against the tracks that the channel holds.
"""

import argparse
import re
import struct
import zlib
from collections import defaultdict
from pathlib import Path

HORIZONTAL = ("M2", "M4", "M6")
VERTICAL = ("M3", "M5", "M7")


def read_def(path):
    text = Path(path).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    # tracks per um of each layer, across its wires: Y tracks hold horizontal wires
    density = defaultdict(float)
    for axis, start, count, step, layer in re.findall(
            r"TRACKS ([XY]) (-?\d+) DO (\d+) STEP (\d+) LAYER (\S+) ;", text):
        if (axis == "Y") == (layer in HORIZONTAL):
            density[layer] += units / float(step)
    banks = []
    for name, x, y, orient in re.findall(
            r"- (\S+) slc_bank \+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+) ;", text):
        banks.append((name, float(x) / units, float(y) / units, orient))
    return units, die, density, banks


def read_bank(lef):
    """The bank's size and the x span of its signal pins, in its own frame."""
    text = Path(lef).read_text()
    match = re.search(r"MACRO slc_bank.*?SIZE (\S+) BY (\S+) ;", text, re.S)
    xs = []
    for name, body in re.findall(r"\n  PIN (\S+)\n(.*?)\n  END \1", text, re.S):
        if "USE POWER" in body or "USE GROUND" in body:
            continue
        for rect in re.findall(r"RECT\s+(\S+)\s+\S+\s+(\S+)\s+\S+\s*;", body):
            xs += [float(value) for value in rect]
    if not match or not xs:
        raise SystemExit(f"{lef}: no slc_bank size or signal pins")
    return float(match.group(1)), float(match.group(2)), (min(xs), max(xs))


def read_guides(path, units):
    """(layer, x0, y0, x1, y1) in um for every guide box on a routing layer."""
    boxes = []
    for line in Path(path).read_text().splitlines():
        parts = line.split()
        if len(parts) == 5 and parts[4] in HORIZONTAL + VERTICAL:
            x0, y0, x1, y1 = (float(value) / units for value in parts[:4])
            boxes.append((parts[4], x0, y0, x1, y1))
    return boxes


def read_overflow(path):
    """Boxes of the gcells that the router reported over capacity."""
    boxes = []
    for match in re.finditer(r"bbox = \((\S+), (\S+)\) - \((\S+), (\S+)\)", Path(path).read_text()):
        boxes.append(tuple(float(value) for value in match.groups()))
    return boxes


def color(share):
    """Blue through green and yellow to red as the share goes from 0 to 1; dark red above."""
    if share > 1.0:
        return (128, 0, 0)
    stops = [(0.0, (20, 20, 60)), (0.25, (0, 90, 200)), (0.5, (0, 180, 80)), (0.75, (240, 220, 0)),
             (1.0, (230, 30, 30))]
    for (low, low_color), (high, high_color) in zip(stops, stops[1:]):
        if share <= high:
            weight = (share - low) / (high - low)
            return tuple(round(a + (b - a) * weight) for a, b in zip(low_color, high_color))
    return stops[-1][1]


def write_png(path, pixels, width, height):
    raw = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in pixels)
    chunk = lambda kind, data: (struct.pack(">I", len(data)) + kind + data
                                + struct.pack(">I", zlib.crc32(kind + data) & 0xffffffff))
    png = b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
    png += chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b"")
    Path(path).write_bytes(png)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", required=True, help="the bank's LEF, for its size")
    parser.add_argument("--guides", required=True)
    parser.add_argument("--report", required=True, help="the router's congestion report")
    parser.add_argument("--png", required=True)
    parser.add_argument("--summary", required=True)
    parser.add_argument("--width", type=int, default=1600)
    args = parser.parse_args()

    units, die, density, banks = read_def(args.def_file)
    bank_width, bank_height, pin_span = read_bank(args.lef)
    guides = read_guides(args.guides, units)
    overflow = read_overflow(args.report)
    if len(banks) != 8 or not guides:
        raise SystemExit(f"found {len(banks)} banks and {len(guides)} guide boxes")
    for layer in HORIZONTAL + VERTICAL:
        if density[layer] <= 0:
            raise SystemExit(f"no tracks on {layer} in {args.def_file}")

    # demand map
    die_width, die_height = die[2] - die[0], die[3] - die[1]
    bin_size = die_width / args.width
    columns, rows = args.width, max(1, round(die_height / bin_size))
    usage = {"H": [[0.0] * columns for _ in range(rows)], "V": [[0.0] * columns for _ in range(rows)]}
    for layer, x0, y0, x1, y1 in guides:
        along_x = layer in HORIZONTAL
        grid = usage["H" if along_x else "V"]
        first_column, last_column = int(x0 / bin_size), min(columns - 1, int(x1 / bin_size))
        first_row, last_row = int(y0 / bin_size), min(rows - 1, int(y1 / bin_size))
        for row in range(first_row, last_row + 1):
            low_y, high_y = max(y0, row * bin_size), min(y1, (row + 1) * bin_size)
            if high_y <= low_y:
                continue
            for column in range(first_column, last_column + 1):
                low_x, high_x = max(x0, column * bin_size), min(x1, (column + 1) * bin_size)
                if high_x <= low_x:
                    continue
                # one wire runs along the box: its share of the bin's length, weighted by the share of
                # the box's width that falls in the bin
                if along_x:
                    grid[row][column] += (high_x - low_x) / bin_size * (high_y - low_y) / (y1 - y0)
                else:
                    grid[row][column] += (high_y - low_y) / bin_size * (high_x - low_x) / (x1 - x0)
    capacity_h = sum(density[layer] for layer in HORIZONTAL) * bin_size
    capacity_v = sum(density[layer] for layer in VERTICAL) * bin_size

    bank_boxes = [(x, y, x + bank_width, y + bank_height) for _, x, y, _ in banks]
    pixels = []
    for row in range(rows - 1, -1, -1):
        line = []
        for column in range(columns):
            share = max(usage["H"][row][column] / capacity_h, usage["V"][row][column] / capacity_v)
            line.append(color(share))
        pixels.append(line)

    def mark(box, rgb, outline):
        x0, y0, x1, y1 = (int(value / bin_size) for value in box)
        if not outline:
            # a gcell is under a pixel; draw each mark five pixels wide to keep it visible
            x0, y0, x1, y1 = x0 - 2, y0 - 2, x1 + 2, y1 + 2
        x1, y0 = min(x1, columns - 1), max(y0, 0)
        y1 = min(y1, rows - 1)
        for y in range(y0, y1 + 1):
            for x in range(max(x0, 0), x1 + 1):
                if not outline or x in (x0, x1) or y in (y0, y1):
                    pixels[rows - 1 - y][x] = rgb

    for box in bank_boxes:
        mark(box, (255, 255, 255), True)
    for box in overflow:
        mark(box, (255, 0, 255), False)
    write_png(args.png, pixels, columns, rows)

    # spine channel
    # A side's segment runs from the end of its four pin fields, where the spine stage sits, to the
    # hub's edge. The junction (the pin fields) and the mouth (the last 10 um before the hub) are
    # counted apart, since pin access and the turn into the hub crowd them.
    def pin_field(x, orient):
        if orient in ("N", "FS"):
            return x + pin_span[0], x + pin_span[1]
        return x + bank_width - pin_span[1], x + bank_width - pin_span[0]

    lefts = sorted({x for _, x, _, _ in banks})
    hub_left, hub_right = lefts[1] + bank_width, lefts[2]
    fields = [pin_field(x, orient) for _, x, _, orient in banks]
    west_field = (min(low for low, high in fields if high < hub_left), max(high for low, high in fields if high < hub_left))
    east_field = (min(low for low, high in fields if low > hub_right), max(high for low, high in fields if low > hub_right))
    channel_low = min(y for _, _, y, _ in banks) + bank_height
    channel_high = max(y for _, _, y, _ in banks)
    mouth = 10.0
    segments = (("west", west_field[1], hub_left - mouth), ("east", hub_right + mouth, east_field[0]))
    lines = [
        f"spine channel {channel_low:.3f} to {channel_high:.3f} um; hub from {hub_left:.3f} to {hub_right:.3f} um",
        f"pin fields (spine stages) west {west_field[0]:.3f} to {west_field[1]:.3f}, "
        f"east {east_field[0]:.3f} to {east_field[1]:.3f} um",
        "",
        "Wires: most horizontal guides that cross one cut of the segment between spine stage and hub mouth.",
        "",
        f"{'segment':<8} {'layer':<6} {'tracks':>7} {'wires':>7} {'share':>7}",
    ]
    height = channel_high - channel_low
    in_channel = [box for box in guides
                  if box[0] in HORIZONTAL and box[2] >= channel_low and box[4] <= channel_high]
    for segment, low, high in segments:
        cuts = [low + (high - low) * step / 40 for step in range(1, 40)]
        total_tracks = total_wires = 0
        for layer in HORIZONTAL:
            spans = [(x0, x1) for name, x0, _, x1, _ in in_channel if name == layer]
            crossing = max(sum(1 for x0, x1 in spans if x0 < cut < x1) for cut in cuts)
            tracks = int(density[layer] * height)
            total_tracks += tracks
            total_wires += crossing
            lines.append(f"{segment:<8} {layer:<6} {tracks:>7} {crossing:>7} {crossing / tracks:>7.1%}")
        lines.append(f"{segment:<8} {'all':<6} {total_tracks:>7} {total_wires:>7} {total_wires / total_tracks:>7.1%}")

    def zone(box):
        x = (box[0] + box[2]) / 2
        y = (box[1] + box[3]) / 2
        if not channel_low - 2.0 <= y <= channel_high + 2.0:
            return "elsewhere"
        if west_field[0] <= x <= west_field[1] or east_field[0] <= x <= east_field[1]:
            return "junctions"
        if hub_left - mouth <= x < hub_left or hub_right < x <= hub_right + mouth:
            return "mouths"
        if west_field[1] < x < hub_left - mouth or hub_right + mouth < x < east_field[0]:
            return "segments"
        return "elsewhere"

    counts = {name: 0 for name in ("segments", "mouths", "junctions", "elsewhere")}
    for box in overflow:
        counts[zone(box)] += 1
    lines += ["", "gcells over capacity: " + ", ".join(f"{count} {name}" for name, count in counts.items()),
              f"total {len(overflow)}"]
    Path(args.summary).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
