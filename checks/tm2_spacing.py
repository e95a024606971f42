import json
import os
import sys

import pya

# TM2.bR of the kit's rules asks TopMetal2 lines to keep a space where at least
# one of them is wider than the width limit and they run side by side for
# longer than the run limit. Inductor areas are left out. The plan asks the
# same of the partitions' TopMetal1 straps.
LAYERS = {"TopMetal2": (134, 0), "TopMetal1": (126, 0)}
INDUCTOR = (27, 0)
RULE_FILE = os.path.join(os.environ.get("PDK_ROOT", ""),
                         "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/sg13g2_tech_default.json")

failed = False


def result(rule, ok, detail):
    global failed
    print(f"{'PASS' if ok else 'FAIL'} {rule}: {detail}")
    if not ok:
        failed = True


def stop():
    print("tm2 check failed")
    sys.exit(1)


gds_file = globals().get("gds", "")
report_file = globals().get("report", "")
layers_wanted = globals().get("layers", "TopMetal2").split()
if not gds_file or not os.path.isfile(gds_file):
    result("input", False, f"no GDS at '{gds_file}'")
    stop()

# the rule's values from the kit
try:
    rules = json.load(open(RULE_FILE))["drc_rules"]
    space, width, run = float(rules["TM2_bR"]), float(rules["TM2_bR_w"]), float(rules["TM2_bR_cr"])
except (OSError, KeyError, ValueError) as error:
    result("rule", False, f"no TM2_bR values in {RULE_FILE}: {error}")
    stop()

layout = pya.Layout()
layout.read(gds_file)
tops = layout.top_cells()
if len(tops) != 1:
    result("input", False, f"{gds_file} has {len(tops)} top cells")
    stop()
top = tops[0]
dbu = layout.dbu


def region(number):
    index = layout.find_layer(*number)
    if index is None:
        return pya.Region()
    found = pya.Region(top.begin_shapes_rec(index))
    found.merge()
    return found


inductors = region(INDUCTOR)
lines = []
for name in layers_wanted:
    if name not in LAYERS:
        result("input", False, f"no layer {name} in the check")
        stop()
    shapes = region(LAYERS[name])
    if name == "TopMetal1" and shapes.is_empty():
        result("input", False, f"{gds_file} holds no TopMetal1, so it is no layout of this design")
        stop()

    # parts wider than the limit survive an opening by half the limit, and a
    # pair of edges too close over a long run counts when either edge bounds one
    checked = shapes - inductors
    half = int(round(width / 2 / dbu))
    wide = checked.sized(-half).sized(half)
    near_wide = wide.sized(1)
    close = checked.space_check(int(round(space / dbu)), whole_edges=False, metrics=pya.Metrics.Euclidian,
                                min_projection=int(round(run / dbu)) + 1)
    pairs = pya.EdgePairs()
    for pair in close.each():
        for edge in (pair.first, pair.second):
            centre = edge.bbox().center()
            if not near_wide.interacting(pya.Region(pya.Box(centre.x, centre.y, centre.x + 1, centre.y + 1))).is_empty():
                pairs.insert(pair)
                break
    worst = min((pair.distance() * dbu for pair in pairs.each()), default=None)
    places = [f"({pair.bbox().center().x * dbu:.2f}, {pair.bbox().center().y * dbu:.2f})" for pair in pairs.each()]
    lines.extend(f"{name} {distance}" for distance in places)
    detail = (f"{pairs.count()} pairs closer than {space} um where one line is wider than {width} um "
              f"over a run of more than {run} um, among {checked.count()} {name} shapes ({wide.count()} wide)")
    if pairs.count():
        detail += f", closest {worst:.3f} um at {', '.join(places[:3])}"
    rule = "TM2.bR" if name == "TopMetal2" else "TM2.bR on TopMetal1"
    result(rule, pairs.count() == 0, f"{detail}; read {gds_file} ({top.name})")

if report_file:
    with open(report_file, "w") as handle:
        handle.write("\n".join(lines) + ("\n" if lines else ""))

if failed:
    stop()
print("tm2 check passed")
