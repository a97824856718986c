#!/usr/bin/env python3
"""Cell count and area of a synthesized netlist from Yosys's stat report, with and without
the buffers that ABC adds (areas from the kit's Liberty)."""
import os
import re
import sys

LIBERTY = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2", "lib")


def areas():
    found = {}
    for name in ("sg13g2_stdcell_slow_1p08V_125C.lib", "RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C.lib"):
        cell = None
        with open(os.path.join(LIBERTY, name)) as handle:
            for line in handle:
                match = re.match(r'^\s*cell\s*\(\s*"?(\w+)"?\s*\)', line)
                if match:
                    cell = match.group(1)
                match = re.match(r'^\s*area\s*:\s*"?([0-9.]+)', line)
                if match and cell and cell not in found:
                    found[cell] = float(match.group(1))
    return found


def main():
    cells = {}
    with open(sys.argv[1]) as handle:
        for line in handle:
            match = re.match(r"^\s+(\d+)\s+[0-9.]+(?:[eE][+-]?\d+)?\s+((?:sg13g2|RM_IHPSG13)\w*)\s*$", line)
            if match:
                cells[match.group(2)] = int(match.group(1))
    if not cells:
        sys.exit("no cell table in %s" % sys.argv[1])
    area = areas()
    total = sum(cells.values())
    buffers = sum(v for k, v in cells.items() if k.startswith("sg13g2_buf_"))
    ties = sum(v for k, v in cells.items() if k in ("sg13g2_tiehi", "sg13g2_tielo"))
    flops = sum(v for k, v in cells.items() if k.startswith("sg13g2_df"))
    gates = sum(v for k, v in cells.items() if k.endswith("gcp_1"))
    macros = sum(v for k, v in cells.items() if k.startswith("RM_IHPSG13"))
    cell_area = sum(v * area[k] for k, v in cells.items() if not k.startswith("RM_IHPSG13"))
    buffer_area = sum(v * area[k] for k, v in cells.items() if k.startswith("sg13g2_buf_"))
    macro_area = sum(v * area[k] for k, v in cells.items() if k.startswith("RM_IHPSG13"))
    print("cells %d with ABC buffers" % total)
    print("cells %d without %d buffers and %d ties" % (total - buffers - ties, buffers, ties))
    print("flops %d, clock gates %d, macros %d" % (flops, gates, macros))
    print("standard-cell area %.0f um2 with buffers, %.0f um2 without" % (cell_area, cell_area - buffer_area))
    print("macro area %.0f um2" % macro_area)


main()
