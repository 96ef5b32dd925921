#!/usr/bin/env python3
"""Static IR drop of each level against the share of its sign-off limits, with the inputs of its session."""

import argparse
import csv
import os
import sys
import tomllib

GROUND = "VSS"


def write_sources(args):
    """One file of feed points a net, from the sign-off's supply sources (the bumps)."""
    sources = tomllib.load(open(args.bumps, "rb"))["power"]["sources"]
    os.makedirs(args.out, exist_ok=True)
    for net, points in sources.items():
        volts = 0.0 if net == GROUND else args.supply
        with open(os.path.join(args.out, f"{net}.vsrc"), "w") as stream:
            for layer, x, y in points:
                stream.write(f"{x:.3f}, {y:.3f}, {args.size:g}, {volts:g}\n")
        print(f"{net}: {len(points)} feed points on {', '.join(sorted({point[0] for point in points}))}")
    return 0


def macro_power(args):
    """The macros' estimated power in mW, as master and value pairs for the session."""
    powers = tomllib.load(open(args.limits, "rb"))["power"]["macro_mw"]
    print(" ".join(f"{master} {value:g}" for master, value in powers.items()))
    return 0


def read_figures(path):
    figures = {"run": []}
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if not words:
            continue
        if words[0] == "run" and len(words) == 6:
            net, volts, run, points, voltages = words[1:]
            figures["run"].append({"net": net, "volts": float(volts), "run": run, "points": int(points),
                                   "voltages": os.path.join(os.path.dirname(path), voltages)})
        elif words[0] != "run" and len(words) == 2:
            figures[words[0]] = words[1]
        else:
            raise ValueError(f"{path}:{number}: cannot read '{line.strip()}'")
    for name in ("level", "activity", "supply_v", "cell_power_w", "macro_power_w", "power_w"):
        if name not in figures:
            raise ValueError(f"{path}: no {name}")
    return figures


def worst_drop(run):
    """Largest drop at an instance pin (V), and the instance, from a voltage file of the session."""
    worst = None
    with open(run["voltages"]) as stream:
        for row in csv.DictReader(stream):
            volts = float(row["Voltage"])
            drop = run["volts"] - volts if run["volts"] > 0 else volts
            if worst is None or drop > worst[0]:
                worst = (drop, row["Instance"])
    if worst is None:
        raise ValueError(f"{run['voltages']}: no instance pin")
    return worst


def judge(args):
    misses = []
    table = []
    for level, figures_file, limits_file in args.level:
        try:
            limit = float(tomllib.load(open(limits_file, "rb"))["limits"]["ir_drop_pct"])
            figures = read_figures(figures_file)
            supply = float(figures["supply_v"])
            nets = {}
            for run in figures["run"]:
                if run["points"] <= 0:
                    raise ValueError(f"{level}: run {run['run']} of {run['net']} has no feed point")
                drop, instance = worst_drop(run)
                if run["net"] not in nets or drop > nets[run["net"]][0]:
                    nets[run["net"]] = (drop, instance, run["run"], run["points"])
            if set(nets) != {"VDD", GROUND}:
                raise ValueError(f"{level}: drops of {', '.join(sorted(nets)) or 'no net'}, not of VDD and {GROUND}")
        except (OSError, ValueError, KeyError, tomllib.TOMLDecodeError) as error:
            print(f"IR CHECK FAIL: cannot check {level}: {error!r}")
            return 1
        print(f"{level}: {float(figures['power_w']) * 1000:.1f} mW at activity {figures['activity']} "
              f"({float(figures['cell_power_w']) * 1000:.1f} mW of cells, "
              f"{float(figures['macro_power_w']) * 1000:.1f} mW given for macros and blocks), {supply:g} V")
        for net, (drop, instance, run, points) in sorted(nets.items()):
            share = 100.0 * drop / supply
            table.append((level, net, drop, share, limit, run, points, instance))
            if share > limit:
                misses.append(f"{level} {net}: {share:.2f}% is over {limit:g}%")

    print(f"{'level':<10} {'net':<5} {'drop mV':>8} {'% supply':>9} {'limit %':>8} {'feed':>7} {'points':>7}  worst at")
    for level, net, drop, share, limit, run, points, instance in table:
        print(f"{level:<10} {net:<5} {1000 * drop:>8.2f} {share:>9.2f} {limit:>8g} {run:>7} {points:>7}  {instance}")
    for miss in misses:
        print(miss)
    if misses:
        print(f"IR CHECK FAIL: {len(misses)} of {len(table)} nets over their limit")
        return 1
    print(f"IR CHECK PASS: {len(table)} nets within their limit")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    commands = parser.add_subparsers(dest="command", required=True)

    sources = commands.add_parser("sources", help=write_sources.__doc__)
    sources.add_argument("bumps", help="TOML file with [power.sources]")
    sources.add_argument("--out", required=True, help="folder for NET.vsrc")
    sources.add_argument("--supply", type=float, required=True, help="VDD's voltage")
    sources.add_argument("--size", type=float, required=True, help="side of a feed point, um")
    sources.set_defaults(run=write_sources)

    macros = commands.add_parser("macro-power", help=macro_power.__doc__)
    macros.add_argument("limits", help="TOML file with [power.macro_mw]")
    macros.set_defaults(run=macro_power)

    verdict = commands.add_parser("judge", help="the verdict on the sessions' figures")
    verdict.add_argument("--level", nargs=3, action="append", required=True, metavar=("NAME", "FIGURES", "LIMITS"),
                         help="a level, the figures of its session and its sign-off limits (TOML)")
    verdict.set_defaults(run=judge)

    args = parser.parse_args()
    return args.run(args)


if __name__ == "__main__":
    sys.exit(main())
