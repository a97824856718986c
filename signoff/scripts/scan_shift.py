#!/usr/bin/env python3
"""Scan shift simulation of every chain of an islay_wfc netlist with the kit's cell models."""
import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from gate_sim import CheckError, verdict, Netlist, cell_models, cell_outputs, run_icarus  # noqa: E402

CHAINS = 8
HALF_PERIOD_NS = 20


def is_scan_flop(cell):
    return cell.startswith("sg13g2_sdf")


def is_latch(cell):
    return cell.startswith(("sg13g2_dll", "sg13g2_dlh"))


def trace(netlist, outputs):
    """Each chain from scan_out[i] back to scan_in[i], as (elements, inversions, trouble)."""
    drivers = {}
    for name, (cell, pins) in netlist.instances.items():
        for pin, bits in pins.items():
            if pin in outputs.get(cell, ()) and len(bits) == 1:
                drivers[bits[0]] = (name, pin)
    inputs = set(netlist.port_bits("input"))

    def source(net):
        """The flop, latch or port behind a net, through assigns, buffers and inverters."""
        inverted = 0
        for _ in range(10000):
            if net in netlist.assigns:
                net = netlist.assigns[net]
                continue
            if net in inputs:
                return ("port", net), inverted
            if net not in drivers:
                return ("open", net), inverted
            name, pin = drivers[net]
            cell, pins = netlist.instances[name]
            if is_scan_flop(cell) or is_latch(cell):
                return ("cell", name), inverted ^ (pin == "Q_N")
            if cell.startswith(("sg13g2_buf_", "sg13g2_dlygate")):
                net = pins["A"][0]
            elif cell.startswith("sg13g2_inv_"):
                net = pins["A"][0]
                inverted ^= 1
            else:
                return ("logic", f"{name} ({cell})"), inverted
        return ("loop", net), inverted

    chains = []
    for chain in range(CHAINS):
        port = f"scan_out[{chain}]"
        if port not in netlist.port_bits("output"):
            chains.append(([], 0, f"no port {port}"))
            continue
        elements, inversions, trouble, seen = [], 0, None, set()
        (kind, where), inverted = source(port)
        while True:
            inversions ^= inverted
            if kind == "port":
                if where != f"scan_in[{chain}]":
                    trouble = f"reaches {where}"
                break
            if kind != "cell":
                trouble = f"breaks at {kind} {where}"
                break
            if where in seen:
                trouble = f"loops at {where}"
                break
            seen.add(where)
            elements.append(where)
            cell, pins = netlist.instances[where]
            net = pins.get("SCD" if is_scan_flop(cell) else "D", [None])
            if len(net) != 1 or net[0] is None:
                trouble = f"{where} has no scan input"
                break
            (kind, where), inverted = source(net[0])
        elements.reverse()
        chains.append((elements, inversions, trouble))
    return chains


def stream_bit(chain, index, junction):
    """0011 repeated, inverted from the chain's own junction onwards."""
    return int(index % 4 >= 2) ^ int(index >= junction[chain])


