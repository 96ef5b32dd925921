#!/usr/bin/env python3
"""Run-time copy of the ASAP7 cell models that the given netlists use, in all three flavours"""

import argparse
import os
import re
import sys

STDCELL = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "verilog", "stdcell")
SOURCES = ("asap7sc7p5t_INVBUF_RVT_TT_201020.v", "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
           "asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_OA_RVT_TT_201020.v", "asap7sc7p5t_SEQ_RVT_TT_220101.v")
SUFFIX = re.compile(r"^(\w+)_ASAP7_75t_(R|L|SL)$")
MODULE = re.compile(r"^module (\w+)_ASAP7_75t_R\b.*?^endmodule\s*$", re.M | re.S)
PRIMITIVE = re.compile(r"^`ifdef (_udp_def_\w+)\s*$.*?^`endif\s*$", re.M | re.S)
INSTANCE = re.compile(r"^\s*(\w+)\s+\\?\S+\s*\(", re.M)


def used_cells(netlists):
    cells = set()
    for path in netlists:
        with open(path) as file:
            cells.update(match.group(1) for match in INSTANCE.finditer(file.read()))
    return {cell for cell in cells if SUFFIX.match(cell)}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlists", nargs="+")
    parser.add_argument("--out", required=True)
    parser.add_argument("--own", nargs="*", default=[],
                        help="cells that the project models itself, left out of the copy")
    args = parser.parse_args()

    # the RVT models, with each primitive once
    bodies = {}
    primitives = {}
    for name in SOURCES:
        with open(os.path.join(STDCELL, name)) as file:
            text = file.read()
        for match in PRIMITIVE.finditer(text):
            primitives.setdefault(match.group(1), match.group(0))
        for match in MODULE.finditer(text):
            bodies[match.group(1)] = match.group(0)

    # every flavour that the netlists use
    wanted = sorted(used_cells(args.netlists) - set(args.own))
    missing = []
    lines = ["`timescale 1ns/10ps", ""] + list(primitives.values()) + [""]
    for cell in wanted:
        base, flavour = SUFFIX.match(cell).groups()
        if base not in bodies:
            missing.append(cell)
            continue
        body = bodies[base].replace(f"{base}_ASAP7_75t_R", cell)
        lines += ["`celldefine", body, "`endcelldefine", ""]
    if missing:
        sys.exit(f"no model for {' '.join(missing)}")

    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as file:
        file.write("\n".join(lines))
    print(f"{len(wanted)} cell models in {args.out}")


if __name__ == "__main__":
    main()
