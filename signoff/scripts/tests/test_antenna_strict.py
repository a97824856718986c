#!/usr/bin/env python3
"""The strict antenna check must fail on a long wire to a bare gate and on a diode joined above that wire,
and pass with the diode at Metal1."""
import argparse
import os
import sys
import time

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
import antenna_strict  # noqa: E402
from gate_sim import CheckError  # noqa: E402

STDCELL_GDS = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                           "ihp-sg13g2", "libs.ref", "sg13g2_stdcell", "gds", "sg13g2_stdcell.gds")
KIT_DECK = os.path.join(antenna_strict.RULE_DECKS, "antenna.drc")
TOP = "islay_wfc"

# Kit layers as the antenna deck reads them
ACTIV = (1, 0)
GATPOLY = (5, 0)
CONT = (6, 0)
METAL1 = (8, 0)
METAL1_PIN = (8, 2)
METAL1_LABEL = (8, 25)
VIA1 = (19, 0)
METAL2 = (10, 0)
VIA2 = (29, 0)
METAL3 = (30, 0)
VIA3 = (49, 0)
METAL4 = (50, 0)

# NMOS of 1.0 um width and 0.2 um length, its poly contact under a 0.4 um square Metal1 pad
GATE_AREA = 1.0 * 0.2
PAD_AREA = 0.4 * 0.4
WIRE_WIDTH = 0.4
LONG_WIRE = 500.0
SHORT_WIRE = 10.0
# Metal3 length for a ratio of 210, between the kit's 200 and the accepted 220
ACCEPTED_WIRE = (210 * GATE_AREA - 2 * PAD_AREA) / WIRE_WIDTH

# Gate cell placed at (10, 20), so its pad centre is at (10.5, 21.45)
ORIGIN = (10.0, 20.0)
PAD = (10.5, 21.45)


def hand_ratio(length):
    return (PAD_AREA + PAD_AREA + WIRE_WIDTH * length) / GATE_AREA


def build(path, wire, diode=None, poly_tail=0.0):
    import klayout.db as db
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell(TOP)

    def add(cell, layer, x0, y0, x1, y1, net=None):
        shape = cell.shapes(layout.layer(*layer)).insert(db.DBox(x0, y0, x1, y1))
        if net:
            shape.set_property(antenna_strict.NAME_PROPERTY, net)

    def cut(layer, x, y):
        add(top, layer, x - 0.095, y - 0.095, x + 0.095, y + 0.095)

    # Gate cell
    gate = layout.create_cell("test_nmos")
    add(gate, ACTIV, 0.0, 0.0, 1.0, 1.0)
    add(gate, GATPOLY, 0.4, -0.2, 0.6, 1.2)
    add(gate, GATPOLY, 0.3, 1.2, 0.7, 1.6)
    if poly_tail:
        add(gate, GATPOLY, 0.7, 1.2, 0.7 + poly_tail, 1.6)
    add(gate, CONT, 0.42, 1.32, 0.58, 1.48)
    add(gate, METAL1, 0.3, 1.25, 0.7, 1.65)
    add(gate, METAL1_PIN, 0.3, 1.25, 0.7, 1.65)
    gate.shapes(layout.layer(*METAL1_LABEL)).insert(db.DText("A", 0.5, 1.45))
    instance = top.insert(db.DCellInstArray(gate.cell_index(), db.DTrans(*ORIGIN)))
    instance.set_property(antenna_strict.NAME_PROPERTY, "u_sink")

    # Wire from the pad up to Metal3
    x, y = PAD
    cut(VIA1, x, y)
    add(top, METAL2, x - 0.2, y - 0.2, x + 0.2, y + 0.2, "n_long")
    cut(VIA2, x, y)
    add(top, METAL3, x - 0.2, y - 0.2, x - 0.2 + wire, y + 0.2, "n_long")

    # Antenna diode from the kit's library
    if diode:
        library = db.Layout()
        library.read(STDCELL_GDS)
        source = library.cell("sg13g2_antennanp")
        if source is None:
            raise CheckError(f"{STDCELL_GDS} holds no sg13g2_antennanp")
        cell = layout.create_cell("sg13g2_antennanp")
        cell.copy_tree(source)
        # Its pin A spans (0.38..0.63, 1.13..2.41) in the cell
        if diode == "metal1":
            top.insert(db.DCellInstArray(cell.cell_index(), db.DTrans(13.0, 20.0)))
            add(top, METAL1, x + 0.1, y - 0.15, 13.5, y + 0.15)
        else:
            top.insert(db.DCellInstArray(cell.cell_index(), db.DTrans(13.0, 14.0)))
            pin_x, pin_y = 13.5, 15.7
            cut(VIA1, pin_x, pin_y)
            add(top, METAL2, pin_x - 0.2, pin_y - 0.2, pin_x + 0.2, pin_y + 0.2)
            cut(VIA2, pin_x, pin_y)
            add(top, METAL3, pin_x - 0.2, pin_y - 0.2, pin_x + 0.2, pin_y + 0.2)
            cut(VIA3, pin_x, pin_y)
            add(top, METAL4, pin_x - 0.2, pin_y - 0.2, pin_x + 0.2, y + 0.2)
            cut(VIA3, pin_x, y)
    layout.write(path)


