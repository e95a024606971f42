"""Write the pin and supply tap tables for chip integration from the top's routed DEF.

usage: pin_doc.py DEF RUN OUTPUT_DIR

OUTPUT_DIR receives edges.rst and taps.rst, which doc/integration.rst
includes, and muang_mpc_pins.txt with every pin in order along its edge.
"""

import os
import re
import sys
from collections import defaultdict

from rst_table import table

EDGES = ["west", "north", "east", "south"]
CLOCK_PINS = ["clk_core", "clk_ring", "tck"]
SUPPLY_LAYER = "TopMetal2"
BAR_LAYER = "TopMetal1"


def fail(message):
    sys.exit(f"pin_doc.py: {message}")


def section(text, name):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}\s*$", text, re.S | re.M)
    if not match:
        fail(f"no {name} section")
    return match.group(1)


def point(tokens, index):
    if tokens[index] != "(" or tokens[index + 3] != ")":
        raise ValueError(f"point expected at {' '.join(tokens[index:index + 4])}")
    return int(tokens[index + 1]), int(tokens[index + 2]), index + 4


def read_pins(text):
    pins = []
    for statement in section(text, "PINS").split(";"):
        tokens = statement.split()
        if not tokens:
            continue
        if tokens[0] != "-":
            fail(f"pin statement not understood: {' '.join(tokens[:8])}")
        pin = {"name": tokens[1], "direction": "", "use": "", "ports": []}
        shape = None
        index = 2
        try:
            while index < len(tokens):
                if tokens[index] != "+":
                    raise ValueError(f"'+' expected before {tokens[index]}")
                keyword = tokens[index + 1]
                index += 2
                if keyword == "NET":
                    index += 1
                elif keyword == "SPECIAL":
                    pass
                elif keyword == "DIRECTION":
                    pin["direction"] = tokens[index]
                    index += 1
                elif keyword == "USE":
                    pin["use"] = tokens[index]
                    index += 1
                elif keyword == "PORT":
                    shape = None
                elif keyword == "LAYER":
                    layer = tokens[index]
                    x0, y0, index = point(tokens, index + 1)
                    x1, y1, index = point(tokens, index)
                    shape = {"layer": layer, "box": (x0, y0, x1, y1)}
                elif keyword in ("PLACED", "FIXED"):
                    x, y, index = point(tokens, index)
                    orientation = tokens[index]
                    index += 1
                    if shape is None or orientation != "N":
                        raise ValueError(f"placement without a shape, or orientation {orientation}")
                    x0, y0, x1, y1 = shape["box"]
                    pin["ports"].append({"layer": shape["layer"], "box": (x + x0, y + y0, x + x1, y + y1)})
                    shape = None
                else:
                    raise ValueError(f"keyword {keyword}")
        except (ValueError, IndexError) as error:
            fail(f"pin {pin['name']} not understood: {error}")
        if not pin["ports"]:
            fail(f"pin {pin['name']} has no placed shape")
        pins.append(pin)
    return pins


def read_stripes(text):
    stripes = []
    net = None
    for line in section(text, "SPECIALNETS").splitlines():
        match = re.match(r"\s*- (\S+)", line)
        if match:
            net = match.group(1)
        match = re.search(r"(?:ROUTED|NEW) (\S+) (\d+) \+ SHAPE STRIPE \( (\S+) (\S+) \) \( (\S+) (\S+) \)", line)
        if match and match.group(1) in (SUPPLY_LAYER, BAR_LAYER):
            x0, y0, x1, y1 = (int(value) for value in match.group(3, 4, 5, 6))
            stripes.append({"net": net, "layer": match.group(1), "width": int(match.group(2)),
                            "from": (x0, y0), "to": (x1, y1)})
    return stripes


def edge_of(box, die):
    x0, y0, x1, y1 = box
    if x0 <= 0:
        return "west"
    if x1 >= die[0]:
        return "east"
    if y0 <= 0:
        return "south"
    if y1 >= die[1]:
        return "north"
    return None