def write_bench(netlist, path, cycles, length, junction):
    inputs = {name: width for name, (kind, width) in netlist.ports.items() if kind == "input"}
    held = {"test_mode": 1, "scan_en": 1, "rst_n": 1, "presetn": 1}
    lines = ["`timescale 1ns/1ps", "module scan_shift_bench;"]
    for name, width in inputs.items():
        if name in ("clk", "pclk"):
            lines.append(f"  reg {name} = 1'b0;")
        else:
            value = held.get(name, 0)
            lines.append(f"  reg [{width - 1}:0] {name} = {width}'d{value};")
    for name, (kind, width) in netlist.ports.items():
        if kind == "output":
            lines.append(f"  wire [{width - 1}:0] {name};")
    lines.append(f"  reg [{cycles - 1}:0] seen [0:{CHAINS - 1}];")
    lines.append(f"  integer junction [0:{CHAINS - 1}];")
    lines.append("  integer cycle;")
    lines.append("  integer chain;")
    connections = ", ".join(f".{name}({name})" for name in netlist.ports)
    lines.append(f"  {netlist.module} dut ({connections});")
    lines.append("")
    lines.append("  // Both clocks in phase")
    lines.append(f"  always #{HALF_PERIOD_NS} clk = ~clk;")
    lines.append(f"  always #{HALF_PERIOD_NS} pclk = ~pclk;")
    lines.append("")
    lines.append("  initial begin")
    for chain in range(CHAINS):
        lines.append(f"    junction[{chain}] = {junction[chain]};")
    lines.append(f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin")
    lines.append("      @(negedge clk);")
    lines.append(f"      for (chain = 0; chain < {CHAINS}; chain = chain + 1) begin")
    lines.append("        seen[chain][cycle] = scan_out[chain];")
    lines.append(f"        if (cycle < {length})")
    lines.append("          scan_in[chain] = ((cycle % 4) >= 2) ^ (cycle >= junction[chain]);")
    lines.append("        else")
    lines.append("          scan_in[chain] = 1'b0;")
    lines.append("      end")
    lines.append("    end")
    lines.append(f"    for (chain = 0; chain < {CHAINS}; chain = chain + 1) begin")
    lines.append('      $write("CHAIN %0d ", chain);')
    lines.append(f"      for (cycle = 0; cycle < {cycles}; cycle = cycle + 1)")
    lines.append('        $write("%b", seen[chain][cycle]);')
    lines.append('      $write("\\n");')
    lines.append("    end")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def delay_of(seen, chain, length, junction, inversions):
    """The shift delay at which the chain's output repeats its input exactly, or None."""
    for delay in range(0, len(seen) - length + 1):
        if all(seen[delay + index] == str(stream_bit(chain, index, junction) ^ inversions)
               for index in range(length)):
            return delay
    return None


def check(netlist_path, work_dir, extra, timeout):
    netlist = Netlist(netlist_path)
    chains = trace(netlist, cell_outputs())
    flops = [name for name, (cell, _) in netlist.instances.items() if is_scan_flop(cell)]
    failures = []
    if not flops:
        raise CheckError("the netlist has no scan flops, so no chains")

    # Structure
    stitched = set()
    for chain, (elements, inversions, trouble) in enumerate(chains):
        if trouble:
            failures.append(f"chain {chain} {trouble}")
        stitched.update(elements)
    if not any(elements for elements, _, _ in chains):
        raise CheckError("no chain reaches a scan flop")
    left_out = [name for name in flops if name not in stitched]
    if left_out:
        failures.append(f"{len(left_out)} of {len(flops)} scan flops are on no chain (first {left_out[0]})")
    plain = [name for name, (cell, _) in netlist.instances.items()
             if cell.startswith("sg13g2_dfr")]
    if plain:
        failures.append(f"{len(plain)} flops have no scan input (first {plain[0]})")

    # Simulation
    lengths = [sum(is_scan_flop(netlist.instances[name][0]) for name in elements)
               for elements, _, _ in chains]
    longest = max(lengths)
    block = longest + extra
    junction = [block + 2 * chain for chain in range(CHAINS)]
    length = 2 * block + 2 * CHAINS
    cycles = length + longest + 4
    os.makedirs(work_dir, exist_ok=True)
    bench = os.path.join(work_dir, "scan_shift_bench.sv")
    write_bench(netlist, bench, cycles, length, junction)
    output = run_icarus([bench, os.path.abspath(netlist_path)] + cell_models(work_dir),
                        "scan_shift_bench", work_dir, timeout)
    seen = {}
    for line in output.splitlines():
        fields = line.split()
        if len(fields) == 3 and fields[0] == "CHAIN":
            seen[int(fields[1])] = fields[2]
    if sorted(seen) != list(range(CHAINS)) or any(len(bits) != cycles for bits in seen.values()):
        raise CheckError("the simulation printed no complete result")

    print(f"scan shift of {netlist_path}: {length} bits a chain, clk and pclk at {2 * HALF_PERIOD_NS} ns in phase")
    print("chain  flops  latches  inverted  shift delay  result")
    for chain, (elements, inversions, trouble) in enumerate(chains):
        latches = sum(is_latch(netlist.instances[name][0]) for name in elements)
        delay = delay_of(seen[chain], chain, length, junction, inversions)
        if trouble:
            result = "broken"
        elif delay is None:
            unknown = seen[chain][lengths[chain]:lengths[chain] + length].count("x")
            result = f"pattern lost ({unknown} unknown bits)"
            failures.append(f"chain {chain} does not shift the pattern through")
        elif delay != lengths[chain]:
            result = f"delay is not the length {lengths[chain]}"
            failures.append(f"chain {chain} shifts in {delay} cycles, with {lengths[chain]} flops")
        else:
            result = "pass"
        shown = "-" if delay is None else str(delay)
        print(f"{chain:5d}  {lengths[chain]:5d}  {latches:7d}  {'yes' if inversions else 'no':>8s}  {shown:>11s}  {result}")

    # Balance
    shortest = min(lengths)
    balance = "balanced" if longest - shortest <= 1 else "unbalanced"
    print(f"chain lengths {shortest} to {longest} flops ({balance}), {sum(lengths)} of {len(flops)} scan flops")
    if longest - shortest > 1:
        failures.append(f"chains are unbalanced: {shortest} to {longest} flops")
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="scan-stitched Verilog netlist (placed or final)")
    parser.add_argument("--work", default="build/own/scan", help="folder for the bench and the logs")
    parser.add_argument("--extra", type=int, default=16, help="pattern bits beyond the longest chain")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for each tool")
    args = parser.parse_args()
    return verdict("SCAN SHIFT", lambda: check(args.netlist, args.work, args.extra, args.timeout))


if __name__ == "__main__":
    sys.exit(main())
