#!/usr/bin/env python3
"""Runs the project's SRAM model and the kit's on the same random cycles and compares A_DOUT."""

import argparse
import os
import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
MACRO = "RM_IHPSG13_1P_1024x64_c2_bm_bist"
DRIVER = ROOT / "tb/models/check_sram_model.sv"
OWN_MODEL = ROOT / f"tb/models/{MACRO}.sv"
STUCK_BIT = 5


def kit_model():
    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        sys.exit("FAIL: PDK_ROOT is not set")
    folder = pathlib.Path(pdk) / "ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
    files = [folder / f"{MACRO}.v", folder / "RM_IHPSG13_1P_core_behavioral_bm_bist.v"]
    for path in files:
        if not path.is_file():
            sys.exit(f"FAIL: the kit's model {path} is missing")
    return files


def simulate(name, model_files, out, cycles, seed, plusargs=()):
    binary = out / f"{name}.vvp"
    # FUNCTIONAL selects the kit's model without timing checks, as in the sign-off bench
    subprocess.run(["iverilog", "-g2012", "-DFUNCTIONAL", "-s", "check_sram_model", "-o", str(binary),
                    str(DRIVER)] + [str(f) for f in model_files], check=True)
    run = subprocess.run(["vvp", "-n", str(binary), f"+cycles={cycles}", f"+seed={seed}"] + list(plusargs),
                         check=True, capture_output=True, text=True)
    (out / f"{name}.log").write_text(run.stdout)
    trace = {}
    summary = ""
    for line in run.stdout.splitlines():
        fields = line.split()
        if len(fields) == 2 and fields[0].isdigit():
            trace[int(fields[0])] = fields[1]
        elif line.startswith("done "):
            summary = line
    if len(trace) != cycles or not summary:
        sys.exit(f"FAIL: {name} printed {len(trace)} of {cycles} cycles")
    return trace, summary


def differing_bits(a, b):
    return {63 - i for i in range(64) if a[i] != b[i]}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default="build/sram_model_check")
    parser.add_argument("--model", default=str(OWN_MODEL), help="model under test")
    parser.add_argument("--cycles", type=int, default=5000)
    parser.add_argument("--seeds", type=int, nargs="+", default=[1, 2, 3])
    args = parser.parse_args()
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    kit = kit_model()
    model = pathlib.Path(args.model)
    failures = 0

    # Same stimulus on both models, A_DOUT compared bit by bit, X included
    for seed in args.seeds:
        kit_trace, summary = simulate(f"kit_seed{seed}", kit, out, args.cycles, seed)
        own_trace, _ = simulate(f"own_seed{seed}", [model], out, args.cycles, seed)
        mismatches = [c for c in kit_trace if kit_trace[c] != own_trace[c]]
        known = sum(1 for word in kit_trace.values() if set(word) <= {"0", "1"})
        changes = sum(1 for c in range(1, args.cycles) if kit_trace[c] != kit_trace[c - 1])
        print(f"seed {seed}: {summary}, A_DOUT fully known in {known} cycles and changed in {changes}, "
              f"{len(mismatches)} mismatching cycles")
        if known < args.cycles // 2 or changes < args.cycles // 4:
            print("  too few known or changing words to compare")
            failures += 1
        if mismatches:
            first = mismatches[0]
            print(f"  first at cycle {first}: kit {kit_trace[first]}")
            print(f"  {' ' * (len(str(first)) + 17)}own {own_trace[first]}")
            failures += 1

    # The fault plusarg changes only its bit, and that bit somewhere
    seed = args.seeds[0]
    kit_trace, _ = simulate(f"kit_seed{seed}", kit, out, args.cycles, seed)
    stuck_trace, _ = simulate(f"stuck_seed{seed}", [model], out, args.cycles, seed,
                              ["+sram_stuck=u_sram", f"+sram_stuck_bit={STUCK_BIT}"])
    bits = set()
    for c in kit_trace:
        bits |= differing_bits(kit_trace[c], stuck_trace[c])
    print(f"stuck bit {STUCK_BIT}: A_DOUT differs from the kit's in bits {sorted(bits)}")
    if bits != {STUCK_BIT}:
        failures += 1

    print("SRAM MODEL CHECK", "FAIL" if failures else "PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