def along(box, edge):
    x0, y0, x1, y1 = box
    return (y0 + y1) / 2 if edge in ("west", "east") else (x0 + x1) / 2


def bus_of(name):
    match = re.match(r"(.*)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def um(value, units):
    return f"{value / units:,.2f}"


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    def_path, run, output_dir = sys.argv[1:]
    with open(def_path) as source:
        text = source.read()

    match = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not match:
        fail("no UNITS DISTANCE MICRONS")
    units = int(match.group(1))
    match = re.search(r"^DIEAREA \( 0 0 \) \( (\d+) (\d+) \) ;", text, re.M)
    if not match:
        fail("DIEAREA is not a rectangle from the origin")
    die = (int(match.group(1)), int(match.group(2)))
    pins = read_pins(text)
    stripes = read_stripes(text)

    # every shape of a pin on an edge
    placed = []
    for pin in pins:
        for port in pin["ports"]:
            edge = edge_of(port["box"], die)
            if edge is None:
                fail(f"pin {pin['name']} has a shape off the die edge")
            placed.append({**pin, **port, "edge": edge, "along": along(port["box"], edge)})
    signals = [item for item in placed if item["use"] not in ("POWER", "GROUND")]
    supplies = [item for item in placed if item["use"] in ("POWER", "GROUND")]
    if not supplies:
        fail("no supply pin")

    os.makedirs(output_dir, exist_ok=True)
    generated = f"generated by flow/pin_doc.py (make pin-doc) from the routed DEF of run {run}; do not edit"

    # full list
    with open(os.path.join(output_dir, "muang_mpc_pins.txt"), "w") as output:
        output.write("# pins of muang_mpc by edge, in order along it (west and east from south to north,\n")
        output.write(f"# north and south from west to east)\n# {generated}\n")
        output.write("# edge order pin direction layer x_um y_um width_um depth_um\n")
        for edge in EDGES:
            items = sorted((item for item in placed if item["edge"] == edge), key=lambda item: (item["along"], item["layer"]))
            for order, item in enumerate(items):
                x0, y0, x1, y1 = item["box"]
                width, depth = (y1 - y0, x1 - x0) if edge in ("west", "east") else (x1 - x0, y1 - y0)
                output.write(f"{edge} {order} {item['name']} {item['direction']} {item['layer']} "
                             f"{(x0 + x1) / 2 / units:.3f} {(y0 + y1) / 2 / units:.3f} {width / units:.2f} {depth / units:.2f}\n")

    # signal pins by edge, one row a bus
    lines = ["..", f"   {generated}", ""]
    lines.append(f".. |die_width| replace:: {um(die[0], units)} um")
    lines.append(f".. |die_height| replace:: {um(die[1], units)} um")
    lines.append(f".. |pin_count| replace:: {len(signals)}")
    lines.append(f".. |pin_run| replace:: {run}")
    for name in CLOCK_PINS:
        items = [item for item in signals if item["name"] == name]
        if len(items) != 1:
            fail(f"clock pin {name}: {len(items)} shapes")
        coordinate = "y" if items[0]["edge"] in ("west", "east") else "x"
        lines.append(f".. |pin_{name}| replace:: {items[0]['edge']} edge, {coordinate} = {um(items[0]['along'], units)} um, "
                     f"{items[0]['layer']} ({run})")
    lines.append("")
    for edge in EDGES:
        items = [item for item in signals if item["edge"] == edge]
        if not items:
            continue
        groups = defaultdict(list)
        for item in items:
            groups[bus_of(item["name"])[0]].append(item)
        rows = []
        for name, members in sorted(groups.items(), key=lambda entry: min(item["along"] for item in entry[1])):
            bits = [bus_of(item["name"])[1] for item in members]
            label = f"``{name}[{max(bits)}:{min(bits)}]``" if bits[0] is not None else f"``{name}``"
            layers = ", ".join(sorted({item["layer"] for item in members}))
            low = min(item["along"] for item in members)
            high = max(item["along"] for item in members)
            span = um(low, units) if low == high else f"{um(low, units)} to {um(high, units)}"
            rows.append([label, members[0]["direction"].lower(), str(len(members)), layers, span])
        spacing = []
        for layer in sorted({item["layer"] for item in items}):
            positions = sorted(item["along"] for item in items if item["layer"] == layer)
            if len(positions) > 1:
                spacing.append(f"{layer} {min(b - a for a, b in zip(positions, positions[1:])) / units:.2f} um")
        coordinate = "y" if edge in ("west", "east") else "x"
        title = f"{edge.capitalize()} edge"
        lines.append(title)
        lines.append("~" * len(title))
        lines.append("")
        lines.append(f"{len(items)} pins, spans in {coordinate} (um). Closest pins on one layer: {', '.join(spacing)}.")
        lines.append("")
        table(lines, ["pins", "direction", "count", "layers", f"span in {coordinate}"], rows)
    with open(os.path.join(output_dir, "edges.rst"), "w") as output:
        output.write("\n".join(lines))

    # supply taps, straps and bars
    lines = ["..", f"   {generated}", ""]
    rows = []
    for item in sorted(supplies, key=lambda item: (item["name"], item["edge"], item["along"])):
        x0, y0, x1, y1 = item["box"]
        if item["layer"] != SUPPLY_LAYER or item["edge"] not in ("north", "south"):
            fail(f"supply pin {item['name']} on {item['layer']} at the {item['edge']} edge")
        rows.append([f"``{item['name']}``", item["edge"], item["layer"], um((x0 + x1) / 2, units), um(x1 - x0, units),
                     f"{um(y0, units)} to {um(y1, units)}"])
    table(lines, ["rail", "edge", "layer", "centre x (um)", "width (um)", "y (um)"], rows)

    straps = [stripe for stripe in stripes if stripe["layer"] == SUPPLY_LAYER]
    bars = [stripe for stripe in stripes if stripe["layer"] == BAR_LAYER and stripe["from"][1] == stripe["to"][1]
            and abs(stripe["to"][0] - stripe["from"][0]) > die[0] / 2]
    if not straps or not bars:
        fail(f"no {SUPPLY_LAYER} straps or no {BAR_LAYER} bars in SPECIALNETS")
    rows = []
    for net in sorted({stripe["net"] for stripe in straps}):
        own = sorted(stripe["from"][0] for stripe in straps if stripe["net"] == net)
        widths = {stripe["width"] for stripe in straps if stripe["net"] == net}
        full = all(min(stripe["from"][1], stripe["to"][1]) <= 0 and max(stripe["from"][1], stripe["to"][1]) >= die[1]
                   for stripe in straps if stripe["net"] == net)
        pitches = {b - a for a, b in zip(own, own[1:])}
        rows.append([f"``{net}``", f"{SUPPLY_LAYER} straps", str(len(own)), "/".join(um(width, units) for width in sorted(widths)),
                     f"x {um(own[0], units)} to {um(own[-1], units)}, pitch "
                     + "/".join(um(pitch, units) for pitch in sorted(pitches)) + (", full height" if full else "")])
    for net in sorted({stripe["net"] for stripe in bars}):
        own = [stripe for stripe in bars if stripe["net"] == net]
        places = []
        for stripe in sorted(own, key=lambda stripe: stripe["from"][1]):
            half = stripe["width"] / 2
            places.append(f"y {um(stripe['from'][1] - half, units)} to {um(stripe['from'][1] + half, units)}")
        span = f"x {um(min(stripe['from'][0] for stripe in own), units)} to {um(max(stripe['to'][0] for stripe in own), units)}"
        rows.append([f"``{net}``", f"{BAR_LAYER} bars", str(len(own)),
                     "/".join(um(width, units) for width in sorted({stripe["width"] for stripe in own})),
                     f"{span}, {'; '.join(places)}"])
    table(lines, ["rail", "shapes", "count", "width (um)", "place"], rows)
    with open(os.path.join(output_dir, "taps.rst"), "w") as output:
        output.write("\n".join(lines))


main()
