#!/usr/bin/env python3
"""The floorplan check passes the good case of tests/cases/ and fails each bad one on its own check."""

import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")
LEF = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
LEFS = [os.path.join(LEF, name) for name in (
    "asap7sc7p5t_28_R_1x_220121a.lef", "fakeram_256x128.lef", "fakeram7_64x256.lef", "fakeram7_256x32.lef")]


def run(def_file):
    command = [sys.executable, os.path.join(ROOT, "scripts", "check_floorplan.py"), def_file,
               "--config", os.path.join(CASES, "floorplan_settings.tcl"), "--lef", *LEFS]
    result = subprocess.run(command, capture_output=True, text=True, timeout=60)
    return result.returncode, result.stdout + result.stderr


def main():
    failures = []
    status, output = run(os.path.join(CASES, "floorplan_good.def"))
    if status != 0 or "FLOORPLAN CHECK PASS" not in output:
        failures.append(f"floorplan_good.def: expected a pass, got\n{output}")

    status, output = run(os.path.join(CASES, "no_such.def"))
    if status == 0 or "cannot check" not in output:
        failures.append(f"a missing DEF: expected a failure, got\n{output}")

    cases = [line.split() for line in open(os.path.join(CASES, "floorplan_faults.txt")) if not line.startswith("#")]
    for stem, check in cases:
        status, output = run(os.path.join(CASES, stem))
        if status == 0 or f"\n{check}: " not in f"\n{output}":
            failures.append(f"{stem}: expected a '{check}' fault, got\n{output}")
        else:
            print(f"{stem}: fails as it should on {check}")

    for failure in failures:
        print(failure)
    print(f"{len(cases) + 2 - len(failures)} of {len(cases) + 2} floorplan cases as expected")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
