#!/usr/bin/env python3
"""Antenna ratios of the final GDS under a stricter copy of the kit's KLayout antenna deck.

The kit's deck relaxes every ratio of a net that holds a diode anywhere, even where only a higher
metal joins it. The copy counts each net against the ratio without diode protection, and zeroes a
layer's ratio only where a diode of more than 0.16 um2 is joined through metal up to that layer.
Unlike the routed database, the GDS holds the metal and gates inside the SRAM macros."""
import argparse
import os
import re
import subprocess
import sys
import time
import xml.etree.ElementTree as ElementTree

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from gate_sim import CheckError, verdict  # noqa: E402

RULE_DECKS = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                          "ihp-sg13g2", "libs.tech", "klayout", "tech", "drc", "rule_decks")
LIMIT = 220.0
VIA_LIMIT = 20.0
TIMEOUT = 3 * 3600

# Each edit must change at least one line of the kit's deck, or a kit update has left the copy lenient
EDITS = [
    ("no diode flag", r"area\(d\) > 0\.16 \? 1 : 0", lambda match: "0"),
    ("diode joined per layer", r"\{ var =>", lambda match: '{ "d" => diode, var =>'),
    ("ratio zeroed by a joined diode", r"area\(#\{var\}\)", lambda match: "area(d) > 0.16 ? 0 : " + match.group(0)),
]
METAL_RULES = ("Ant.b", "Ant.e")
VIA_RULES = ("Ant.d", "Ant.f")

# Layers for naming the instance, pin and net at a flagged gate
GATPOLY = (5, 0)
CONT = (6, 0)
METAL1 = (8, 0)
METAL1_LABEL = (8, 25)
VIA1 = (19, 0)
METAL2 = (10, 0)
NAME_PROPERTY = 1


def strict_deck(kit_deck, target):
    """Write the strict copy of the kit's deck and return the ratio property of each cumulative rule."""
    if not os.path.isfile(kit_deck):
        raise CheckError(f"no kit antenna deck {kit_deck}")
    with open(kit_deck) as handle:
        lines = handle.read().splitlines(keepends=True)
    edits = EDITS + [("JSON rule values from the kit folder", r"^ *script_dir = .*",
                      lambda match: f"script_dir = '{RULE_DECKS}'")]
    changed = {name: 0 for name, _, _ in edits}
    for index, line in enumerate(lines):
        for name, pattern, replacement in edits:
            line, count = re.subn(pattern, replacement, line, count=1)
            changed[name] += count
        lines[index] = line
    missed = [name for name, count in changed.items() if count == 0]
    if missed:
        raise CheckError(f"{kit_deck} has changed: no line matches the edit for {', '.join(missed)}, "
                         "so no strict copy is made")
    text = "".join(lines)
    ratios = dict(re.findall(r"(?:met|via)_name:\s*'(\w+)',\s*ratio:\s*\"(\w+)\"", text))
    if not ratios:
        raise CheckError(f"{kit_deck} names no cumulative ratio steps")
    with open(target, "w") as handle:
        handle.write(text)
    return ratios


def run_deck(deck, gds, top, report, log, timeout, threads=None):
    if os.path.exists(report):
        os.remove(report)
    command = ["klayout", "-b", "-r", deck, "-rd", f"input={os.path.abspath(gds)}",
               "-rd", f"topcell={top}", "-rd", f"report={os.path.abspath(report)}"]
    if threads:
        command += ["-rd", f"threads={threads}"]
    start = time.time()
    with open(log, "w") as handle:
        try:
            ran = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
        except FileNotFoundError:
            raise CheckError("klayout is not installed")
        except subprocess.TimeoutExpired:
            raise CheckError(f"klayout took more than {timeout} s (log {log})")
    if ran.returncode != 0:
        with open(log) as handle:
            lines = handle.read().strip().splitlines() or [""]
        errors = [line for line in lines if line.startswith("ERROR")]
        raise CheckError(f"klayout ended with exit code {ran.returncode}: {(errors or lines)[-1][:300]} (log {log})")
    if not os.path.isfile(report):
        raise CheckError(f"klayout wrote no report {report}")
    return time.time() - start


