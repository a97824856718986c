"""Writes the facts of a placed database that floorplan_check.py judges, as JSON
(run as: openroad -python export_placed.py DB.odb OUT.json)."""
import json
import sys

import odb

SCAN_FLOP = "sg13g2_sdf"
LOCKUP = "sg13g2_dllrq_1"


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def box(block, rect):
    return [microns(block, rect.xMin()), microns(block, rect.yMin()),
            microns(block, rect.xMax()), microns(block, rect.yMax())]


# Where each edge of the master goes in each orientation
EDGE_MAP = {
    "R0": {"south": "south", "north": "north", "west": "west", "east": "east"},
    "MX": {"south": "north", "north": "south", "west": "west", "east": "east"},
    "MY": {"south": "south", "north": "north", "west": "east", "east": "west"},
    "R180": {"south": "north", "north": "south", "west": "east", "east": "west"},
    "R90": {"south": "east", "east": "north", "north": "west", "west": "south"},
    "R270": {"south": "west", "west": "north", "north": "east", "east": "south"},
    "MXR90": {"south": "west", "west": "south", "north": "east", "east": "north"},
    "MYR90": {"south": "east", "east": "south", "north": "west", "west": "north"},
}


def pin_edge(block, inst):
    """Edge of the placed macro that carries its signal pins."""
    master = inst.getMaster()
    width, height = master.getWidth(), master.getHeight()
    counts = {"south": 0, "north": 0, "west": 0, "east": 0}
    for mterm in master.getMTerms():
        if mterm.getSigType() in ("POWER", "GROUND"):
            continue
        for mpin in mterm.getMPins():
            for shape in mpin.getGeometry():
                gaps = {"south": shape.yMin(), "north": height - shape.yMax(),
                        "west": shape.xMin(), "east": width - shape.xMax()}
                counts[EDGE_MAP[inst.getOrient()][min(gaps, key=gaps.get)]] += 1
    return max(counts, key=counts.get), counts


