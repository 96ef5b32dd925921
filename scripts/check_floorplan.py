#!/usr/bin/env python3
"""Holds a placed bank DEF to the floorplan and scan targets of its flow settings."""

import argparse
import re
import sys

DATA_MACRO = "fakeram_256x128"
TAG_MACRO = "fakeram7_64x256"
CHECK_MACRO = "fakeram7_256x32"
MACRO_KINDS = (DATA_MACRO, TAG_MACRO, CHECK_MACRO)
SCAN_FLOP = re.compile(r"^SDFH")
REPEATER = re.compile(r"^(BUF|INV|HB)")
ORIENTS = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX", "W": "R90", "E": "R270", "FW": "MX90", "FE": "MY90"}


class Faults(list):
    def add(self, check, text):
        self.append(f"{check}: {text}")


def read_settings(path):
    """The `set NAME VALUE` lines of a flow settings file; braced values become word lists."""
    text = open(path).read()
    settings = {}
    for match in re.finditer(r"^set\s+(\w+)\s+(\{[^}]*\}|\S+)", text, re.M):
        name, value = match.groups()
        if value.startswith("{"):
            settings[name] = value[1:-1].split()
        else:
            settings[name] = value
    return settings


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def statements(section):
    """The ';'-ended statements of a DEF section, each as a word list."""
    return [part.split() for part in section.split(";") if part.strip()]


def read_def(path):
    text = open(path).read()
    design = {"components": {}, "pins": {}, "nets": {}, "layers": set()}

    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not units:
        raise ValueError("no UNITS")
    scale = float(units.group(1))
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not die:
        raise ValueError("no DIEAREA")
    design["die"] = tuple(int(value) / scale for value in die.groups())

    def section(name):
        found = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
        if not found:
            raise ValueError(f"no {name} section")
        return found.group(1)

    for words in statements(section("COMPONENTS")):
        if words[0] != "-":
            continue
        name, master = words[1], words[2]
        place = None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER") and words[index + 1] == "(":
                place = (int(words[index + 2]) / scale, int(words[index + 3]) / scale, words[index + 5])
        design["components"][name] = {"master": master, "place": place}

    for words in statements(section("PINS")):
        if words[0] != "-":
            continue
        pin = {"special": "SPECIAL" in words, "layers": [], "place": None}
        shape = None
        for index, word in enumerate(words):
            if word == "LAYER":
                pin["layers"].append(words[index + 1])
                shape = [int(words[index + n]) / scale for n in (3, 4, 7, 8)]
            if word in ("PLACED", "FIXED") and words[index + 1] == "(" and shape:
                x, y = int(words[index + 2]) / scale, int(words[index + 3]) / scale
                pin["place"] = (x + shape[0], y + shape[1], x + shape[2], y + shape[3])
        design["pins"][words[1]] = pin
        design["layers"].update(pin["layers"])

    for words in statements(section("NETS")):
        if words[0] != "-":
            continue
        connections = []
        index = 2
        while index + 3 < len(words) and words[index] == "(":
            connections.append((words[index + 1], words[index + 2]))
            index += 4
        design["nets"][words[1]] = connections
        for index, word in enumerate(words):
            if word in ("ROUTED", "NEW", "FIXED", "COVER") and index + 1 < len(words):
                design["layers"].add(words[index + 1])

    special = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.S | re.M)
    if special:
        for word_before, word in re.findall(r"(ROUTED|NEW|FIXED|COVER)\s+(\S+)", special.group(1)):
            design["layers"].add(word)
    return design


def box_of(component, sizes):
    x, y, orient = component["place"]
    width, height = sizes[component["master"]]
    if ORIENTS.get(orient, orient) in ("R90", "R270", "MX90", "MY90"):
        width, height = height, width
    return (x, y, x + width, y + height)


