#!/usr/bin/env python3
"""The floorplan check must reject a wrong placement and wrong settings (run with the JSON
of a placed design)."""
import copy
import json
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import floorplan_check  # noqa: E402


def flipped_gain_macro(facts, settings):
    macro = next(m for m in facts["macros"] if m["name"] == "u_gn0.u_macro")
    macro["orient"] = "MX"
    macro["pin_edge"] = "north"
    return facts, settings, "u_gn0.u_macro is MX"


def stream_pin_under_ibuf(facts, settings):
    ibuf = next(m for m in facts["macros"] if m["name"] == "u_ibuf.u_macro")
    pin = next(p for p in facts["pins"] if p["name"] == "in_data[5]")
    pin["box"][0] = ibuf["box"][0] + 10.0
    pin["box"][2] = ibuf["box"][0] + 10.3
    return facts, settings, "in_data[5] lies under IBUF"


def swap_pins(facts, first, second):
    for pin in facts["pins"]:
        if pin["name"] in (first, second):
            pin["name"] = second if pin["name"] == first else first


def swapped_stream_pins(facts, settings):
    swap_pins(facts, "in_data[3]", "in_data[4]")
    return facts, settings, "pin in_data[3] is at x = 162.720, the pin order says 157.920"


def swapped_apb_pins(facts, settings):
    swap_pins(facts, "paddr[6]", "paddr[7]")
    return facts, settings, "pin paddr[6] is at y ="


def scan_pin_one_track_up(facts, settings):
    pin = next(p for p in facts["pins"] if p["name"] == "scan_out[2]")
    pin["box"][1] += 0.42
    pin["box"][3] += 0.42
    return facts, settings, "pin scan_out[2] is at y ="


def west_pin_on_metal2(facts, settings):
    pin = next(p for p in facts["pins"] if p["name"] == "pwdata[3]")
    pin["layer"] = "Metal2"
    return facts, settings, "pin pwdata[3] is on Metal2, the pin order says Metal3"


def stream_pin_on_west_edge(facts, settings):
    pin = next(p for p in facts["pins"] if p["name"] == "out_last")
    pin["box"] = [facts["die"][0], 900.0, facts["die"][0] + 2.0, 900.3]
    return facts, settings, "pin out_last is on the west edge, the pin order says the south edge"


def cells_in_sliver(facts, settings):
    facts["cells_in_keepouts"] = ["u_fft.stray_reg"]
    return facts, settings, "cells in keep-outs"


def tap_on_top_metal2(facts, settings):
    pin = next(p for p in facts["pins"] if p["name"] == "VSS")
    pin["layer"] = "TopMetal2"
    return facts, settings, "VSS pin is not on TopMetal1"


def thin_macro_grid(facts, settings):
    facts["via4_cuts"]["u_fb1.u_macro VSS"] = 12
    return facts, settings, "u_fb1.u_macro has 12 Via4 cuts on VSS"


def routing_up_to_top_metal1(facts, settings):
    settings["MAX_ROUTING_LAYER"] = "TopMetal1"
    return facts, settings, "signal routing is set to Metal2 to TopMetal1"


def crowded_core(facts, settings):
    facts["cell_area"] *= 3.0
    return facts, settings, "utilization"


CASES = [flipped_gain_macro, stream_pin_under_ibuf, swapped_stream_pins, swapped_apb_pins, scan_pin_one_track_up,
         west_pin_on_metal2, stream_pin_on_west_edge, cells_in_sliver, tap_on_top_metal2, thin_macro_grid,
         routing_up_to_top_metal1, crowded_core]


def main():
    root = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..")
    with open(sys.argv[1]) as handle:
        facts = json.load(handle)
    settings = floorplan_check.read_settings(os.path.join(root, "flow", "config.mk"))
    order = floorplan_check.read_pin_order(os.path.join(root, "doc", "pin_order.rst"))
    passed = failed = 0
    for case in CASES:
        bad_facts, bad_settings, expected = case(copy.deepcopy(facts), dict(settings))
        failures = floorplan_check.check(bad_facts, bad_settings, order)
        matched = [failure for failure in failures if expected in failure]
        if matched:
            passed += 1
            print("ok %s: %s" % (case.__name__, matched[0]))
        else:
            failed += 1
            print("MISSED %s: expected a failure with '%s', got %s" % (case.__name__, expected, failures[:3]))
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
