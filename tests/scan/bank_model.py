#!/usr/bin/env python3
"""A shift-only model of slc_bank, with the bank's ports and its chains as the report gives them"""

import argparse
import re

from chains import read_report


def bank_ports(netlist):
    with open(netlist) as file:
        text = file.read(400000)
    header = text[text.index("module slc_bank"):]
    header = header[:header.index("wire ")] if "wire " in header else header
    return re.findall(r"^\s*(input|output)\s*(\[\d+:\d+\])?\s*(\w+)\s*;", header, re.M)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="the bank's netlist, for its ports")
    parser.add_argument("--chains", required=True, help="the bank's chain report")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    ports = bank_ports(args.netlist)
    chains = read_report(args.chains)
    names = [name for _, _, name in ports]
    for needed in ("clk", "scan_en", "scan_in", "scan_out"):
        if needed not in names:
            raise SystemExit(f"{args.netlist}: slc_bank has no port {needed}")

    lines = ["// shift-only model of slc_bank, written from its netlist's ports and its chain report",
             f"module slc_bank ({', '.join(names)});"]
    for direction, width, name in ports:
        lines.append(f"  {direction} {width or ''} {name};".replace("  ;", ";"))
    lines.append("")
    for direction, width, name in ports:
        if direction == "output" and name != "scan_out":
            lines.append(f"  assign {name} = '0;")
    lines.append("")

    # Each flop gives QN, so every stage inverts, and the report's end cell is an inverter after an odd count.
    for chain in sorted(chains):
        length, inverted = chains[chain]
        lines += [f"  reg [{length - 1}:0] chain_{chain};",
                  "  always @(posedge clk)",
                  "    if (scan_en)",
                  f"      chain_{chain} <= ~{{chain_{chain}[{length - 2}:0], scan_in[{chain}]}};"
                  if length > 1 else f"      chain_{chain} <= ~scan_in[{chain}];",
                  f"  assign scan_out[{chain}] = {'~' if inverted else ''}chain_{chain}[{length - 1}];",
                  ""]
    lines.append("endmodule")
    with open(args.out, "w") as file:
        file.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
