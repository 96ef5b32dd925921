#!/usr/bin/env python3
"""Scan shift simulation of a scan-inserted netlist, each chain's length and polarity against its report"""

import argparse
import os
import subprocess
import sys
import time

from chains import find_length, make_pattern, read_report
from netlist import Netlist

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
SRAM_MODELS = ["sim/sram/sram_fault_pkg.sv", "sim/sram/fakeram_256x128.sv", "sim/sram/fakeram7_64x256.sv",
               "sim/sram/fakeram7_256x32.sv"]
OWN_CELLS = {"ICGx1_ASAP7_75t_R": "sim/cells/ICGx1_ASAP7_75t_R.sv"}
BANKS = 8
BANK_CHAINS = 4


def expected_chains(args):
    """{port index: (length, end inverted, source)} for every chain of the level."""
    expected = {chain: (length, inverted, "own")
                for chain, (length, inverted) in read_report(args.chains).items()}
    if args.bank_chains:
        bank = read_report(args.bank_chains)
        for index in range(BANKS):
            for chain, (length, inverted) in bank.items():
                expected[BANK_CHAINS * index + chain] = (length, inverted, f"u_bank{index}")
    return expected


def trace_chains(path, ports, bank_lengths):
    """Flops and inversions of each chain as the netlist connects it, or the reason it can't be traced."""
    design = Netlist(path)
    traced = {}
    for port in ports:
        try:
            stages = design.trace(f"scan_in[{port}]", f"scan_out[{port}]")
        except ValueError as error:
            traced[port] = (None, None, str(error))
            continue
        flops = 0
        inversions = 0
        for kind, name, inverting in stages:
            inversions += inverting
            if kind == "flop":
                flops += 1
                inversions += 1
            elif kind == "block":
                length, inverted = bank_lengths[int(name.split("[")[1].rstrip("]"))]
                flops += length
                inversions += length + inverted
        traced[port] = (flops, inversions % 2, "")
    return traced


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="the level's chain report")
    parser.add_argument("--bank-netlist", help="top: the bank's netlist")
    parser.add_argument("--bank-chains", help="top: the bank's chain report")
    parser.add_argument("--bank-view", choices=("model", "netlist"), default="model",
                        help="top: banks as a shift model from their report, or as their netlist")
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--threads", default=os.environ.get("THREADS", "4"))
    args = parser.parse_args()
    top_level = args.bank_chains is not None
    if top_level and not args.bank_netlist:
        parser.error("the top needs --bank-netlist with --bank-chains")
    for path in filter(None, (args.netlist, args.chains, args.bank_netlist, args.bank_chains)):
        if not os.path.isfile(path):
            sys.exit(f"SCAN SIM FAIL: no {path}")
    os.makedirs(args.out, exist_ok=True)
    started = time.time()

    # expectations
    expected = expected_chains(args)
    ports = sorted(expected)
    if ports != list(range(len(ports))):
        sys.exit(f"SCAN SIM FAIL: chain ports {ports} are not 0 to {len(ports) - 1}")
    bank_lengths = read_report(args.bank_chains) if top_level else {}
    traced = trace_chains(args.netlist, ports, bank_lengths)

    # sources
    netlists = [args.netlist]
    sources = [os.path.join(ROOT, path) for path in list(OWN_CELLS.values()) + SRAM_MODELS]
    if top_level and args.bank_view == "netlist":
        netlists.append(args.bank_netlist)
    elif top_level:
        model = os.path.join(args.out, "slc_bank_model.v")
        subprocess.run([sys.executable, os.path.join(os.path.dirname(__file__), "bank_model.py"),
                        "--netlist", args.bank_netlist, "--chains", args.bank_chains, "--out", model], check=True)
        sources.append(model)
    cells = os.path.join(args.out, "cells.v")
    subprocess.run([sys.executable, os.path.join(os.path.dirname(__file__), "cell_models.py"), *netlists,
                    "--out", cells, "--own", *OWN_CELLS], check=True)
    sources += netlists

    # pattern
    longest = max(length for length, _, _ in expected.values())
    cycles = longest + max(256, longest // 8)
    pattern = make_pattern(len(ports), cycles, args.seed)
    pattern_file = os.path.join(args.out, "pattern.txt")
    with open(pattern_file, "w") as file:
        for row in pattern:
            file.write("".join(str(bit) for bit in reversed(row)) + "\n")

    # simulation
    shift_log = os.path.join(args.out, "scan_out.txt")
    sim_log = os.path.join(args.out, "sim.log")
    command = [os.path.join(ROOT, "tools", "simulate.sh"), "--top", "scan_tb", "--log", sim_log, "--gates",
               "--threads", str(args.threads), "--library", cells, "--define", "SCAN_DUT=slc_top" if top_level
               else "SCAN_DUT=slc_bank", "--parameter", f"CHAINS={len(ports)}", "--parameter", f"CYCLES={cycles}",
               *sources, os.path.join(os.path.dirname(os.path.abspath(__file__)), "scan_tb.sv"),
               f"+pattern={pattern_file}", f"+log={shift_log}"]
    if os.path.exists(shift_log):
        os.remove(shift_log)
    status = subprocess.run(command).returncode
    with open(sim_log) as file:
        done = "SCAN BENCH DONE" in file.read()
    if status != 0 or not done or not os.path.exists(shift_log):
        sys.exit(f"SCAN SIM FAIL: the simulation did not finish (exit {status}), see {sim_log}")
    with open(shift_log) as file:
        rows = [line.strip() for line in file if line.strip()]
    if len(rows) != cycles:
        sys.exit(f"SCAN SIM FAIL: {len(rows)} of {cycles} cycles in {shift_log}")

    # lengths
    report = [f"{'chain':>5} {'source':>9} {'expected':>8} {'found':>6} {'netlist':>7} {'inverted':>8}  result"]
    failures = 0
    for port in ports:
        length, inverted, source = expected[port]
        want_inverted = (length + inverted) % 2
        sent = [row[port] for row in pattern]
        seen = [row[len(ports) - 1 - port] for row in rows]
        found = find_length(sent, seen)
        traced_length, traced_inverted, trace_error = traced[port]
        if found is None:
            result, found_text, polarity = "FAIL (no shifted copy of scan_in)", "none", "-"
        else:
            found_length, found_inverted = found
            found_text, polarity = str(found_length), "yes" if found_inverted else "no"
            if found_length != length:
                result = "FAIL (length)"
            elif found_inverted != want_inverted:
                result = "FAIL (polarity)"
            else:
                result = "pass"
        if traced_length is not None and (traced_length != length or traced_inverted != want_inverted):
            result += "; netlist trace differs from the report"
        if trace_error:
            result += f"; trace: {trace_error}"
        if not result.startswith("pass"):
            failures += 1
        report.append(f"{port:>5} {source:>9} {length:>8} {found_text:>6} "
                      f"{traced_length if traced_length is not None else '-':>7} {polarity:>8}  {result}")

    seconds = time.time() - started
    report.append("")
    report.append(f"{len(ports) - failures} of {len(ports)} chains pass, {cycles} shift cycles, {seconds:.0f} s, "
                  f"netlist {args.netlist}" + (f", banks as {args.bank_view}" if top_level else ""))
    with open(os.path.join(args.out, "scan_sim.rpt"), "w") as file:
        file.write("\n".join(report) + "\n")
    print("\n".join(report))
    print("SCAN SIM PASS" if failures == 0 else f"SCAN SIM FAIL: {failures} of {len(ports)} chains")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
