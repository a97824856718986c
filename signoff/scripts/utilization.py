#!/usr/bin/env python3
"""Utilization of a layout (cells and macros over the core area) against the target of 52%.

The target is stated as a whole percentage, so the layout meets it when its utilization rounds
to 52%, that is within 0.5 percentage points. Filler and decap cells (LEF class CORE SPACER)
are not counted, since they only fill what is left."""
import argparse
import os
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from gate_sim import CheckError, verdict  # noqa: E402

TARGET_PCT = 52.0
TOLERANCE_PCT = 0.5

AREAS = r"""
if {[string match *.odb $::env(LAYOUT)]} {
  read_db $::env(LAYOUT)
} else {
  foreach lef $::env(LEFS) { read_lef $lef }
  read_def $::env(LAYOUT)
}
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
puts "AREA core [expr {double([$core dx]) * [$core dy] / $units / $units}]"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
  if {![$inst isPlaced]} { puts "UNPLACED [$inst getName]" }
  puts "AREA [$master getType] $area"
}
"""


def measure(layout, work_dir, timeout):
    if not os.path.isfile(layout):
        raise CheckError(f"no layout {layout}")
    os.makedirs(work_dir, exist_ok=True)
    script = os.path.join(work_dir, "areas.tcl")
    with open(script, "w") as handle:
        handle.write(AREAS)
    environment = dict(os.environ, LAYOUT=os.path.abspath(layout))
    if not layout.endswith(".odb"):
        platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2", "lef")
        environment["LEFS"] = " ".join(os.path.join(platform, name) for name in (
            "sg13g2_tech.lef", "sg13g2_stdcell.lef", "RM_IHPSG13_1P_1024x64_c2_bm_bist.lef"))
    try:
        ran = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", script], env=environment,
                             capture_output=True, text=True, timeout=timeout)
    except FileNotFoundError:
        raise CheckError("openroad is not installed")
    except subprocess.TimeoutExpired:
        raise CheckError(f"openroad took more than {timeout} s")
    with open(os.path.join(work_dir, "areas.log"), "w") as handle:
        handle.write(ran.stdout + ran.stderr)
    if ran.returncode != 0:
        raise CheckError(f"openroad could not read {layout}: {ran.stderr.strip()[-300:]}")
    totals, unplaced = {}, []
    for line in ran.stdout.splitlines():
        fields = line.split()
        if len(fields) == 3 and fields[0] == "AREA":
            totals[fields[1]] = totals.get(fields[1], 0.0) + float(fields[2])
        elif fields and fields[0] == "UNPLACED":
            unplaced.append(fields[1])
    if not totals.get("core"):
        raise CheckError(f"{layout} has no core area")
    return totals, unplaced


def check(layout, work_dir, tolerance, timeout, core_box=None):
    if not layout.endswith(".odb") and core_box is None:
        raise CheckError("a DEF holds rows but no core area: give the .odb, or the core with --core")
    totals, unplaced = measure(layout, work_dir, timeout)
    core = totals.pop("core")
    if core_box is not None:
        core = (core_box[2] - core_box[0]) * (core_box[3] - core_box[1])
    macros = sum(area for kind, area in totals.items() if kind.startswith("BLOCK"))
    spacers = totals.get("CORE_SPACER", 0.0)
    cells = sum(area for kind, area in totals.items() if kind.startswith("CORE") and kind != "CORE_SPACER")
    other = {kind: area for kind, area in totals.items() if not kind.startswith(("BLOCK", "CORE"))}
    utilization = 100 * (cells + macros) / core
    print(f"utilization of {layout}")
    print(f"  core           {core:12.0f} um2")
    print(f"  cells          {cells:12.0f} um2  ({100 * cells / core:.2f}%)")
    print(f"  macros         {macros:12.0f} um2  ({100 * macros / core:.2f}%)")
    print(f"  fill and decap {spacers:12.0f} um2  (not counted)")
    for kind, area in sorted(other.items()):
        print(f"  {kind:14s} {area:12.0f} um2  (not counted)")
    print(f"  utilization    {utilization:.2f}%, target {TARGET_PCT:g}% +- {tolerance:g}")
    failures = []
    if unplaced:
        failures.append(f"{len(unplaced)} instances are not placed (first {unplaced[0]})")
    if abs(utilization - TARGET_PCT) > tolerance:
        failures.append(f"utilization {utilization:.2f}% is outside {TARGET_PCT - tolerance:g}% to {TARGET_PCT + tolerance:g}%")
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("layout", help="final .odb or DEF")
    parser.add_argument("--work", default="build/own/util")
    parser.add_argument("--core", type=float, nargs=4, metavar=("X0", "Y0", "X1", "Y1"),
                        help="core area in um, needed with a DEF")
    parser.add_argument("--tolerance", type=float, default=TOLERANCE_PCT, help="percentage points either side")
    parser.add_argument("--timeout", type=int, default=600)
    args = parser.parse_args()
    return verdict("UTILIZATION", lambda: check(args.layout, args.work, args.tolerance, args.timeout, args.core))


if __name__ == "__main__":
    sys.exit(main())