def read_report(report):
    """Items of a KLayout report database as (category, cell, geometry text, tagged values)."""
    try:
        root = ElementTree.parse(report).getroot()
    except (ElementTree.ParseError, OSError) as error:
        raise CheckError(f"cannot read the report {report}: {error}")
    if root.tag != "report-database" or root.find("items") is None:
        raise CheckError(f"{report} is not a KLayout report database")
    items = []
    for item in root.find("items"):
        category = (item.findtext("category") or "").replace("'", "").strip()
        cell = (item.findtext("cell") or "").strip()
        geometry, values = None, {}
        for value in item.iter("value"):
            text = (value.text or "").strip()
            tagged = re.match(r"\[#?([^\]]+)\]\s*\w+:\s*(.*)", text)
            if tagged:
                values[tagged.group(1)] = tagged.group(2).strip()
            elif geometry is None:
                geometry = text
        items.append((category, cell, geometry, values))
    return items


def bounds(geometry):
    number = r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?"
    points = [(float(x), float(y)) for x, y in re.findall(rf"({number}),({number})", geometry or "")]
    if not points:
        return None
    xs, ys = zip(*points)
    return min(xs), min(ys), max(xs), max(ys)


class Names:
    """Instance, pin and net at a gate of the top cell, read from the GDS's name properties.

    The GDS written from the DEF carries instance names on instances and net names on the top
    cell's wires, both as property 1. The pin is the Metal1 label joined to the gate by poly and
    contact inside the cell."""

    def __init__(self, gds, top):
        import klayout.db as db
        self.db = db
        self.layout = db.Layout()
        self.layout.read(gds)
        self.top = self.layout.cell(top)
        if self.top is None:
            raise RuntimeError(f"no cell {top}")

    def layer(self, pair):
        return self.layout.find_layer(*pair)

    def region(self, cell, pair, box):
        layer = self.layer(pair)
        if layer is None:
            return self.db.Region()
        return self.db.Region(cell.begin_shapes_rec_touching(layer, box))

    def net(self, metal):
        names = set()
        box = metal.bbox()
        for pair in (METAL1, METAL2):
            layer = self.layer(pair)
            if layer is None:
                continue
            reach = metal if pair == METAL1 else self.region(self.top, VIA1, box) & metal
            for shape in self.top.shapes(layer).each_touching(box):
                name = shape.property(NAME_PROPERTY)
                if name is not None and not reach.interacting(self.db.Region(shape.polygon)).is_empty():
                    names.add(str(name))
            if names:
                break
        return ", ".join(sorted(names))

    def lookup(self, box):
        db = self.db
        gate = db.DBox(*box)
        centre = gate.center()
        found = None
        for inst in self.top.each_overlapping_inst(gate):
            if inst.cell.name.startswith("VIA_") or inst.is_regular_array():
                continue
            if inst.dbbox().contains(centre) and (found is None or inst.dbbox().area() < found.dbbox().area()):
                found = inst
        if found is None:
            return ""
        name = found.property(NAME_PROPERTY)
        text = f"{name if name is not None else '(unnamed)'} ({found.cell.name})"

        # Pin joined to the gate inside the cell
        master = found.cell
        to_master = found.cplx_trans.inverted()
        gate_region = db.Region(gate.to_itype(self.layout.dbu)).transformed(to_master)
        margin = round(3.0 / self.layout.dbu)
        search = gate_region.bbox().enlarged(margin, margin)
        poly = self.region(master, GATPOLY, search).merged().interacting(gate_region)
        contacts = self.region(master, CONT, search).interacting(poly)
        metal = self.region(master, METAL1, search).merged().interacting(contacts)
        layer = self.layer(METAL1_LABEL)
        if metal.is_empty() or layer is None:
            return text
        pins = set()
        labels = master.begin_shapes_rec_touching(layer, metal.bbox())
        while not labels.at_end():
            shape = labels.shape()
            if shape.is_text():
                position = labels.trans() * db.Point(shape.text.x, shape.text.y)
                if not metal.interacting(db.Region(db.Box(position, position).enlarged(1, 1))).is_empty():
                    pins.add(shape.text.string)
            labels.next()
        if pins:
            text += f" pin {'/'.join(sorted(pins))}"
        net = self.net(metal.transformed(found.cplx_trans))
        if net:
            text += f", net {net}"
        return text


