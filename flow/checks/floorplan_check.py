#!/usr/bin/env python3
"""Holds a placed islay_wfc and the flow's settings to the floorplan and scan targets."""
import argparse
import json
import re
import sys

STREAM = re.compile(r"^(in|out)_")
ROUTING = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
FACING = {"u_gn": ("R0", "south"), "u_st": ("MX", "north"), "u_fa": ("R0", "south"),
          "u_fb": ("R0", "south"), "u_ibuf": ("MX", "north")}
TOLERANCE = 0.006

# Signal pins are placed on their tracks exactly, so a pin may differ from its written place
# by rounding alone. A supply tap is the strap found within 0.5 um of its written centre.
PIN_TOLERANCE = 0.0005
TAP_TOLERANCE = 0.5
BORDER = re.compile(r"^=+( +=+)+ *$")


def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def cells(text, starts):
    bounds = zip(starts, starts[1:] + [None])
    return [text[start:stop].strip() for start, stop in bounds]


def read_tables(path):
    """Simple tables of a reStructuredText file by the title of their section, each as its
    header and rows. A row whose first cell is empty continues the row above."""
    with open(path) as handle:
        lines = handle.read().splitlines()
    tables, section, index = {}, None, 0
    while index < len(lines):
        line = lines[index]
        if index + 1 < len(lines) and line.strip() and re.match(r"^-{3,}\s*$", lines[index + 1]):
            section = line.strip()
        if not BORDER.match(line):
            index += 1
            continue
        starts = [match.start() for match in re.finditer(r"=+", line)]
        borders = [k for k in range(index, len(lines)) if BORDER.match(lines[k])][:3]
        if len(borders) < 3:
            break
        header = cells(lines[index + 1], starts)
        rows = []
        for text in lines[borders[1] + 1:borders[2]]:
            if not text.strip():
                continue
            row = cells(text, starts)
            if row[0] or not rows:
                rows.append(row)
            else:
                rows[-1] = [(above + " " + below).strip() for above, below in zip(rows[-1], row)]
        tables[section] = (header, rows)
        index = borders[2] + 1
    return tables


def expand(ports):
    """Port names of a list such as 'clk, scan_in[0..7]'."""
    names = []
    for item in ports.split(","):
        match = re.match(r"^(\w+)\[(\d+)\.\.(\d+)\]$", item.strip())
        if match:
            names += ["%s[%d]" % (match.group(1), bit) for bit in range(int(match.group(2)), int(match.group(3)) + 1)]
        elif item.strip():
            names.append(item.strip())
    return names


def read_pin_order(path):
    """South pins with their x, west groups with their channel, and each edge's layer and pitch."""
    tables = read_tables(path)
    south = [(int(row[0]), row[1], row[2], float(row[3])) for row in tables.get("South edge", ([], []))[1]]
    west = [(row[0], row[1], expand(row[2])) for row in tables.get("West edge", ([], []))[1]]
    layers = {row[0].lower(): (row[1], float(row[2]) if row[2] else None)
              for row in tables.get("Layers", ([], []))[1]}
    return {"south": south, "west": west, "layers": layers}


def nearest_track(value, grid):
    origin, count, step = grid
    index = min(max(round((value - origin) / step), 0), count - 1)
    return origin + index * step


def edge_of(box, die):
    gaps = {"south": box[1] - die[1], "north": die[3] - box[3], "west": box[0] - die[0], "east": die[2] - box[2]}
    edge = min(gaps, key=gaps.get)
    return edge if abs(gaps[edge]) <= PIN_TOLERANCE else None


def overlaps(a, b):
    return a[0] < b[2] and a[2] > b[0] and a[1] < b[3] and a[3] > b[1]


def covers(outer, inner):
    return (outer[0] <= inner[0] + TOLERANCE and outer[1] <= inner[1] + TOLERANCE
            and outer[2] >= inner[2] - TOLERANCE and outer[3] >= inner[3] - TOLERANCE)