def overlap(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def check_utilization(design, sizes, settings, faults):
    xl, yl, xh, yh = design["die"]
    margin = float(settings["CORE_MARGIN"])
    core = (xh - xl - 2 * margin) * (yh - yl - 2 * margin)
    used = 0.0
    for name, component in design["components"].items():
        width, height = sizes[component["master"]]
        used += width * height
    utilization = 100.0 * used / core
    target = float(settings["CORE_UTILIZATION"])
    tolerance = float(settings["UTILIZATION_TOLERANCE"])
    print(f"utilization {utilization:.1f}% (target {target:g} +- {tolerance:g})")
    if abs(utilization - target) > tolerance:
        faults.add("utilization", f"{utilization:.1f}% is not within {tolerance:g} points of {target:g}%")


def check_keepouts(design, sizes, settings, faults):
    halo = float(settings["MACRO_HALO"])
    macros = [box_of(c, sizes) for c in design["components"].values() if c["master"] in MACRO_KINDS]
    zones = [(x0 - halo, y0 - halo, x1 + halo, y1 + halo) for x0, y0, x1, y1 in macros]
    inside = 0
    for name, component in design["components"].items():
        if component["master"] in MACRO_KINDS or component["place"] is None:
            continue
        box = box_of(component, sizes)
        if any(overlap(box, zone) for zone in zones):
            inside += 1
            if inside <= 5:
                faults.add("keep-out", f"{name} lies within {halo:g} um of a macro")
    if inside > 5:
        faults.add("keep-out", f"{inside} cells in all lie within the macro keep-outs")


def check_pins(design, settings, faults):
    xl, yl, xh, yh = design["die"]
    margin = float(settings["CORE_MARGIN"])
    span = float(settings["PIN_SPAN"])
    layer = settings["IO_PLACER_V"]
    edge = settings["PIN_EDGE"]
    if edge != "bottom":
        faults.add("pins", f"the settings put the pins on the {edge} edge, not the bottom")
    right = xh - margin
    left = right - span
    for name, pin in sorted(design["pins"].items()):
        if pin["special"]:
            continue
        if pin["place"] is None:
            faults.add("pins", f"{name} is not placed")
            continue
        x0, y0, x1, y1 = pin["place"]
        if y0 != yl:
            faults.add("pins", f"{name} is not on the south edge ({x0:.3f}, {y0:.3f})")
        elif not left <= (x0 + x1) / 2 <= right:
            faults.add("pins", f"{name} at x {x0:.3f} is outside the east end {left:.3f} to {right:.3f}")
        if pin["layers"] != [layer]:
            faults.add("pins", f"{name} is on {' '.join(pin['layers'])}, not {layer}")


def check_macros(design, sizes, settings, faults):
    by_kind = {kind: [] for kind in MACRO_KINDS}
    for name, component in design["components"].items():
        if component["master"] in by_kind:
            if component["place"] is None:
                faults.add("macros", f"{name} is not placed")
                continue
            box = box_of(component, sizes)
            by_kind[component["master"]].append((name, ORIENTS.get(component["place"][2]), box))
    counts = {DATA_MACRO: 16, TAG_MACRO: 2, CHECK_MACRO: 8}
    for kind, count in counts.items():
        if len(by_kind[kind]) != count:
            faults.add("macros", f"{len(by_kind[kind])} instances of {kind}, not {count}")
            return
    xl, yl, xh, yh = design["die"]
    margin = float(settings["CORE_MARGIN"])
    core_top = yh - margin

    # data row along the north edge, pairs mirrored to face their channels, in the order of their names
    data = sorted(by_kind[DATA_MACRO], key=lambda row: row[2][0])
    bottoms = {round(box[1], 3) for _, _, box in data}
    if len(bottoms) != 1:
        faults.add("macros", "the data macros do not stand in one row")
    data_bottom = min(box[1] for _, _, box in data)
    if any(core_top - box[3] > float(settings["MACRO_HALO"]) for _, _, box in data):
        faults.add("macros", "the data row is not at the north edge of the core")
    if [name for name, _, _ in data] != sorted((name for name, _, _ in data), key=natural):
        faults.add("macros", "the data macros do not follow their names from west to east")
    for pair in range(len(data) // 2):
        first, second = data[2 * pair], data[2 * pair + 1]
        if first[1] != "MY" or second[1] != "R0":
            faults.add("macros", f"pair {pair} ({first[0]}, {second[0]}) is {first[1]} {second[1]}, not MY R0")
        if second[2][0] - first[2][2] <= 0:
            faults.add("macros", f"pair {pair} has no channel between its macros")

    # tag and check macros in the southern band, tags at the east end facing one channel
    tags = sorted(by_kind[TAG_MACRO], key=lambda row: row[2][0])
    checks = sorted(by_kind[CHECK_MACRO], key=lambda row: row[2][0])
    for name, orient, box in tags + checks:
        if box[3] > data_bottom:
            faults.add("macros", f"{name} is not in the band south of the data row")
    if [orient for _, orient, _ in tags] != ["MY", "R0"]:
        faults.add("macros", f"the tag macros are {' '.join(o for _, o, _ in tags)}, not MY R0")
    if tags and checks and min(box[0] for _, _, box in tags) < max(box[2] for _, _, box in checks):
        faults.add("macros", "a check macro lies east of a tag macro, nearer the pins")
    for name, orient, box in checks:
        if orient != "MY":
            faults.add("macros", f"{name} is {orient}, not MY")
    if [name for name, _, _ in checks] != sorted((name for name, _, _ in checks), key=natural):
        faults.add("macros", "the check macros do not follow their names from west to east")


def check_scan(design, settings, faults):
    chains = int(settings["SCAN_CHAINS"])
    longest = int(settings["SCAN_CHAIN_MAX"])
    components = design["components"]
    flops = {name for name, c in components.items() if SCAN_FLOP.match(c["master"])}
    net_of = {}
    loads = {}
    for net, connections in design["nets"].items():
        for component, pin in connections:
            net_of[(component, pin)] = net
            loads.setdefault(net, []).append((component, pin))

    # what a net reaches through buffers and inverters: flop SI pins and ports
    def reached(net):
        found, ports, todo, done = [], [], [net], set()
        while todo:
            current = todo.pop()
            if current in done:
                continue
            done.add(current)
            for component, pin in loads.get(current, []):
                if component == "PIN":
                    ports.append(pin)
                elif pin == "SI" and component in flops:
                    found.append(component)
                elif pin == "A" and REPEATER.match(components[component]["master"]):
                    output = net_of.get((component, "Y"))
                    if output:
                        todo.append(output)
        return found, ports

    seen = set()
    for chain in range(chains):
        port = f"scan_in[{chain}]"
        net = net_of.get(("PIN", port))
        if net is None:
            faults.add("scan", f"{port} drives nothing")
            continue
        length = 0
        ports = []
        while True:
            following, ports = reached(net)
            if not following:
                break
            if len(following) > 1:
                faults.add("scan", f"chain {chain} forks after {length} flops")
                break
            flop = following[0]
            if flop in seen:
                faults.add("scan", f"chain {chain} runs into {flop} a second time")
                break
            seen.add(flop)
            length += 1
            net = net_of.get((flop, "QN"))
            if net is None:
                faults.add("scan", f"{flop} in chain {chain} drives nothing")
                break
        print(f"scan chain {chain}: {length} flops")
        if f"scan_out[{chain}]" not in ports:
            faults.add("scan", f"chain {chain} does not end at scan_out[{chain}]")
        if length > longest:
            faults.add("scan", f"chain {chain} has {length} flops, over {longest}")
        if length == 0:
            faults.add("scan", f"chain {chain} is empty")
    missing = flops - seen
    if missing:
        faults.add("scan", f"{len(missing)} scan flops are on no chain, such as {sorted(missing)[0]}")


def check_flavours(design, settings, faults):
    cells = [c["master"] for c in design["components"].values() if c["master"] not in MACRO_KINDS]
    cells = [master for master in cells if not master.startswith(("TAPCELL", "FILLER", "DECAP"))]
    slvt = sum(1 for master in cells if master.endswith("_SL"))
    share = 100.0 * slvt / len(cells) if cells else 0.0
    largest = float(settings["SLVT_SHARE_MAX"])
    print(f"SLVT share {share:.1f}% of {len(cells)} cells")
    if share > largest:
        faults.add("flavours", f"SLVT is {share:.1f}% of the cells, over {largest:g}%")


def check_layers(design, settings, faults):
    top = settings["MAX_ROUTING_LAYER"]
    if top != "M6":
        faults.add("layers", f"the settings route up to {top}, not M6")
    level = int(top[1:])
    for layer in sorted(design["layers"]):
        match = re.fullmatch(r"M(\d+)", layer)
        if match and int(match.group(1)) > level:
            faults.add("layers", f"something is drawn on {layer}, above {top}")


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]



def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file")
    parser.add_argument("--config", required=True, help="flow settings (config.tcl)")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEF files")
    args = parser.parse_args()

    faults = Faults()
    try:
        settings = read_settings(args.config)
        sizes = read_lef_sizes(args.lef)
        design = read_def(args.def_file)
        unknown = {c["master"] for c in design["components"].values()} - sizes.keys()
        if unknown:
            raise ValueError(f"no LEF size for {', '.join(sorted(unknown))}")
        check_utilization(design, sizes, settings, faults)
        check_keepouts(design, sizes, settings, faults)
        check_pins(design, settings, faults)
        check_macros(design, sizes, settings, faults)
        check_scan(design, settings, faults)
        check_flavours(design, settings, faults)
        check_layers(design, settings, faults)
    except (OSError, ValueError, KeyError, IndexError) as error:
        print(f"FLOORPLAN CHECK FAIL: cannot check: {error!r}")
        return 1
    for fault in faults:
        print(fault)
    if faults:
        print(f"FLOORPLAN CHECK FAIL: {len(faults)} faults")
        return 1
    print("FLOORPLAN CHECK PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