def via_cuts(shape):
    """Cut layer and number of cuts of a via in a special wire."""
    via = shape.getBlockVia()
    if via is not None:
        if via.hasParams():
            params = via.getViaParams()
            return params.getCutLayer().getName(), params.getNumCutRows() * params.getNumCutCols()
        boxes = via.getBoxes()
    else:
        boxes = shape.getTechVia().getBoxes()
    cuts = [b for b in boxes if b.getTechLayer().getType() == "CUT"]
    return (cuts[0].getTechLayer().getName() if cuts else ""), len(cuts)


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def main():
    db = odb.dbDatabase.create()
    odb.read_db(db, sys.argv[1])
    block = db.getChip().getBlock()
    facts = {"die": box(block, block.getDieArea()), "core": box(block, block.getCoreArea())}

    # Macros and standard cells
    macros, cell_area, cells, flops = [], 0.0, 0, 0
    for inst in block.getInsts():
        master = inst.getMaster()
        area = microns(block, master.getWidth()) * microns(block, master.getHeight())
        if master.isBlock():
            edge, counts = pin_edge(block, inst)
            macros.append({"name": inst.getName(), "master": master.getName(),
                           "orient": inst.getOrient(), "box": box(block, inst.getBBox()),
                           "status": inst.getPlacementStatus(), "pin_edge": edge,
                           "pin_counts": counts})
        elif not master.isFiller():
            cell_area += area
            cells += 1
            if master.getName().startswith(SCAN_FLOP):
                flops += 1
    facts.update(macros=macros, cell_area=cell_area, cells=cells, scan_flops=flops)
    facts["cell_boxes"] = [box(block, inst.getBBox()) for inst in block.getInsts()
                           if not inst.getMaster().isBlock() and inst.isPlaced()]
    straps = []
    for name in ("VDD", "VSS"):
        net = block.findNet(name)
        for swire in (net.getSWires() if net else []):
            for shape in swire.getWires():
                if not shape.isVia() and shape.getTechLayer().getName() == "TopMetal1":
                    straps.append(box(block, shape))
    facts["top_straps"] = straps

    # Keep-outs and rows
    facts["blockages"] = [box(block, b.getBBox()) for b in block.getBlockages()]
    facts["rows"] = [box(block, r.getBBox()) for r in block.getRows()]
    inside = []
    for inst in block.getInsts():
        if inst.getMaster().isBlock() or not inst.isPlaced():
            continue
        ib = inst.getBBox()
        for b in block.getBlockages():
            bb = b.getBBox()
            if ib.xMin() < bb.xMax() and ib.xMax() > bb.xMin() and ib.yMin() < bb.yMax() and ib.yMax() > bb.yMin():
                inside.append(inst.getName())
                break
    facts["cells_in_keepouts"] = inside

    # Pins
    pins = []
    for bterm in block.getBTerms():
        for bpin in bterm.getBPins():
            for shape in bpin.getBoxes():
                pins.append({"name": bterm.getName(), "direction": bterm.getIoType(),
                             "type": bterm.getSigType(), "layer": shape.getTechLayer().getName(),
                             "box": box(block, shape)})
    facts["pins"] = pins

    # Track grids of each layer: origin, count and step
    tracks = {}
    for grid in block.getTrackGrids():
        patterns = {}
        for axis, count, pattern in (("x", grid.getNumGridPatternsX(), grid.getGridPatternX),
                                     ("y", grid.getNumGridPatternsY(), grid.getGridPatternY)):
            if count:
                origin, lines, step = pattern(0)
                patterns[axis] = [microns(block, origin), lines, microns(block, step)]
        tracks[grid.getTechLayer().getName()] = patterns
    facts["tracks"] = tracks

    # Scan chains, traced from each scan_in through SCD pins and lockup latches
    def through_buffers(net):
        """Scan loads of a net, through the buffers that repair put on it."""
        loads, stack, last = [], [net], net
        while stack:
            current = stack.pop()
            last = current
            for iterm in current.getITerms():
                inst, pin = iterm.getInst(), iterm.getMTerm().getName()
                master = inst.getMaster().getName()
                if master.startswith("sg13g2_buf") and pin == "A":
                    stack.append(inst.findITerm("X").getNet())
                elif (master.startswith(SCAN_FLOP) and pin == "SCD") or (master == LOCKUP and pin == "D"):
                    loads.append(inst)
        return loads

    def ports_of(net):
        """Output ports reached from a net through buffers."""
        ports, stack = [], [net]
        while stack:
            current = stack.pop()
            ports += [bterm.getName() for bterm in current.getBTerms()]
            for iterm in current.getITerms():
                if iterm.getInst().getMaster().getName().startswith("sg13g2_buf") and iterm.getMTerm().getName() == "A":
                    stack.append(iterm.getInst().findITerm("X").getNet())
        return ports

    chains = []
    for bterm in block.getBTerms():
        if not bterm.getName().startswith("scan_in["):
            continue
        net = bterm.getNet()
        chain, seen = [], set()
        while net is not None and len(chain) < 100000:
            loads = through_buffers(net)
            if not loads:
                break
            if len(loads) != 1 or loads[0].getName() in seen:
                chain.append({"name": "fanout of %d" % len(loads), "master": "", "clock_net": ""})
                break
            inst = loads[0]
            seen.add(inst.getName())
            clock_pin = "GATE_N" if inst.getMaster().getName() == LOCKUP else "CLK"
            clock_net = inst.findITerm(clock_pin).getNet()
            chain.append({"name": inst.getName(), "master": inst.getMaster().getName(),
                          "clock_net": clock_net.getName() if clock_net else ""})
            net = inst.findITerm("Q").getNet()
        ends = ports_of(net) if net is not None else []
        chains.append({"scan_in": bterm.getName(), "ends": ends, "cells": chain})
    facts["chains"] = chains

    # Clock domain of every clock net, through buffers, inverters and clock gates
    def root(net, depth=0):
        if net is None or depth > 64:
            return ""
        for bt in net.getBTerms():
            if bt.getIoType() == "INPUT":
                return bt.getName()
        it = driver(net)
        if it is None:
            return ""
        inst = it.getInst()
        source = inst.findITerm("CLK") or inst.findITerm("A")
        return root(source.getNet(), depth + 1) if source else ""
    for chain in chains:
        for cell in chain["cells"]:
            if cell.get("clock_net"):
                cell["clock"] = root(block.findNet(cell["clock_net"]))

    # Routing: signal wires by layer
    layers = {}
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        wire = net.getWire()
        if wire is None:
            continue
        shapes = odb.dbWireShapeItr()
        shapes.begin(wire)
        shape = odb.dbShape()
        while shapes.next(shape):
            if not shape.isVia():
                layers[shape.getTechLayer().getName()] = True
    facts["signal_layers"] = sorted(layers)

    # Supply shapes by layer
    supply_layers = set()
    for name in ("VDD", "VSS"):
        net = block.findNet(name)
        if net is None:
            continue
        for swire in net.getSWires():
            for shape in swire.getWires():
                if not shape.isVia():
                    supply_layers.add(shape.getTechLayer().getName())
    facts["supply_layers"] = sorted(supply_layers)

    # Via cuts of each rail into every macro (Via4) and under every tap (TopVia1)
    macro_boxes = {m["name"]: m["box"] for m in macros}
    tap_boxes = [(p["name"], p["box"]) for p in pins if p["type"] in ("POWER", "GROUND")]
    via4 = {}
    topvia = {}
    for name in ("VDD", "VSS"):
        net = block.findNet(name)
        for swire in (net.getSWires() if net else []):
            for shape in swire.getWires():
                if not shape.isVia():
                    continue
                layer, count = via_cuts(shape)
                if layer not in ("Via4", "TopVia1"):
                    continue
                x = microns(block, (shape.xMin() + shape.xMax()) / 2)
                y = microns(block, (shape.yMin() + shape.yMax()) / 2)
                if layer == "Via4":
                    for macro, b in macro_boxes.items():
                        if b[0] <= x <= b[2] and b[1] <= y <= b[3]:
                            key = "%s %s" % (macro, name)
                            via4[key] = via4.get(key, 0) + count
                else:
                    for tap, b in tap_boxes:
                        if tap == name and b[0] <= x <= b[2] and b[1] <= y <= b[3]:
                            key = "%s %.1f" % (tap, (b[0] + b[2]) / 2)
                            topvia[key] = topvia.get(key, 0) + count
    facts["via4_cuts"] = via4
    facts["tap_cuts"] = topvia

    with open(sys.argv[2], "w") as handle:
        json.dump(facts, handle, indent=1)


main()
