#!/usr/bin/env python3
"""Reset simulation of one level from X, with its control outputs watched from late in reset to the end"""

import argparse
import json
import os
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
SIM_MODELS = ["sim/cells/ICGx1_ASAP7_75t_R.sv", "sim/sram/sram_fault_pkg.sv", "sim/sram/fakeram_256x128.sv",
              "sim/sram/fakeram7_64x256.sv", "sim/sram/fakeram7_256x32.sv"]
DESIGNS = {"bank": "designs/slc_bank.json", "top": "designs/slc_top.json"}


def rtl_files(level, replaced):
    with open(os.path.join(ROOT, DESIGNS[level])) as file:
        files = json.load(file)["files"]
    return [replaced.get(path, os.path.join(ROOT, path)) for path in files]


def parse(log):
    ports = []
    notes = []
    verdict = None
    for line in log.splitlines():
        if line.startswith("XCHECK PORT "):
            name, rule, judged, unknown, known_from = line.split()[2:7]
            ports.append((name, rule, int(judged), int(unknown), int(known_from)))
        elif line.startswith(("XCHECK RESET", "XCHECK ACTIVITY", "XCHECK UNKNOWN", "XCHECK STALL")):
            notes.append(line[len("XCHECK "):])
        elif line.startswith(("XCHECK PASS", "XCHECK FAIL")):
            verdict = line
    return ports, notes, verdict


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=sorted(DESIGNS), required=True)
    parser.add_argument("--netlist", help="run this netlist in place of the level's RTL")
    parser.add_argument("--bank-netlist", help="top: the banks' netlist, with --netlist")
    parser.add_argument("--replace", action="append", default=[], metavar="RTL=COPY",
                        help="take COPY in place of one RTL file of the design")
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", default=os.environ.get("THREADS", "4"))
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    started = time.time()

    # sources
    replaced = dict(item.split("=", 1) for item in args.replace)
    options = []
    if args.netlist:
        netlists = [args.netlist] + ([args.bank_netlist] if args.level == "top" else [])
        if None in netlists:
            sys.exit("XCHECK FAIL: the top's netlist needs --bank-netlist")
        for path in netlists:
            if not os.path.isfile(path):
                sys.exit(f"XCHECK FAIL: no {path}")
        cells = os.path.join(args.out, "cells.v")
        subprocess.run([sys.executable, os.path.join(ROOT, "tests", "scan", "cell_models.py"), *netlists,
                        "--out", cells, "--own", "ICGx1_ASAP7_75t_R"], check=True)
        design = [os.path.abspath(path) for path in netlists]
        options = ["--gates", "--library", cells]
    else:
        design = rtl_files(args.level, replaced)
    sources = [os.path.join(ROOT, path) for path in SIM_MODELS] + design + [
        os.path.join(HERE, "xcheck_pkg.sv"), os.path.join(HERE, f"xcheck_{args.level}_tb.sv")]

    # simulation
    sim_log = os.path.join(args.out, "sim.log")
    command = [os.path.join(ROOT, "tools", "simulate.sh"), "--top", f"xcheck_{args.level}_tb", "--log", sim_log,
               "--threads", str(args.threads), *options, *sources]
    status = subprocess.run(command).returncode
    with open(sim_log) as file:
        ports, notes, verdict = parse(file.read())
    seconds = time.time() - started

    # report
    if args.netlist:
        source = " and ".join(netlists)
    else:
        source = "RTL" + (" with " + ", ".join(replaced.values()) if replaced else "")
    report = [f"{'output':<18} {'judged':<22} {'cycles':>6} {'unknown':>7} {'known from':>10}  result"]
    for name, rule, judged, unknown, known_from in sorted(ports):
        rule_text = "always" if rule == "always" else f"with {rule}"
        report.append(f"{name:<18} {rule_text:<22} {judged:>6} {unknown:>7} {known_from:>10}  "
                      f"{'pass' if unknown == 0 and judged > 0 else 'FAIL'}")
    report += [""] + notes + [f"{args.level}, {source}, {seconds:.0f} s"]
    with open(os.path.join(args.out, "xcheck.rpt"), "w") as file:
        file.write("\n".join(report) + "\n")
    print("\n".join(report))

    if verdict is None:
        print(f"XCHECK FAIL: the simulation did not finish (exit {status}), see {sim_log}")
        sys.exit(1)
    if status != 0 and verdict == "XCHECK PASS":
        verdict = f"XCHECK FAIL: the simulation reported errors (exit {status}), see {sim_log}"
    print(verdict)
    sys.exit(0 if verdict == "XCHECK PASS" else 1)


if __name__ == "__main__":
    main()
