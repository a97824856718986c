#!/usr/bin/env python3
"""The utilization check must fail on edited copies of a layout, and pass on one sized to the target."""
import argparse
import os
import subprocess
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
import utilization  # noqa: E402
from gate_sim import CheckError  # noqa: E402

EDIT = r"""
read_db $::env(SOURCE)
set block [ord::get_db_block]
switch $::env(CASE) {
  macros_removed {
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} { odb::dbInst_destroy $inst }
    }
  }
  cell_unplaced {
    foreach inst [$block getInsts] {
      if {![[$inst getMaster] isBlock]} { $inst setPlacementStatus NONE ; break }
    }
  }
  core_on_target {
    set units [$block getDbUnitsPerMicron]
    set used 0.0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master getType] ne "CORE_SPACER"} {
        set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
      }
    }
    set core [$block getCoreArea]
    set height [expr {round($used / 0.52 / [$core dx])}]
    $block setCoreArea [odb::new_Rect [$core xMin] [$core yMin] [$core xMax] [expr {[$core yMin] + $height}]]
  }
}
write_db $::env(TARGET)
"""

CASES = {"macros_removed": "outside", "cell_unplaced": "not placed", "core_on_target": None}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("layout", help="an .odb to edit")
    parser.add_argument("--work", default="build/own/util_test")
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)
    script = os.path.join(args.work, "edit.tcl")
    with open(script, "w") as handle:
        handle.write(EDIT)
    missed = 0
    for case, expected in CASES.items():
        target = os.path.abspath(os.path.join(args.work, f"{case}.odb"))
        environment = dict(os.environ, SOURCE=os.path.abspath(args.layout), TARGET=target, CASE=case)
        ran = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", script], env=environment,
                             capture_output=True, text=True, timeout=600)
        if ran.returncode != 0 or not os.path.isfile(target):
            print(f"{case}: the edited layout could not be written: {ran.stderr.strip()[-200:]}")
            missed += 1
            continue
        try:
            failures = utilization.check(target, os.path.join(args.work, case), utilization.TOLERANCE_PCT, 600)
        except CheckError as error:
            failures = [str(error)]
        if expected is None:
            right = not failures
            verdict = "passes as it must" if right else "FAILS WRONGLY"
        else:
            right = any(expected in failure for failure in failures)
            verdict = "fails as it must" if right else "NOT CAUGHT"
        print(f"{case}: {verdict} ({'; '.join(failures) or 'passed'})")
        missed += not right
    print("UTILIZATION SELF-TEST FAIL" if missed else "UTILIZATION SELF-TEST PASS")
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
