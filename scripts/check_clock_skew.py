#!/usr/bin/env python3
"""Spread of the clock arrival over all registers and macros of the flat hierarchy, at each corner."""

import argparse
import sys

from check_flat_timing import read_figures


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("figures", nargs="+", help="figures of the flat sessions, one per corner")
    parser.add_argument("--max", type=float, required=True, help="largest spread, ps")
    parser.add_argument("--report", required=True, help="report file to write")
    args = parser.parse_args()

    try:
        sessions = [read_figures(path) for path in args.figures]
        for path, figures in zip(args.figures, sessions):
            if not figures["sinks"]:
                raise ValueError(f"{path}: no clock sink")
    except (OSError, ValueError) as error:
        print(f"CLOCK SKEW FAIL: cannot check: {error!r}")
        return 1

    faults = []
    lines = []
    for figures in sessions:
        where = f"{figures['corner']} {figures['mode']}"
        groups = figures["sinks"]
        lines.append(f"{where}, clock {figures['clock']} (ps, midway between early and late arrival)")
        lines.append(f"  {'sinks':<15} {'count':>6} {'earliest':>10} {'latest':>10} {'spread':>8}")
        for group, sinks in sorted(groups.items()):
            lines.append(f"  {group:<15} {sinks['count']:>6} {sinks['first']:>10.1f} {sinks['last']:>10.1f} "
                         f"{sinks['last'] - sinks['first']:>8.1f}")
        first = min(groups.values(), key=lambda sinks: sinks["first"])
        last = max(groups.values(), key=lambda sinks: sinks["last"])
        skew = last["last"] - first["first"]
        count = sum(sinks["count"] for sinks in groups.values())
        lines.append(f"  all {count} sinks: {skew:.1f} ps, from {first['first_pin']} to {last['last_pin']}")
        if figures["clock"] != "propagated":
            faults.append(f"{where}: clocks are {figures['clock']}, so no arrival was measured through the tree")
        if figures["unclocked_sinks"] > 0:
            faults.append(f"{where}: {figures['unclocked_sinks']:.0f} register clock pins get no clock")
        if skew > args.max:
            faults.append(f"{where}: the arrivals spread over {skew:.1f} ps, over {args.max:g} ps")

    if faults:
        verdict = f"CLOCK SKEW FAIL: {len(faults)} faults"
    else:
        verdict = f"CLOCK SKEW PASS: every corner within {args.max:g} ps"
    text = "\n".join(lines + faults + [verdict]) + "\n"
    try:
        with open(args.report, "w") as stream:
            stream.write(text)
    except OSError as error:
        print(f"CLOCK SKEW FAIL: cannot write the report: {error!r}")
        return 1
    print(text, end="")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
