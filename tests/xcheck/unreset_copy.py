#!/usr/bin/env python3
"""A copy of one RTL file in which one register loses its reset value"""

import argparse
import re
import sys

RESET_BRANCH = re.compile(r"if\s*\(\s*!\s*(?:reset_n|rst_n|hub_rst_n)\s*\)\s*begin(.*?)\bend\s+else", re.S)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("rtl")
    parser.add_argument("--register", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.rtl) as file:
        text = file.read()
    assignment = re.compile(rf"^[ \t]*{re.escape(args.register)}\s*<=[^;]*;[ \t]*\n", re.M)
    hits = []
    for branch in RESET_BRANCH.finditer(text):
        for match in assignment.finditer(text, branch.start(1), branch.end(1)):
            hits.append(match)
    if len(hits) != 1:
        sys.exit(f"{args.rtl}: {len(hits)} reset assignments of {args.register}, expected exactly one")

    removed = hits[0]
    with open(args.out, "w") as file:
        file.write(text[:removed.start()] + text[removed.end():])
    line = text.count("\n", 0, removed.start()) + 1
    print(f"{args.out}: line {line} of {args.rtl} left out: {removed.group(0).strip()}")


if __name__ == "__main__":
    main()