def kit_items(gds, work_dir, threads):
    """Items of the kit's unmodified deck on a layout, as a record."""
    report = os.path.join(work_dir, "kit.lyrdb")
    antenna_strict.run_deck(KIT_DECK, gds, TOP, report, os.path.join(work_dir, "kit.log"), 600, threads)
    return [category for category, _, _, _ in antenna_strict.read_report(report)]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--work", default="build/own/antenna_test")
    parser.add_argument("--threads", type=int, default=2)
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)
    start = time.time()
    missed = 0

    def judge(case, failures, expected):
        nonlocal missed
        if expected is None:
            right = not failures
            outcome = "passes as it must" if right else "FAILS WRONGLY"
        else:
            right = any(expected in failure for failure in failures)
            outcome = "fails as it must" if right else "NOT CAUGHT"
        print(f"{case}: {outcome} ({'; '.join(failures) or 'passed'})")
        missed += not right

    # Layouts through klayout
    layouts = {
        "bare_gate": (dict(wire=LONG_WIRE), "over the ratio limit, highest Ant.b_Metal3"),
        "within_limit": (dict(wire=ACCEPTED_WIRE), None),
        "diode_at_metal1": (dict(wire=LONG_WIRE, diode="metal1"), None),
        "diode_at_metal4": (dict(wire=LONG_WIRE, diode="metal4"), "over the ratio limit, highest Ant.b_Metal3"),
        "long_poly": (dict(wire=SHORT_WIRE, poly_tail=120.0), "must be clean, first Ant.a"),
    }
    for case, (shape, expected) in layouts.items():
        work_dir = os.path.join(args.work, case)
        os.makedirs(work_dir, exist_ok=True)
        gds = os.path.join(work_dir, f"{case}.gds")
        try:
            build(gds, **shape)
            failures = antenna_strict.check(gds, TOP, work_dir, antenna_strict.LIMIT, antenna_strict.VIA_LIMIT,
                                            600, args.threads)
        except (CheckError, ImportError, RuntimeError) as error:
            failures = [f"cannot run: {error}"]
        judge(case, failures, expected)

        if case == "bare_gate":
            report = os.path.join(work_dir, "antenna.lyrdb")
            values = [values for category, _, _, values in antenna_strict.read_report(report)
                      if category == "Ant.b_Metal3"]
            reported = float(values[0]["sum_m1_m3"]) if values and "sum_m1_m3" in values[0] else None
            expected_ratio = hand_ratio(LONG_WIRE)
            right = reported is not None and abs(reported - expected_ratio) <= 1e-3 * expected_ratio
            print(f"{case}: Metal3 ratio reported {reported}, by hand {expected_ratio:.1f} "
                  f"({PAD_AREA:g} + {PAD_AREA:g} + {WIRE_WIDTH:g} x {LONG_WIRE:g} um2 over {GATE_AREA:g} um2)"
                  f"{'' if right else ', MISMATCH'}")
            missed += not right
            with open(os.path.join(work_dir, "report.txt")) as handle:
                named = "u_sink (test_nmos) pin A, net n_long" in handle.read()
            print(f"{case}: gate named by instance, pin and net{'' if named else ' NOT FOUND'}")
            missed += not named
        if case == "within_limit":
            with open(os.path.join(work_dir, "report.txt")) as handle:
                accepted = handle.read().count("accepted up to")
            print(f"{case}: {accepted} items accepted at a ratio of {hand_ratio(ACCEPTED_WIRE):.1f} by hand")
            missed += accepted == 0
        if case in ("bare_gate", "diode_at_metal4"):
            try:
                items = kit_items(gds, work_dir, args.threads)
                print(f"{case}: the kit's own deck gives {len(items)} items"
                      f"{' (' + ', '.join(items) + ')' if items else ', so it passes'}")
            except CheckError as error:
                print(f"{case}: the kit's own deck could not run: {error}")

    # Inputs that must stop the check before klayout
    work_dir = os.path.join(args.work, "no_gds")
    try:
        failures = antenna_strict.check(os.path.join(work_dir, "missing.gds"), TOP, work_dir,
                                        antenna_strict.LIMIT, antenna_strict.VIA_LIMIT, 600, args.threads)
    except CheckError as error:
        failures = [str(error)]
    judge("no_gds", failures, "no GDS")

    with open(KIT_DECK) as handle:
        kit_text = handle.read()
    changes = {
        "deck_diode_flag": ("area(d) > 0.16 ? 1 : 0", "area(d) > 0.25 ? 1 : 0"),
        "deck_diode_layers": ("{ var =>", "{ 'm' =>"),
        "deck_layer_ratio": ("area(#{var})", "area(#{var}, true)"),
        "deck_folder": ("script_dir = File", "rules_dir = File"),
    }
    gds = os.path.join(args.work, "bare_gate", "bare_gate.gds")
    for case, (old, new) in changes.items():
        work_dir = os.path.join(args.work, case)
        os.makedirs(work_dir, exist_ok=True)
        deck = os.path.join(work_dir, "antenna.drc")
        with open(deck, "w") as handle:
            handle.write(kit_text.replace(old, new))
        try:
            failures = antenna_strict.check(gds, TOP, work_dir, antenna_strict.LIMIT, antenna_strict.VIA_LIMIT,
                                            600, args.threads, kit_deck=deck)
        except CheckError as error:
            failures = [str(error)]
        judge(case, failures, "no line matches")

    # Failures of the klayout run
    work_dir = os.path.join(args.work, "timeout")
    try:
        failures = antenna_strict.check(gds, TOP, work_dir, antenna_strict.LIMIT, antenna_strict.VIA_LIMIT,
                                        0.2, args.threads)
    except CheckError as error:
        failures = [str(error)]
    judge("timeout", failures, "took more than")

    work_dir = os.path.join(args.work, "no_klayout")
    path = os.environ["PATH"]
    os.environ["PATH"] = ""
    try:
        failures = antenna_strict.check(gds, TOP, work_dir, antenna_strict.LIMIT, antenna_strict.VIA_LIMIT,
                                        600, args.threads)
    except CheckError as error:
        failures = [str(error)]
    finally:
        os.environ["PATH"] = path
    judge("no_klayout", failures, "not installed")

    work_dir = os.path.join(args.work, "wrong_top")
    try:
        failures = antenna_strict.check(gds, "no_such_cell", work_dir, antenna_strict.LIMIT,
                                        antenna_strict.VIA_LIMIT, 600, args.threads)
    except CheckError as error:
        failures = [str(error)]
    judge("wrong_top", failures, "exit code")

    report = os.path.join(args.work, "garbled.lyrdb")
    with open(report, "w") as handle:
        handle.write("<report-database><items><item>")
    try:
        antenna_strict.read_report(report)
        failures = []
    except CheckError as error:
        failures = [str(error)]
    judge("garbled_report", failures, "cannot read the report")

    print(f"self-test took {time.time() - start:.0f} s")
    print("ANTENNA STRICT SELF-TEST FAIL" if missed else "ANTENNA STRICT SELF-TEST PASS")
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
