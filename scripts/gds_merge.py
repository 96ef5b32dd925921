#!/usr/bin/env python3
"""Stream a routed DEF to GDS and fill in the cells' layouts from their GDS files."""

import argparse
import re
import sys
from pathlib import Path

import klayout.db as db


def load_options(lyt, lefs):
    tech = db.Technology.technology_from_xml(Path(lyt).read_text())
    options = tech.load_layout_options
    config = options.lefdef_config
    # The technology names its LEF relative to a flow folder, so the LEFs given here are read instead.
    config.read_lef_with_def = False
    config.lef_files = [str(Path(lef).resolve()) for lef in lefs]
    return options


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--lyt", required=True, help="KLayout technology with the LEF/DEF layer map")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then the cells' LEFs")
    parser.add_argument("--gds", nargs="+", required=True, help="GDS files of the cells and blocks")
    parser.add_argument("--empty", default="", help="cells that may have no layout (regular expression)")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.def_file, load_options(args.lyt, args.lef))
    top = layout.top_cell()
    print(f"{args.def_file}: top cell {top.name}, {top.child_instances()} instances")

    # cell layouts
    # Each cell the DEF placed gets the layout of the first GDS file that holds it. What the LEFs drew
    # into it is dropped, vias aside, which are the DEF's own.
    used = {layout.cell(index).name: layout.cell(index) for index in top.called_cells()}
    filled = set()
    for gds in args.gds:
        library = db.Layout()
        library.read(gds)
        for name, cell in used.items():
            if name in filled or not library.has_cell(name):
                continue
            cell.clear()
            source = library.cell(name)
            cell.copy_tree(source)
            filled.add(name)
        print(f"{gds}: {len(filled)} cells filled so far")

    # cells without a layout
    empty = re.compile(args.empty) if args.empty else None
    missing = []
    for name, cell in used.items():
        if name in filled or name.startswith("VIA") or cell.is_proxy():
            continue
        if empty and empty.fullmatch(name):
            cell.clear()
            print(f"{name}: no layout, left empty")
        else:
            missing.append(name)
    if missing:
        sys.exit(f"no layout for {len(missing)} cells: {' '.join(sorted(missing)[:20])}")

    # Cells that the copies brought in but nothing places go, so that the file has one top cell.
    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            cell.prune_cell()
    if len(layout.top_cells()) != 1:
        sys.exit(f"{len(layout.top_cells())} top cells after the merge")

    layout.write(args.out)
    print(f"wrote {args.out}: {len(filled)} cells from GDS, top cell {top.name}")


if __name__ == "__main__":
    main()
