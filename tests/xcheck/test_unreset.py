#!/usr/bin/env python3
"""The reset check must fail when one control register never leaves X, in the RTL or in a netlist."""

import argparse
import os
import re
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))

# level: RTL file, its register, the register's flop in a netlist, and an output that must then be unknown
CASES = {
    "bank": ("rtl/bank/slc_bank_tag.sv", "init_active", "u_tag/init_active", "sts_init"),
    "top": ("rtl/top/slc_reset_control.sv", "run", "u_reset/run", "up_arready"),
}


def run(command):
    result = subprocess.run(command, capture_output=True, text=True, cwd=ROOT)
    return result.returncode, result.stdout + result.stderr


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=sorted(CASES), required=True)
    parser.add_argument("--netlist", help="break this netlist in place of the RTL")
    parser.add_argument("--bank-netlist", help="top: the banks' netlist, with --netlist")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    rtl, register, flop, output_port = CASES[args.level]

    # broken copy
    if args.netlist:
        copy = os.path.abspath(os.path.join(args.out, "unreset.v"))
        status, text = run([sys.executable, os.path.join(HERE, "unreset_netlist.py"), os.path.abspath(args.netlist),
                            "--flop", flop, "--out", copy])
        check = ["--netlist", copy] + (["--bank-netlist", os.path.abspath(args.bank_netlist)]
                                       if args.bank_netlist else [])
    else:
        copy = os.path.abspath(os.path.join(args.out, os.path.basename(rtl)))
        status, text = run([sys.executable, os.path.join(HERE, "unreset_copy.py"), rtl, "--register", register,
                            "--out", copy])
        check = ["--replace", f"{rtl}={copy}"]
    print(text.strip())
    if status != 0:
        print("UNRESET TEST FAIL: no broken copy made")
        sys.exit(1)

    # the check on it
    status, text = run([sys.executable, os.path.join(HERE, "xcheck.py"), "--level", args.level, *check,
                        "--out", os.path.abspath(os.path.join(args.out, "sim"))])
    print(text.strip())
    row = re.search(rf"^{re.escape(output_port)}\s+always\s+\d+\s+(\d+)\s+\d+\s+(\w+)$", text, re.M)
    if status == 0 or "XCHECK FAIL" not in text:
        print("UNRESET TEST FAIL: the reset check passed")
        sys.exit(1)
    if not row or row.group(2) != "FAIL":
        print(f"UNRESET TEST FAIL: {output_port} was not found unknown")
        sys.exit(1)
    print(f"UNRESET TEST PASS: without the reset of {register}, {output_port} is unknown in {row.group(1)} "
          f"watched cycles and the check fails")


if __name__ == "__main__":
    main()
