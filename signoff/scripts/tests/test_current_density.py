#!/usr/bin/env python3
"""The current-density check must fail on broken copies of an IR run's current files and of the LEF."""
import argparse
import os
import re
import shutil
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
import current_density  # noqa: E402
from gate_sim import CheckError, kit_path  # noqa: E402


def copy_run(source, target):
    os.makedirs(target, exist_ok=True)
    for net in ("VDD", "VSS"):
        shutil.copy(os.path.join(source, f"{net}.current.csv"), os.path.join(target, f"{net}.current.csv"))


def edit_lines(path, change):
    with open(path) as handle:
        lines = handle.read().splitlines()
    with open(path, "w") as handle:
        handle.write("\n".join(change(lines)) + "\n")


def overloaded_strap(folder, lef):
    def change(lines):
        for position, line in enumerate(lines):
            if line.startswith("TopMetal1,") and ",TopMetal1," in line:
                fields = line.split(",")
                lines[position] = ",".join(fields[:6] + ["1.000e+00"])
                return lines
        raise CheckError("no TopMetal1 segment to overload")
    edit_lines(os.path.join(folder, "VDD.current.csv"), change)
    return lef, "VDD TopMetal1"


def unreadable_line(folder, lef):
    edit_lines(os.path.join(folder, "VSS.current.csv"), lambda lines: lines[:100] + ["Metal5,12.0,oops"] + lines[100:])
    return lef, "cannot read"


def missing_file(folder, lef):
    os.remove(os.path.join(folder, "VSS.current.csv"))
    return lef, "no current file"


def layer_without_limit(folder, lef):
    copy = os.path.join(folder, "tech.lef")
    with open(lef) as handle:
        text = handle.read()
    text, count = re.subn(r"(?ms)(^LAYER Metal5\b.*?)^\s*DCCURRENTDENSITY[^;]*;\s*$", r"\1", text, count=1)
    if count != 1:
        raise CheckError("no DCCURRENTDENSITY of Metal5 to remove")
    with open(copy, "w") as handle:
        handle.write(text)
    return copy, "no DCCURRENTDENSITY for Metal5"


CASES = [overloaded_strap, unreadable_line, missing_file, layer_without_limit]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--ir", default="build/signoff/islay_wfc/ir")
    parser.add_argument("--layout", default="build/flow/final/islay_wfc.odb")
    parser.add_argument("--work", default="build/own/current_test")
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()
    lef = kit_path("sg13g2_stdcell", "lef", "sg13g2_tech.lef")
    missed = 0
    for case in CASES:
        folder = os.path.join(args.work, case.__name__)
        copy_run(args.ir, folder)
        case_lef, expected = case(folder, lef)
        try:
            failures = current_density.check(folder, args.layout, case_lef, ["VDD", "VSS"], 1.25, 0.70,
                                             folder, args.timeout)
        except CheckError as error:
            failures = [str(error)]
        caught = any(expected in failure for failure in failures)
        print(f"{case.__name__}: {'fails as it must' if caught else 'NOT CAUGHT'} ({'; '.join(failures) or 'passed'})")
        missed += not caught
    print("CURRENT DENSITY SELF-TEST FAIL" if missed else "CURRENT DENSITY SELF-TEST PASS")
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
