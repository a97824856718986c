#!/usr/bin/env python3
"""The reset check must fail on a netlist copy whose bist_fail register has its reset tied off."""
import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
import reset_x  # noqa: E402
from gate_sim import CheckError, Netlist, cell_outputs, edit_pin  # noqa: E402


def driving_register(netlist, port):
    """The flip-flop behind an output port, through assigns, buffers and inverters."""
    outputs = cell_outputs()
    drivers = {}
    for name, (cell, pins) in netlist.instances.items():
        for pin, bits in pins.items():
            if pin in outputs.get(cell, ()) and len(bits) == 1:
                drivers[bits[0]] = name
    net = port
    for _ in range(100):
        while net in netlist.assigns:
            net = netlist.assigns[net]
        name = drivers.get(net)
        if name is None:
            break
        cell, pins = netlist.instances[name]
        if "RESET_B" in pins:
            return name
        if not cell.startswith(("sg13g2_buf_", "sg13g2_inv_", "sg13g2_dlygate")):
            break
        net = pins["A"][0]
    raise CheckError(f"{port} is not driven by a register with a reset pin")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="a netlist on which the reset check passes")
    parser.add_argument("--work", default="build/own/reset_test")
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()
    netlist = Netlist(args.netlist)
    register = driving_register(netlist, "bist_fail")
    with open(args.netlist) as handle:
        broken = edit_pin(handle.read(), register, "RESET_B", "1'b1")
    os.makedirs(args.work, exist_ok=True)
    path = os.path.join(args.work, "netlist.v")
    with open(path, "w") as handle:
        handle.write(broken)
    print(f"reset pin of {register} tied high")
    try:
        failures = reset_x.check(path, args.work, 300, args.timeout)
    except CheckError as error:
        failures = [str(error)]
    caught = any(failure.startswith("bist_fail is unknown") for failure in failures)
    print(f"tied-off reset: {'fails as it must' if caught else 'NOT CAUGHT'} ({'; '.join(failures) or 'passed'})")
    print("RESET X SELF-TEST PASS" if caught else "RESET X SELF-TEST FAIL")
    return 0 if caught else 1


if __name__ == "__main__":
    sys.exit(main())
