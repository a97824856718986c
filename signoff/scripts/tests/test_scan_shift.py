#!/usr/bin/env python3
"""The scan shift check must fail on broken copies of a stitched netlist."""
import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
import scan_shift  # noqa: E402
from gate_sim import CheckError, Netlist, cell_outputs, edit_pin  # noqa: E402


def middle_flop(netlist, elements):
    flops = [name for name in elements if scan_shift.is_scan_flop(netlist.instances[name][0])]
    return flops[len(flops) // 2]


def scan_enable_low(netlist, chains, text):
    flop = middle_flop(netlist, chains[3][0])
    return edit_pin(text, flop, "SCE", "1'b0"), "chain 3 does not shift"


def scan_input_tied(netlist, chains, text):
    flop = middle_flop(netlist, chains[2][0])
    return edit_pin(text, flop, "SCD", "1'b0"), "chain 2 breaks"


def flop_moved(netlist, chains, text):
    # From a shortest chain to a longest other one, so that the lengths end at least two apart
    counts = [sum(scan_shift.is_scan_flop(netlist.instances[name][0]) for name in chain[0])
              for chain in chains]
    source_index = counts.index(min(counts))
    target_index = max((index for index in range(len(chains)) if index != source_index),
                       key=lambda index: counts[index])
    source = chains[source_index][0]
    position = source.index(middle_flop(netlist, source))
    moved, after = source[position], source[position + 1]
    target = chains[target_index][0]
    host = middle_flop(netlist, target)
    follower = target[target.index(host) + 1]
    moved_pins = netlist.instances[moved][1]
    host_pins = netlist.instances[host][1]
    text = edit_pin(text, after, "SCD", netlist.verilog(moved_pins["SCD"][0]))
    text = edit_pin(text, moved, "SCD", netlist.verilog(host_pins["Q"][0]))
    text = edit_pin(text, follower, "SCD", netlist.verilog(moved_pins["Q"][0]))
    return text, "unbalanced"


def outputs_tied(netlist, chains, text):
    outputs = cell_outputs()
    drivers = {}
    for name, (cell, pins) in netlist.instances.items():
        for pin, bits in pins.items():
            if pin in outputs.get(cell, ()) and len(bits) == 1:
                drivers[bits[0]] = name
    for chain in range(scan_shift.CHAINS):
        net = f"scan_out[{chain}]"
        while net in netlist.assigns:
            net = netlist.assigns[net]
        driver = drivers.get(net)
        if driver is None or "A" not in netlist.instances[driver][1]:
            raise CheckError(f"scan_out[{chain}] has no output buffer to tie off")
        text = edit_pin(text, driver, "A", "1'b0")
    return text, "no chain reaches a scan flop"


CASES = [outputs_tied, scan_input_tied, scan_enable_low, flop_moved]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="a scan-stitched netlist whose chains pass")
    parser.add_argument("--work", default="build/own/scan_test")
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()
    netlist = Netlist(args.netlist)
    chains = scan_shift.trace(netlist, cell_outputs())
    with open(args.netlist) as handle:
        text = handle.read()
    missed = 0
    for case in CASES:
        work = os.path.join(args.work, case.__name__)
        os.makedirs(work, exist_ok=True)
        broken, expected = case(netlist, chains, text)
        path = os.path.join(work, "netlist.v")
        with open(path, "w") as handle:
            handle.write(broken)
        try:
            failures = scan_shift.check(path, work, 16, args.timeout)
        except CheckError as error:
            failures = [str(error)]
        caught = any(expected in failure for failure in failures)
        print(f"{case.__name__}: {'fails as it must' if caught else 'NOT CAUGHT'} ({'; '.join(failures) or 'passed'})")
        missed += not caught
    print("SCAN SHIFT SELF-TEST FAIL" if missed else "SCAN SHIFT SELF-TEST PASS")
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
