#!/usr/bin/env python3
"""Current density of every supply wire segment and via cut at 1.25 times the workload's power,
against 70% of the technology LEF's DCCURRENTDENSITY."""
import argparse
import csv
import json
import math
import os
import re
import subprocess
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from gate_sim import CheckError, kit_path, verdict  # noqa: E402

HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location", "Node1 Layer", "Node1 X location",
          "Node1 Y location", "Current"]
BUCKET = 10000


def read_lef(path):
    """Routing and cut layers in order, with DCCURRENTDENSITY AVERAGE in mA/um or mA per cut."""
    if not os.path.isfile(path):
        raise CheckError(f"no technology LEF {path}")
    with open(path) as handle:
        text = re.sub(r"#[^\n]*", "", handle.read())
    layers, limits = [], {}
    for name, body in re.findall(r"(?ms)^\s*LAYER\s+(\S+)\s*$(.*?)^\s*END\s+\1\b", text):
        kind = re.search(r"\bTYPE\s+(\w+)\s*;", body)
        if not kind or kind.group(1) not in ("ROUTING", "CUT"):
            continue
        layers.append((name, kind.group(1)))
        statement = re.search(r"\bDCCURRENTDENSITY\s+AVERAGE\s+([^;]*);", body)
        if statement is None:
            continue
        value = statement.group(1).split()
        if len(value) != 1:
            raise CheckError(f"DCCURRENTDENSITY of {name} is a table, which this check does not read")
        limits[name] = float(value[0])
    if not layers:
        raise CheckError(f"{path} has no routing or cut layer")
    return layers, limits


def read_currents(path, layers):
    if not os.path.isfile(path):
        raise CheckError(f"no current file {path}")
    rows = []
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        if next(reader, None) != HEADER:
            raise CheckError(f"{path} does not start with the header {','.join(HEADER)}")
        for number, row in enumerate(reader, start=2):
            try:
                if len(row) != 7 or row[0] not in layers or row[3] not in layers:
                    raise ValueError
                values = [float(row[index]) for index in (1, 2, 4, 5, 6)]
                if not all(math.isfinite(value) for value in values):
                    raise ValueError
            except ValueError:
                raise CheckError(f"{path}:{number}: cannot read '{','.join(row)}'")
            rows.append((row[0], values[0], values[1], row[3], values[2], values[3], abs(values[4]), number))
    if not rows:
        raise CheckError(f"{path} has no segments")
    return rows


def read_shapes(layout, work_dir, timeout):
    if not os.path.isfile(layout):
        raise CheckError(f"no layout {layout}")
    os.makedirs(work_dir, exist_ok=True)
    shapes_path = os.path.join(work_dir, "supply_shapes.tsv")
    environment = dict(os.environ, LAYOUT=os.path.abspath(layout), SHAPES=os.path.abspath(shapes_path))
    if not layout.endswith(".odb"):
        platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2", "lef")
        environment["LEFS"] = " ".join(os.path.join(platform, name) for name in (
            "sg13g2_tech.lef", "sg13g2_stdcell.lef", "RM_IHPSG13_1P_1024x64_c2_bm_bist.lef"))
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "supply_shapes.tcl")
    try:
        ran = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", script], env=environment,
                             capture_output=True, text=True, timeout=timeout)
    except FileNotFoundError:
        raise CheckError("openroad is not installed")
    except subprocess.TimeoutExpired:
        raise CheckError(f"openroad took more than {timeout} s to list the supply shapes")
    with open(os.path.join(work_dir, "supply_shapes.log"), "w") as handle:
        handle.write(ran.stdout + ran.stderr)
    if ran.returncode != 0 or not os.path.isfile(shapes_path):
        raise CheckError(f"openroad could not list the supply shapes: {(ran.stdout + ran.stderr).strip()[-300:]}")
    units, pitch = None, {}
    shapes = defaultdict(lambda: defaultdict(list))
    cuts = defaultdict(lambda: defaultdict(lambda: defaultdict(list)))
    with open(shapes_path) as handle:
        for line in handle:
            fields = line.split()
            if fields[0] == "units":
                units = int(fields[1])
            elif fields[0] == "pitch":
                pitch[fields[1]] = int(fields[2])
            elif fields[0] in ("wire", "pad", "cell"):
                shapes[fields[1]][fields[2]].append((fields[0], *map(int, fields[3:7])))
            elif fields[0] == "cut":
                cuts[fields[1]][fields[3]][int(fields[2])].append(tuple(map(int, fields[4:8])))
    if not units:
        raise CheckError("the layout gave no database units")
    return units, pitch, shapes, cuts


