#!/usr/bin/env python3
"""Four-state reset simulation of an islay_wfc netlist: no control output is unknown after reset."""
import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from gate_sim import CheckError, verdict, Netlist, cell_models, run_icarus  # noqa: E402

CLK_NS = 9.708
PCLK_NS = 40.0
RESET_CLK_CYCLES = 4
RESET_PCLK_CYCLES = 2

# Control outputs and the reset that governs each
CONTROLS = {"in_ready": "rst_n", "out_valid": "rst_n", "out_last": "rst_n", "bist_done": "rst_n",
            "bist_fail": "rst_n", "pready": "presetn", "pslverr": "presetn"}

# Every other input is held at 0
HELD = {"out_ready": 1}


def write_bench(netlist, path, cycles):
    missing = [name for name in list(CONTROLS) + ["clk", "pclk", "rst_n", "presetn"] if name not in netlist.ports]
    if missing:
        raise CheckError(f"the netlist has no port {', '.join(missing)}")
    start_ns = 3 * CLK_NS + 1.3
    release = {"rst_n": start_ns + RESET_CLK_CYCLES * CLK_NS, "presetn": start_ns + RESET_PCLK_CYCLES * PCLK_NS}
    end_ns = max(release.values()) + cycles * CLK_NS
    lines = ["`timescale 1ns/1ps", "module reset_x_bench;"]
    for name, (kind, width) in netlist.ports.items():
        if kind == "output":
            lines.append(f"  wire [{width - 1}:0] {name};")
        elif name in ("clk", "pclk"):
            lines.append(f"  reg {name} = 1'b0;")
        elif name in ("rst_n", "presetn"):
            lines.append(f"  reg {name} = 1'b1;")
        else:
            lines.append(f"  reg [{width - 1}:0] {name} = {width}'d{HELD.get(name, 0)};")
    for name in CONTROLS:
        lines.append(f"  integer {name}_unknown = 0;")
        lines.append(f"  integer {name}_samples = 0;")
    lines.append("  reg clk_checked = 1'b0;")
    lines.append("  reg pclk_checked = 1'b0;")
    connections = ", ".join(f".{name}({name})" for name in netlist.ports)
    lines.append(f"  {netlist.module} dut ({connections});")
    lines.append("")
    lines.append("  // Asynchronous clocks")
    lines.append(f"  always #{CLK_NS / 2:.3f} clk = ~clk;")
    lines.append(f"  initial #3.1 forever #{PCLK_NS / 2:.3f} pclk = ~pclk;")
    lines.append("")
    lines.append("  // Both resets at their minimum length, asserted together")
    lines.append("  initial begin")
    lines.append(f"    #{start_ns:.3f};")
    lines.append("    rst_n = 1'b0;")
    lines.append("    presetn = 1'b0;")
    lines.append(f"    #{release['rst_n'] - start_ns:.3f} rst_n = 1'b1;")
    lines.append("    clk_checked = 1'b1;")
    lines.append(f"    #{release['presetn'] - release['rst_n']:.3f} presetn = 1'b1;")
    lines.append("    pclk_checked = 1'b1;")
    lines.append(f"    #{end_ns - release['presetn']:.3f};")
    for name in CONTROLS:
        lines.append(f'    $display("SAMPLES {name} %0d %0d %b", {name}_samples, {name}_unknown, {name});')
    lines.append('    $display("DONE");')
    lines.append("    $finish;")
    lines.append("  end")
    for clock, reset in (("clk", "rst_n"), ("pclk", "presetn")):
        lines.append("")
        lines.append(f"  // Outputs of the {reset} domain, sampled before each rising edge")
        lines.append(f"  always @(negedge {clock})")
        lines.append(f"    if ({clock}_checked) begin")
        for name, governing in CONTROLS.items():
            if governing != reset:
                continue
            lines.append(f"      {name}_samples = {name}_samples + 1;")
            lines.append(f"      if ((^{name}) === 1'bx) begin")
            lines.append(f"        if ({name}_unknown == 0)")
            lines.append(f'          $display("UNKNOWN {name} %b at %0.3f ns", {name}, $realtime);')
            lines.append(f"        {name}_unknown = {name}_unknown + 1;")
            lines.append("      end")
        lines.append("    end")
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return release


def check(netlist_path, work_dir, cycles, timeout):
    netlist = Netlist(netlist_path)
    os.makedirs(work_dir, exist_ok=True)
    bench = os.path.join(work_dir, "reset_x_bench.sv")
    release = write_bench(netlist, bench, cycles)
    output = run_icarus([bench, os.path.abspath(netlist_path)] + cell_models(work_dir),
                        "reset_x_bench", work_dir, timeout)
    lines = output.splitlines()
    if "DONE" not in lines:
        raise CheckError("the simulation did not finish")
    failures = []
    print(f"reset simulation of {netlist_path}: rst_n low for {RESET_CLK_CYCLES} clk cycles "
          f"({RESET_CLK_CYCLES * CLK_NS:.3f} ns), presetn for {RESET_PCLK_CYCLES} pclk cycles "
          f"({RESET_PCLK_CYCLES * PCLK_NS:.0f} ns), then {cycles} clk cycles")
    for line in lines:
        if line.startswith("UNKNOWN"):
            print(line)
    print("output      reset    samples  unknown  final")
    seen = set()
    for line in lines:
        fields = line.split()
        if len(fields) != 5 or fields[0] != "SAMPLES":
            continue
        name, samples, unknown, final = fields[1], int(fields[2]), int(fields[3]), fields[4]
        seen.add(name)
        print(f"{name:10s}  {CONTROLS[name]:7s}  {samples:7d}  {unknown:7d}  {final}")
        if samples == 0:
            failures.append(f"{name} was never sampled")
        if unknown:
            failures.append(f"{name} is unknown in {unknown} of {samples} samples after {CONTROLS[name]} is released")
    if seen != set(CONTROLS):
        raise CheckError(f"no result for {', '.join(sorted(set(CONTROLS) - seen))}")
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="synthesized or final Verilog netlist")
    parser.add_argument("--work", default="build/own/reset", help="folder for the bench and the logs")
    parser.add_argument("--cycles", type=int, default=1500, help="clk cycles checked after reset")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for each tool")
    args = parser.parse_args()
    return verdict("RESET X", lambda: check(args.netlist, args.work, args.cycles, args.timeout))


if __name__ == "__main__":
    sys.exit(main())