def check(facts, settings, order, legal=True):
    failures = []
    die, core = facts["die"], facts["core"]
    width, height = die[2] - die[0], die[3] - die[1]

    # Outline
    if not 1.5 <= width / height <= 1.7:
        failures.append("outline is %.3f:1, not about 1.6:1" % (width / height))
    if width <= height:
        failures.append("long side is not south")

    # Utilization
    macros = facts["macros"]
    macro_area = sum((m["box"][2] - m["box"][0]) * (m["box"][3] - m["box"][1]) for m in macros)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    utilization = (facts["cell_area"] + macro_area) / core_area
    target = float(settings.get("ISLAY_UTILIZATION", "0"))
    print("utilization %.3f (cells %.0f um2, macros %.0f um2, core %.0f um2)"
          % (utilization, facts["cell_area"], macro_area, core_area))
    if not target - 0.12 <= utilization <= target + 0.02:
        failures.append("utilization %.3f is outside %.2f to %.2f" % (utilization, target - 0.12, target + 0.02))

    # Macros: orientation and the edge that carries their pins
    if len(macros) != 11:
        failures.append("%d macros, not eleven" % len(macros))
    by_name = {m["name"]: m for m in macros}
    for macro in macros:
        prefix = next((p for p in FACING if macro["name"].startswith(p + "")), None)
        if prefix is None:
            failures.append("macro %s has no planned row" % macro["name"])
            continue
        orient, facing = FACING[prefix]
        if macro["orient"] != orient:
            failures.append("macro %s is %s, not %s" % (macro["name"], macro["orient"], orient))
        if macro["pin_edge"] != facing:
            failures.append("macro %s has its pins facing %s, not %s" % (macro["name"], macro["pin_edge"], facing))
        if macro["status"] not in ("FIRM", "LOCKED", "COVER"):
            failures.append("macro %s is not fixed" % macro["name"])

    # Rows of the plan
    def row(prefix):
        return [m for m in macros if m["name"].startswith(prefix)]
    try:
        gn, st, fa, fb = row("u_gn"), row("u_st"), row("u_fa"), row("u_fb")
        ibuf = by_name["u_ibuf.u_macro"]
        if any(abs(m["box"][3] - core[3]) > TOLERANCE for m in gn):
            failures.append("gain macros are not along the north edge")
        if abs(ibuf["box"][1] - core[1]) > TOLERANCE:
            failures.append("IBUF is not in the south band")
        r3 = fa + fb
        if len({round(m["box"][1], 3) for m in r3}) != 1:
            failures.append("frame buffers are not in one row")
        if min(m["box"][1] for m in st) < max(m["box"][3] for m in r3):
            failures.append("layer-state macros are not above the frame buffers")
        if max(m["box"][3] for m in st) > min(m["box"][1] for m in gn):
            failures.append("layer-state macros reach into the gain row")
        channel = (max(m["box"][2] for m in fa), min(m["box"][0] for m in fb))
        if channel[1] - channel[0] < float(settings.get("ISLAY_CHANNEL", "0")) - TOLERANCE:
            failures.append("channel between FA1 and FB0 is %.1f um" % (channel[1] - channel[0]))
        if max(m["box"][2] for m in st) > channel[0] + TOLERANCE:
            failures.append("the channel in R3 does not line up with the free part of R2")
    except (KeyError, ValueError) as error:
        failures.append("macro rows incomplete: %s" % error)

    # Keep-outs: every sliver is blocked, and holds no cell and no row
    sliver = float(settings.get("ISLAY_SLIVER", "0"))
    blockages = facts["blockages"]
    gaps = []
    for a in macros:
        ax0, ay0, ax1, ay1 = a["box"]
        for b in macros:
            bx0, by0, bx1, by1 = b["box"]
            if 0 < bx0 - ax1 < sliver and min(ay1, by1) > max(ay0, by0):
                gaps.append([ax1, max(ay0, by0), bx0, min(ay1, by1)])
            if 0 < by0 - ay1 < sliver and min(ax1, bx1) > max(ax0, bx0):
                gaps.append([max(ax0, bx0), ay1, min(ax1, bx1), by0])
        for edge_gap in ([core[0], ay0, ax0, ay1], [ax1, ay0, core[2], ay1],
                         [ax0, core[1], ax1, ay0], [ax0, ay1, ax1, core[3]]):
            span = max(edge_gap[2] - edge_gap[0], 0) if edge_gap[1] == ay0 else max(edge_gap[3] - edge_gap[1], 0)
            if 0 < span < sliver:
                gaps.append(edge_gap)
    for gap in gaps:
        if not any(covers(b, gap) for b in blockages):
            failures.append("sliver %s is not blocked" % ["%.1f" % v for v in gap])
    if not legal:
        print("note: cells are not legalized, so keep-outs are not checked for cells")
    elif facts["cells_in_keepouts"]:
        failures.append("%d cells in keep-outs, such as %s" % (len(facts["cells_in_keepouts"]), facts["cells_in_keepouts"][0]))
    for r in facts["rows"]:
        if any(covers(b, r) for b in blockages):
            failures.append("a row lies inside a keep-out at %s" % r[:2])
            break
        if any(overlaps(m["box"], r) for m in macros):
            failures.append("a row runs under a macro at %s" % r[:2])
            break

    # Signal pins against the written order: edge, layer and place of every pin
    pins = {}
    for pin in facts["pins"]:
        pins.setdefault(pin["name"], []).append(pin)
    layers = order["layers"]
    for edge in ("south", "west", "north"):
        if edge not in layers:
            failures.append("the pin order gives no layer for the %s edge" % edge)
    south_layer, south_pitch = layers.get("south", ("", None))
    west_layer, west_pitch = layers.get("west", ("", None))
    tracks = facts.get("tracks", {})
    written = {}
    if not order["south"]:
        failures.append("the pin order document has no south-edge table")
    for index, name, direction, x in order["south"]:
        if name in written:
            failures.append("pin %s is listed twice" % name)
        if south_layer in tracks and abs(nearest_track(x, tracks[south_layer]["x"]) - x) > PIN_TOLERANCE:
            failures.append("the pin order puts %s at x = %.3f, off the %s tracks" % (name, x, south_layer))
        written[name] = ("south", south_layer, x, direction)
    try:
        channels = {"C1": (max(m["box"][3] for m in row("u_st")), min(m["box"][1] for m in row("u_gn"))),
                    "C2": (by_name["u_ibuf.u_macro"]["box"][3], min(m["box"][1] for m in row("u_fa")))}
    except (KeyError, ValueError):
        channels = {}
    if not order["west"]:
        failures.append("the pin order document has no west-edge table")
    for group, channel, ports in order["west"]:
        if channel not in channels or west_pitch is None or west_layer not in tracks:
            failures.append("group %s has no place: channel %s, west layer %s" % (group, channel, west_layer))
            continue
        low, high = channels[channel]
        first = (low + high) / 2 - (len(ports) - 1) * west_pitch / 2
        for position, name in enumerate(ports):
            if name in written:
                failures.append("pin %s is listed twice" % name)
            y = nearest_track(first + position * west_pitch, tracks[west_layer]["y"])
            written[name] = ("west", west_layer, y, None)
    for name, (edge, layer, place, direction) in written.items():
        shapes = pins.get(name, [])
        if len(shapes) != 1:
            failures.append("pin %s has %d shapes" % (name, len(shapes)))
            continue
        shape = shapes[0]
        placed_edge = edge_of(shape["box"], die)
        if placed_edge is None:
            failures.append("pin %s does not touch an edge of the die" % name)
            continue
        if placed_edge != edge:
            failures.append("pin %s is on the %s edge, the pin order says the %s edge" % (name, placed_edge, edge))
            continue
        if shape["layer"] != layer:
            failures.append("pin %s is on %s, the pin order says %s" % (name, shape["layer"], layer))
        axis = "x" if edge == "south" else "y"
        centre = (shape["box"][0] + shape["box"][2]) / 2 if axis == "x" else (shape["box"][1] + shape["box"][3]) / 2
        if abs(centre - place) > PIN_TOLERANCE:
            failures.append("pin %s is at %s = %.3f, the pin order says %.3f" % (name, axis, centre, place))
        if direction and shape["direction"].lower() != direction:
            failures.append("pin %s is %s, the pin order says %s" % (name, shape["direction"], direction))
    for name, shapes in pins.items():
        if name not in written and not any(s["type"] in ("POWER", "GROUND") for s in shapes):
            failures.append("pin %s is not in the pin order" % name)

    # Streams: one pitch, west to east, clear of IBUF
    previous = None
    for index, name, direction, x in order["south"]:
        shapes = pins.get(name, [])
        if len(shapes) != 1:
            continue
        centre = (shapes[0]["box"][0] + shapes[0]["box"][2]) / 2
        group = name.split("_")[0]
        if south_pitch and previous and previous[0] == group and abs(centre - previous[1] - south_pitch) > PIN_TOLERANCE:
            failures.append("pin %s breaks the %s um pitch" % (name, south_pitch))
        if previous and centre <= previous[1]:
            failures.append("pin %s is not east of the pin before it" % name)
        previous = (group, centre)
        if "u_ibuf.u_macro" in by_name:
            ibuf_box = by_name["u_ibuf.u_macro"]["box"]
            if ibuf_box[0] <= centre <= ibuf_box[2]:
                failures.append("pin %s lies under IBUF" % name)
            if group == "in" and centre > ibuf_box[0]:
                failures.append("input stream pin %s is not west of IBUF" % name)
            if group == "out" and centre < ibuf_box[2]:
                failures.append("output stream pin %s is not east of IBUF" % name)
    for name in pins:
        if STREAM.match(name) and written.get(name, ("",))[0] != "south":
            failures.append("stream pin %s is not in the south-edge order" % name)

    # Supply: five taps per rail along the north edge, nothing on TopMetal2
    north_layer = layers.get("north", ("", None))[0]
    for rail, offset in (("VDD", 0.0), ("VSS", 30.0)):
        shapes = pins.get(rail, [])
        if len(shapes) != 5:
            failures.append("%s has %d pins, not five" % (rail, len(shapes)))
        centres = sorted((s["box"][0] + s["box"][2]) / 2 for s in shapes)
        for k, centre in enumerate(centres):
            wanted = die[0] + width * (2 * k + 1) / 10 + offset
            if abs(centre - wanted) > TAP_TOLERANCE:
                failures.append("%s tap %d is at x = %.2f, not %.2f" % (rail, k, centre, wanted))
        for shape in shapes:
            if shape["layer"] != north_layer or abs(shape["box"][3] - die[3]) > TOLERANCE:
                failures.append("%s pin is not on %s at the north edge" % (rail, north_layer))
    for name, shapes in pins.items():
        if name not in ("VDD", "VSS") and any(s["type"] in ("POWER", "GROUND") for s in shapes):
            failures.append("supply pin %s is not one of the taps" % name)
    for macro in macros:
        for rail in ("VDD", "VSS"):
            cuts = facts["via4_cuts"].get("%s %s" % (macro["name"], rail), 0)
            if cuts < 46:
                failures.append("%s has %d Via4 cuts on %s, not 46 or more" % (macro["name"], cuts, rail))
    for rail in ("VDD", "VSS"):
        for shape in pins.get(rail, []):
            key = "%s %.1f" % (rail, (shape["box"][0] + shape["box"][2]) / 2)
            cuts = facts["tap_cuts"].get(key, 0)
            if cuts < 30:
                failures.append("%s tap at %s has %d TopVia1 cuts, not 30 or more" % (rail, key.split()[1], cuts))
    if "TopMetal2" in facts["supply_layers"]:
        failures.append("the grid uses TopMetal2, which belongs to the chip")

    # Routing layers
    if settings.get("MIN_ROUTING_LAYER") != "Metal2" or settings.get("MAX_ROUTING_LAYER") != "Metal5":
        failures.append("signal routing is set to %s to %s, not Metal2 to Metal5"
                        % (settings.get("MIN_ROUTING_LAYER"), settings.get("MAX_ROUTING_LAYER")))
    for layer in facts["signal_layers"]:
        if layer not in ROUTING:
            failures.append("signal wires on %s" % layer)

    # Scan chains
    chains = facts["chains"]
    wanted_chains = int(settings.get("ISLAY_SCAN_CHAINS", "0"))
    stitched = sum(len(c["cells"]) for c in chains)
    if stitched == 0:
        print("note: scan chains are not stitched")
    else:
        if len(chains) != wanted_chains:
            failures.append("%d scan chains, not %d" % (len(chains), wanted_chains))
        lengths, total = [], 0
        for chain in chains:
            flops = [c for c in chain["cells"] if c["master"].startswith("sg13g2_sdf")]
            lengths.append(len(flops))
            total += len(flops)
            expected_out = chain["scan_in"].replace("scan_in", "scan_out")
            if expected_out not in chain["ends"]:
                failures.append("%s does not reach %s, only %s" % (chain["scan_in"], expected_out, chain["ends"]))
            domain = None
            for position, cell in enumerate(chain["cells"]):
                if cell["master"] == "sg13g2_dllrq_1":
                    following = chain["cells"][position + 1] if position + 1 < len(chain["cells"]) else None
                    if domain != "clk" or following is None or following.get("clock") != "pclk":
                        failures.append("lockup latch %s does not sit between clk and pclk flops" % cell["name"])
                    continue
                clock = cell.get("clock")
                if clock not in ("clk", "pclk"):
                    failures.append("scan cell %s is clocked from '%s'" % (cell["name"], clock))
                if domain and clock != domain:
                    before = chain["cells"][position - 1]["master"]
                    if domain == "pclk" or before != "sg13g2_dllrq_1":
                        failures.append("%s passes from %s to %s without a lockup latch at %s"
                                        % (chain["scan_in"], domain, clock, cell["name"]))
                domain = clock
            if flops and re.search(r"\.meta_q[^.]*$", flops[-1]["name"]):
                failures.append("%s ends on the synchronizer first stage %s" % (chain["scan_in"], flops[-1]["name"]))
        if lengths and max(lengths) - min(lengths) > 1:
            failures.append("chain lengths %s differ by more than one flop" % lengths)
        if total != facts["scan_flops"]:
            failures.append("%d of %d scan flops are in chains" % (total, facts["scan_flops"]))
        print("scan chains: %s flops, %d lockup latches" % (lengths, sum(
            1 for c in chains for cell in c["cells"] if cell["master"] == "sg13g2_dllrq_1")))
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("facts", help="JSON written by export_placed.py")
    parser.add_argument("--config", default="flow/config.mk")
    parser.add_argument("--pin-order", default="doc/pin_order.rst")
    parser.add_argument("--global", dest="legal", action="store_false",
                        help="the database is globally placed, and its cells are not legal yet")
    args = parser.parse_args()
    with open(args.facts) as handle:
        facts = json.load(handle)
    failures = check(facts, read_settings(args.config), read_pin_order(args.pin_order), args.legal)
    for failure in failures:
        print("FAIL " + failure)
    print("FLOORPLAN CHECK %s (%d faults)" % ("FAIL" if failures else "PASS", len(failures)))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