def index(boxes):
    grid = defaultdict(list)
    for box in boxes:
        for column in range(box[1] // BUCKET, box[3] // BUCKET + 1):
            for row in range(box[2] // BUCKET, box[4] // BUCKET + 1):
                grid[(column, row)].append(box)
    return grid


def width_at(grid, x, y):
    """The narrowest supply shape under a point, by its shorter side. That is the wire's width for
    current along a stripe, and errs on the safe side for current across one, which psm takes to
    be as wide as the stripe is long. Stripes and pins come first, since a via's enclosure inside a
    stripe adds no metal, then enclosures, then the pins of cells."""
    best = {}
    for kind, x0, y0, x1, y1 in grid.get((x // BUCKET, y // BUCKET), ()):
        if x0 <= x <= x1 and y0 <= y <= y1:
            width = min(x1 - x0, y1 - y0)
            best[kind] = min(best.get(kind, width), width)
    return best.get("wire", best.get("pad", best.get("cell")))


def judge_net(net, rows, layers, limits, units, pitch, shapes, cuts, factor):
    """The worst ratio to the DC limit per layer, as {layer: (ratio, density, where)}, and the lines that match no shape."""
    order = [name for name, _ in layers]
    kinds = dict(layers)
    grids = {layer: index(boxes) for layer, boxes in shapes.items()}
    worst, unmatched = {}, []

    def note(layer, density, where):
        if layer not in limits:
            raise CheckError(f"the technology LEF gives no DCCURRENTDENSITY for {layer}")
        ratio = density / limits[layer]
        if layer not in worst or ratio > worst[layer][0]:
            worst[layer] = (ratio, density, where)

    # Wire segments
    vias = []
    for row in rows:
        layer0, x0, y0, layer1, x1, y1, amps, number = row
        if layer0 != layer1:
            vias.append(row)
            continue
        if kinds[layer0] != "ROUTING":
            raise CheckError(f"line {number} joins two nodes on the cut layer {layer0}")
        middle = (round((x0 + x1) / 2 * units), round((y0 + y1) / 2 * units))
        width = width_at(grids.get(layer0, {}), *middle)
        if not width:
            unmatched.append(f"line {number}: no {net} shape on {layer0} at ({x0:g}, {y0:g})-({x1:g}, {y1:g})")
            continue
        milliamps = amps * factor * 1e3
        note(layer0, milliamps / (width / units), f"({x0:g}, {y0:g})-({x1:g}, {y1:g}), {width / units:g} um wide")

    # Via arrays. psm splits a large array into one connection a cut and merges their nodes within
    # half the layer's node pitch (10 um or ten routing pitches, whichever is smaller), so a
    # connection cannot be traced to its own cuts. Each connection's current is therefore shared
    # over the arrays within that reach of both its nodes, and each array's current over its cuts.
    reach = {name: min(10 * units, 10 * pitch.get(name, units)) // 2 for name in order}
    arrays, array_grids = defaultdict(list), defaultdict(lambda: defaultdict(list))
    for cut_layer, groups in cuts.items():
        for boxes in groups.values():
            box = (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))
            array = [box, len(boxes), 0.0]
            arrays[cut_layer].append(array)
            for column in range(box[0] // BUCKET, box[2] // BUCKET + 1):
                for row in range(box[1] // BUCKET, box[3] // BUCKET + 1):
                    array_grids[cut_layer][(column, row)].append(array)
    for layer0, x0, y0, layer1, x1, y1, amps, number in vias:
        low, high = sorted((order.index(layer0), order.index(layer1)))
        if high - low != 2 or kinds[order[low + 1]] != "CUT":
            raise CheckError(f"line {number} joins {layer0} and {layer1}, which no single cut layer joins")
        cut_layer = order[low + 1]
        ends = [(round(x0 * units), round(y0 * units), reach[layer0]), (round(x1 * units), round(y1 * units), reach[layer1])]
        near = {}
        for x, y, _ in ends:
            for column in range(x // BUCKET - 1, x // BUCKET + 2):
                for row in range(y // BUCKET - 1, y // BUCKET + 2):
                    for array in array_grids[cut_layer].get((column, row), ()):
                        near[id(array)] = array
        found = [array for array in near.values()
                 if all(array[0][0] - distance <= x <= array[0][2] + distance
                        and array[0][1] - distance <= y <= array[0][3] + distance for x, y, distance in ends)]
        if not found:
            unmatched.append(f"line {number}: no {net} via on {cut_layer} at ({x0:g}, {y0:g})")
            continue
        total = sum(array[1] for array in found)
        for array in found:
            array[2] += amps * array[1] / total
    for cut_layer, layer_arrays in arrays.items():
        for box, count, amps in layer_arrays:
            where = f"array ({box[0] / units:g}, {box[1] / units:g})-({box[2] / units:g}, {box[3] / units:g}), {count} cuts"
            note(cut_layer, amps * factor * 1e3 / count, where)
    return worst, unmatched


def check(ir_dir, layout, lef, nets, factor, share, work_dir, timeout):
    layers, limits = read_lef(lef)
    names = [name for name, _ in layers]
    currents = {net: read_currents(os.path.join(ir_dir, f"{net}.current.csv"), names) for net in nets}
    units, pitch, shapes, cuts = read_shapes(layout, work_dir, timeout)
    report = os.path.join(os.path.dirname(os.path.abspath(ir_dir)), "report.json")
    power = None
    if os.path.isfile(report):
        with open(report) as handle:
            power = json.load(handle).get("figures", {}).get("power_mw")
    print(f"current density from {ir_dir} on {layout}, at {factor:g} times the workload's power"
          + (f" ({power} mW in {report})" if power is not None else " (no report.json beside it)"))
    print(f"limits: {share:.0%} of DCCURRENTDENSITY in {lef}, mA/um on metal and mA per cut on vias")
    failures = []
    print("net  layer      DC limit  worst density  of limit  where")
    for net in nets:
        if net not in shapes:
            raise CheckError(f"the layout has no supply shapes of {net}")
        worst, unmatched = judge_net(net, currents[net], layers, limits, units, pitch,
                                             shapes[net], cuts.get(net, {}), factor)
        for layer in names:
            if layer not in worst:
                continue
            ratio, density, where = worst[layer]
            unit = "mA/um" if dict(layers)[layer] == "ROUTING" else "mA/cut"
            print(f"{net:4s} {layer:10s} {limits[layer]:8g}  {density:9.4f} {unit:6s} {100 * ratio:6.1f}%  {where}")
            if ratio > share:
                failures.append(f"{net} {layer}: {100 * ratio:.1f}% of the DC limit at {where}")
        for line in unmatched[:5]:
            print(f"unmatched: {line}")
        if unmatched:
            failures.append(f"{len(unmatched)} {net} segments or vias match no supply shape of the layout")
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--ir", default="build/signoff/islay_wfc/ir", help="folder of NET.current.csv from the IR run")
    parser.add_argument("--layout", default="build/flow/final/islay_wfc.odb", help="the .odb or DEF the IR run read")
    parser.add_argument("--lef", default=None, help="technology LEF (default: the kit's sg13g2_tech.lef)")
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--factor", type=float, default=1.25, help="power over the workload's")
    parser.add_argument("--share", type=float, default=0.70, help="share of the DC limit allowed")
    parser.add_argument("--work", default="build/own/current")
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    def run():
        lef = args.lef or kit_path("sg13g2_stdcell", "lef", "sg13g2_tech.lef")
        return check(args.ir, args.layout, lef, args.nets, args.factor, args.share, args.work, args.timeout)

    return verdict("CURRENT DENSITY", run)


if __name__ == "__main__":
    sys.exit(main())
