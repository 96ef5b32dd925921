#!/usr/bin/env python3
"""Setup and hold slack of the flat hierarchy in every corner and mode, from the flat timing sessions."""

import argparse
import sys

NUMBERS = ("banks", "setup_worst_ps", "setup_tns_ps", "hold_worst_ps", "hold_tns_ps", "nets", "unannotated_drivers",
           "unclocked_sinks")
WORDS = ("corner", "mode", "clock")


def read_figures(path):
    """The figures of one flat session; a missing or unreadable line is an error."""
    figures = {"sinks": {}}
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if not words:
            continue
        try:
            if words[0] == "sinks" and len(words) == 7:
                group, count, first, first_pin, last, last_pin = words[1:]
                figures["sinks"][group] = {"count": int(count), "first": float(first), "first_pin": first_pin,
                                           "last": float(last), "last_pin": last_pin}
            elif words[0] in NUMBERS and len(words) == 2:
                figures[words[0]] = float(words[1])
            elif words[0] in WORDS and len(words) == 2:
                figures[words[0]] = words[1]
            else:
                raise ValueError
        except ValueError:
            raise ValueError(f"{path}:{number}: cannot read '{line.strip()}'") from None
    missing = [name for name in NUMBERS + WORDS if name not in figures]
    if missing:
        raise ValueError(f"{path}: no {', '.join(missing)}")
    return figures


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("figures", nargs="+", help="figures of the sessions, one per corner and mode")
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--unannotated-max", type=float, required=True,
                        help="largest share of nets whose driver has no parasitics, percent")
    parser.add_argument("--table", required=True, help="table file to write")
    args = parser.parse_args()

    sessions = {}
    try:
        for path in args.figures:
            figures = read_figures(path)
            key = (figures["corner"], figures["mode"])
            if key in sessions:
                raise ValueError(f"{path}: a second session of {key[0]} {key[1]}")
            sessions[key] = figures
        missing = [f"{corner} {mode}" for corner in args.corners for mode in args.modes if (corner, mode) not in sessions]
        if missing:
            raise ValueError(f"no session of {', '.join(missing)}")
    except (OSError, ValueError) as error:
        print(f"FLAT TIMING FAIL: cannot check: {error!r}")
        return 1

    faults = []
    lines = [f"{'corner':<7} {'mode':<6} {'clock':<11} {'setup WNS':>10} {'setup TNS':>12} {'hold WNS':>10} "
             f"{'hold TNS':>12} {'unannotated':>12}",
             "(ps; a WNS above zero is the worst slack, met)"]
    for corner in args.corners:
        for mode in args.modes:
            figures = sessions[(corner, mode)]
            unannotated = 100.0 * figures["unannotated_drivers"] / max(figures["nets"], 1)
            lines.append(f"{corner:<7} {mode:<6} {figures['clock']:<11} {figures['setup_worst_ps']:>10.1f} "
                         f"{figures['setup_tns_ps']:>12.1f} {figures['hold_worst_ps']:>10.1f} "
                         f"{figures['hold_tns_ps']:>12.1f} {unannotated:>11.2f}%")
            where = f"{corner} {mode}"
            if figures["clock"] != "propagated":
                faults.append(f"{where}: timed with {figures['clock']} clocks, not through the tree")
            if figures["banks"] < 1:
                faults.append(f"{where}: no bank was linked")
            if unannotated > args.unannotated_max:
                faults.append(f"{where}: {unannotated:.2f}% of the nets have no parasitics, over {args.unannotated_max:g}%")
            if figures["setup_worst_ps"] < 0:
                faults.append(f"{where}: setup misses by {-figures['setup_worst_ps']:.1f} ps "
                              f"(TNS {figures['setup_tns_ps']:.1f} ps)")
            if figures["hold_worst_ps"] < 0:
                faults.append(f"{where}: hold misses by {-figures['hold_worst_ps']:.1f} ps "
                              f"(TNS {figures['hold_tns_ps']:.1f} ps)")

    if faults:
        verdict = f"FLAT TIMING FAIL: {len(faults)} faults"
    else:
        verdict = f"FLAT TIMING PASS: {len(sessions)} sessions meet setup and hold"
    text = "\n".join(lines + faults + [verdict]) + "\n"
    try:
        with open(args.table, "w") as stream:
            stream.write(text)
    except OSError as error:
        print(f"FLAT TIMING FAIL: cannot write the table: {error!r}")
        return 1
    print(text, end="")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