def check(gds, top, work_dir, limit, via_limit, timeout, threads=None, kit_deck=None):
    if not os.path.isfile(gds):
        raise CheckError(f"no GDS {gds}")
    os.makedirs(work_dir, exist_ok=True)
    summary = os.path.join(work_dir, "report.txt")
    if os.path.exists(summary):
        os.remove(summary)
    deck = os.path.join(work_dir, "antenna_strict.drc")
    ratios = strict_deck(kit_deck or os.path.join(RULE_DECKS, "antenna.drc"), deck)
    report = os.path.join(work_dir, "antenna.lyrdb")
    seconds = run_deck(deck, gds, top, report, os.path.join(work_dir, "klayout.log"), timeout, threads)
    items = read_report(report)

    names = None
    if any(cell == top for _, cell, _, _ in items):
        try:
            names = Names(gds, top)
        except (ImportError, RuntimeError, OSError) as error:
            print(f"instance names not looked up: {error}")

    lines = []
    over, unreadable, other = [], [], []
    for category, cell, geometry, values in items:
        rule, _, layer = category.partition("_")
        box = bounds(geometry)
        where = "at no location"
        if box:
            where = f"at ({(box[0] + box[2]) / 2:.2f}, {(box[1] + box[3]) / 2:.2f}) um"
            if cell != top:
                where += f" of cell {cell}"
            elif names:
                try:
                    found = names.lookup(box)
                except RuntimeError as error:
                    found = f"(no name: {error})"
                if found:
                    where += f", {found}"
        if rule not in METAL_RULES + VIA_RULES:
            line = f"{category} {where}"
            other.append(line)
            lines.append(line)
            continue
        bound = limit if rule in METAL_RULES else via_limit
        try:
            ratio = float(values[ratios[layer]])
        except (KeyError, ValueError):
            line = f"{category} ratio not readable {where}"
            unreadable.append(line)
        else:
            line = f"{category} ratio {ratio:.1f} {where}"
            if ratio > bound:
                line += f", above {bound:g}"
                over.append((ratio, line))
            else:
                line += f", accepted up to {bound:g}"
        lines.append(line)

    failures = []
    if over:
        highest = max(over, key=lambda entry: entry[0])[1]
        failures.append(f"{len(over)} items over the ratio limit, highest {highest}")
    if unreadable:
        failures.append(f"{len(unreadable)} items of a ratio rule without a readable ratio, first {unreadable[0]}")
    if other:
        failures.append(f"{len(other)} items of rules that must be clean, first {other[0]}")
    accepted = len(items) - len(over) - len(unreadable) - len(other)

    print(f"strict antenna ratios of {gds} ({top}), klayout {seconds:.0f} s")
    for line in lines:
        print(f"  {line}")
    print(f"  {len(items)} items, {accepted} accepted (metal ratio up to {limit:g}, via ratio up to {via_limit:g})")
    with open(summary, "w") as handle:
        handle.write(f"Strict antenna check of {gds}, top cell {top}\n")
        handle.write(f"Deck {deck}, report {report}, klayout {seconds:.0f} s\n")
        handle.write(f"Limits: metal ratio {limit:g}, via ratio {via_limit:g}\n\n")
        handle.writelines(f"{line}\n" for line in lines)
        handle.write(f"\n{len(items)} items, {accepted} accepted\n")
        handle.writelines(f"FAIL: {failure}\n" for failure in failures)
        handle.write("FAIL\n" if failures else "PASS\n")
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("gds", help="final GDS")
    parser.add_argument("--top", default="islay_wfc")
    parser.add_argument("--work", default="build/own/antenna")
    parser.add_argument("--limit", type=float, default=LIMIT, help="highest accepted cumulative metal ratio")
    parser.add_argument("--via-limit", type=float, default=VIA_LIMIT, help="highest accepted cumulative via ratio")
    parser.add_argument("--timeout", type=int, default=TIMEOUT, help="seconds for the klayout run")
    parser.add_argument("--threads", type=int, help="klayout threads, all processors if not given")
    parser.add_argument("--deck", help="kit antenna deck to copy, for the self-test")
    args = parser.parse_args()
    return verdict("ANTENNA STRICT", lambda: check(args.gds, args.top, args.work, args.limit, args.via_limit,
                                                   args.timeout, args.threads, args.deck))


if __name__ == "__main__":
    sys.exit(main())
