#!/usr/bin/env python3
"""The layout checks pass their good cases in tests/fixtures/ and fail each bad one on its own fault."""

import os
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FIXTURES = os.path.join(ROOT, "tests", "fixtures")
LEF = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
LEFS = [os.path.join(LEF, name) for name in ("asap7sc7p5t_28_R_1x_220121a.lef", "fakeram7_256x32.lef")]
SETTINGS = os.path.join(FIXTURES, "bank_settings.tcl")


def fixture(*names):
    return [os.path.join(FIXTURES, name) for name in names]


def script(name, *args):
    return [sys.executable, os.path.join(ROOT, "scripts", name), *args]


def flat_timing(*names, table):
    return script("check_flat_timing.py", *fixture(*names), "--corners", "ss", "ff", "--modes", "func", "shift",
                  "--unannotated-max", "1", "--table", table)


def clock_skew(*names, report):
    return script("check_clock_skew.py", *fixture(*names), "--max", "100", "--report", report)


def slvt(name):
    return script("check_slvt.py", "--level", "slc_bank", *fixture(name), SETTINGS)


def bank_area(bank="area_good.def", top="area_top_good.def"):
    return script("check_bank_area.py", "--bank", *fixture(bank), "--bank-config", SETTINGS, "--lef", *LEFS,
                  "--top", *fixture(top), "--bank-lef", *fixture("area_bank.lef"),
                  "--top-config", *fixture("area_top_settings.tcl"))


def ir(name):
    return script("check_ir.py", "judge", "--level", "slc_bank", *fixture(f"{name}/figures.txt", "ir_limits.toml"))


def run_cases(scratch):
    table = os.path.join(scratch, "flat_timing.txt")
    report = os.path.join(scratch, "clock_skew.txt")
    good_flat = ("flat_ss_func.txt", "flat_ss_shift.txt", "flat_ff_func.txt", "flat_ff_shift.txt")
    bumps = os.path.join(scratch, "bumps.toml")

    # name, command, whether it passes, and the lines that its output must hold
    cases = [
        ("flat timing, all sessions met", flat_timing(*good_flat, table=table), True, ["FLAT TIMING PASS"]),
        ("flat timing, a hold miss at ff",
         flat_timing("flat_ss_func.txt", "flat_ss_shift.txt", "flat_ff_func_hold_miss.txt", "flat_ff_shift.txt",
                     table=table),
         False, ["ff func: hold misses by 3.2 ps", "FLAT TIMING FAIL"]),
        ("flat timing, a session missing", flat_timing(*good_flat[:3], table=table),
         False, ["FLAT TIMING FAIL: cannot check", "no session of ff shift"]),
        ("flat timing, a line cut short", flat_timing("flat_ss_func_garbled.txt", *good_flat[1:], table=table),
         False, ["FLAT TIMING FAIL: cannot check", "cannot read 'setup_tns_ps'"]),
        ("clock skew, within the limit", clock_skew("flat_ss_func.txt", "flat_ff_func.txt", report=report),
         True, ["CLOCK SKEW PASS"]),
        ("clock skew, one bank late", clock_skew("flat_ss_func_late_bank.txt", "flat_ff_func.txt", report=report),
         False, ["ss func: the arrivals spread over 131.1 ps", "CLOCK SKEW FAIL"]),
        ("SLVT share within the limit", slvt("slvt_within.def"), True, ["SLVT CHECK PASS"]),
        ("SLVT share over the limit", slvt("slvt_over.def"), False, ["slc_bank is 40.0% SLVT", "SLVT CHECK FAIL"]),
        ("SLVT share, a DEF cut short", slvt("slvt_truncated.def"), False, ["SLVT CHECK FAIL: cannot check"]),
        ("bank area, on target and 12 um channels", bank_area(), True,
         ["utilization 18.6% (target 20 +- 3)", "channel u_bank4 to u_bank6 (east)   12.000 um",
          "BANK AREA CHECK PASS"]),
        ("bank area, over the utilization", bank_area(bank="area_over_utilized.def"),
         False, ["utilization: 34.5% is not within 3 points of 20%", "BANK AREA CHECK FAIL: 1 fault"]),
        ("bank area, under the utilization", bank_area(bank="area_under_utilized.def"),
         False, ["utilization: 6.2% is not within 3 points of 20%", "BANK AREA CHECK FAIL: 1 fault"]),
        ("bank area, a 20 um channel", bank_area(top="area_top_wide_channel.def"),
         False, ["channels: u_bank4 to u_bank6 is 20.000 um, over 12 um", "BANK AREA CHECK FAIL: 1 fault"]),
        ("bank area, seven banks", bank_area(top="area_top_seven_banks.def"),
         False, ["7 bank instances of slc_bank, not 8", "BANK AREA CHECK FAIL: cannot check the bank channels"]),
        ("bank area, a top line cut short", bank_area(top="area_top_garbled.def"),
         False, ["cannot read line 13", "BANK AREA CHECK FAIL: cannot check the bank channels"]),
        ("bank area, no bank DEF", bank_area(bank="no_such.def"),
         False, ["BANK AREA CHECK FAIL: cannot check the bank's utilization\n"]),
        ("IR drop within the limit", ir("ir_bank"), True, ["IR CHECK PASS"]),
        ("IR drop, a hot spot", ir("ir_hot_spot"), False, ["slc_bank VDD: 1.53% is over 1%", "IR CHECK FAIL"]),
        ("IR drop, no ground run", ir("ir_no_ground"), False, ["IR CHECK FAIL: cannot check", "not of VDD and VSS"]),
        ("IR feed points from the bumps",
         script("check_ir.py", "sources", os.path.join(ROOT, "signoff", "slc_top.bumps.toml"), "--out",
                os.path.join(scratch, "bumps"), "--supply", "0.7", "--size", "2.0"),
         True, ["VDD: 2142 feed points on M9", "VSS: 2244 feed points on M9"]),
        ("feed points made afresh from the bump grid",
         [sys.executable, os.path.join(ROOT, "flow", "slc_top", "bumps.py"), "--out", bumps], True,
         ["2142 VDD and 2244 VSS feed points"]),
        ("feed points of sign-off equal to those made afresh",
         ["cmp", bumps, os.path.join(ROOT, "signoff", "slc_top.bumps.toml")], True, []),
    ]

    failures = []
    for name, command, passes, expected in cases:
        result = subprocess.run(command, capture_output=True, text=True, timeout=120, cwd=ROOT)
        output = result.stdout + result.stderr
        missing = [text for text in expected if text not in output]
        if (result.returncode == 0) != passes or missing:
            failures.append(f"{name}: expected exit {0 if passes else 1} and {missing}, got exit "
                            f"{result.returncode} and\n{output}")
        else:
            print(f"{name}: {'passes' if passes else 'fails'} as it should")
    return len(cases), failures


def main():
    with tempfile.TemporaryDirectory(prefix="layout_checks_") as scratch:
        count, failures = run_cases(scratch)
    for failure in failures:
        print(failure)
    print(f"{count - len(failures)} of {count} layout check cases as expected")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
