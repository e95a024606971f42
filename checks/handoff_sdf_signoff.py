#!/usr/bin/env python3
import argparse
import csv
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
from sdf_reader import SdfError, read_sdf, sdf_plain  # noqa: E402

DESIGNS = ["mpc_part", "muang_mpc"]
CORNERS = ["slow", "typ", "fast"]


# the hand-off SDF against the timed simulations' SDF from sign-off's
# parasitics, on the arcs that the read-back compared with the timer: the
# delay of each named point's path, the mean of rise and fall of every arc
def main():
    parser = argparse.ArgumentParser(description="hand-off SDF against the SDF from sign-off's parasitics")
    parser.add_argument("--folder", required=True, help="the hand-off folder, read back")
    parser.add_argument("--signoff", required=True, help="folder of the SDF from sign-off's parasitics")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    rows = []
    for design in DESIGNS:
        for corner in CORNERS:
            table = os.path.join(args.folder, "work", "check", "sdf", "%s_%s_arcs.tsv" % (design, corner))
            files = [os.path.join(args.folder, design, "%s_%s.sdf" % (design, corner)),
                     os.path.join(args.signoff, "%s_%s.sdf" % (design, corner))]
            missing = [path for path in [table] + files if not os.path.exists(path)]
            if missing:
                sys.exit("FAIL handoff sdf signoff: missing %s" % " ".join(missing))
            arcs = list(csv.DictReader(open(table), delimiter="\t"))
            for row in arcs:
                for field in ("instance", "from", "to"):
                    row[field] = sdf_plain(row[field])
            cells = {(row["instance"], row["from"], row["to"]) for row in arcs if row["kind"] == "cell"}
            wires = {(row["from"], row["to"]) for row in arcs if row["kind"] == "wire"}
            try:
                handoff, signoff = (read_sdf(path, cells, wires) for path in files)
            except SdfError as error:
                sys.exit("FAIL handoff sdf signoff: %s" % error)
            paths = {}
            for row in arcs:
                if row["kind"] == "cell":
                    key, kind = (row["instance"], row["from"], row["to"]), "iopaths"
                else:
                    key, kind = (row["from"], row["to"]), "interconnects"
                sums = paths.setdefault(row["point"], [0.0, 0.0])
                for index, sdf in enumerate((handoff, signoff)):
                    values = [value for (edge, side), value in sdf[kind].get(key, {}).items() if side == "max"]
                    if not values:
                        sys.exit("FAIL handoff sdf signoff: no delay of %s in the %s SDF of %s %s"
                                 % (" ".join(key), ("hand-off", "sign-off")[index], design, corner))
                    sums[index] += sum(values) / len(values)
            for point, (ours, theirs) in paths.items():
                rows.append([design, corner, point, "%.4f" % ours, "%.4f" % theirs, "%+.4f" % (theirs - ours),
                             "%+.1f%%" % (100 * (theirs - ours) / ours)])

    header = ["design", "corner", "path of", "hand-off ns", "sign-off ns", "difference ns", "share"]
    with open(args.output, "w") as handle:
        handle.write("\t".join(header) + "\n")
        for row in rows:
            handle.write("\t".join(row) + "\n")
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    for row in [header] + rows:
        print("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())


if __name__ == "__main__":
    main()
