#!/usr/bin/env python3
"""The scan shift simulation must fail on a netlist with one flop left out of one chain, on that chain alone"""

import argparse
import os
import re
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))


def run(command):
    result = subprocess.run(command, capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--chain", type=int, required=True, help="the chain to break")
    parser.add_argument("--bank-netlist")
    parser.add_argument("--bank-chains")
    parser.add_argument("--bank-view", default="model")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    broken = os.path.join(args.out, "broken.v")
    status, output = run([sys.executable, os.path.join(HERE, "break_chain.py"), args.netlist,
                          "--chain", str(args.chain), "--out", broken])
    print(output.strip())
    if status != 0:
        sys.exit("BAD CHAIN TEST FAIL: no broken copy made")

    command = [sys.executable, os.path.join(HERE, "scan_sim.py"), "--netlist", broken, "--chains", args.chains,
               "--out", os.path.join(args.out, "sim")]
    if args.bank_chains:
        command += ["--bank-netlist", args.bank_netlist, "--bank-chains", args.bank_chains,
                    "--bank-view", args.bank_view]
    status, output = run(command)
    print(output.strip())

    # exactly the broken chain fails, one flop short
    rows = {int(match.group(1)): match for match in
            re.finditer(r"^\s*(\d+)\s+\S+\s+(\d+)\s+(\S+)\s+\S+\s+\S+\s+(pass|FAIL.*)$", output, re.M)}
    problems = []
    if status == 0:
        problems.append("the simulation passed")
    if args.chain not in rows:
        problems.append(f"no row for chain {args.chain}")
    else:
        row = rows[args.chain]
        if not row.group(4).startswith("FAIL (length)") or row.group(3) != str(int(row.group(2)) - 1):
            problems.append(f"chain {args.chain}: expected a length one short of {row.group(2)}, got "
                            f"{row.group(3)} ({row.group(4)})")
    others = [chain for chain, row in rows.items() if chain != args.chain and row.group(4) != "pass"]
    if others:
        problems.append(f"chains {others} fail too")
    if problems:
        print("BAD CHAIN TEST FAIL: " + "; ".join(problems))
        sys.exit(1)
    print(f"BAD CHAIN TEST PASS: chain {args.chain} fails one flop short, as it should, and no other chain fails")


if __name__ == "__main__":
    main()
