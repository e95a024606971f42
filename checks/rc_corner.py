#!/usr/bin/env python3
import re
import sys

USAGE = "usage: rc_corner.py RULES CAPACITANCE_FACTOR RESISTANCE_FACTOR OUTPUT"
NUMBER = re.compile(r"^-?[0-9.]+(e[-+]?[0-9]+)?$", re.IGNORECASE)


def main():
    if len(sys.argv) != 5:
        sys.exit(USAGE)
    rules, cap_factor, res_factor, output = sys.argv[1], float(sys.argv[2]), float(sys.argv[3]), sys.argv[4]
    lines = open(rules).read().splitlines()
    if not lines or not lines[0].startswith("Extraction Rules"):
        sys.exit(f"FAIL rc_corner: {rules} is no extraction rules file")

    # rows of a table are distance, coupling, fringe and resistance, except
    # under RESOVER, where the first two are distances
    table = None
    scaled_rows = 0
    out = []
    for line in lines:
        fields = line.split()
        if fields[:1] == ["Metal"] and len(fields) >= 3:
            table = fields[2]
        if len(fields) == 4 and all(NUMBER.match(field) for field in fields) and table is not None:
            values = [float(field) for field in fields]
            if table != "RESOVER":
                values[1] *= cap_factor
                values[2] *= cap_factor
            values[3] *= res_factor
            line = " ".join(fields[:1] + [f"{value:.6g}" for value in values[1:]]) if table != "RESOVER" \
                else " ".join(fields[:3] + [f"{values[3]:.6g}"])
            scaled_rows += 1
        elif len(fields) == 4 and all(NUMBER.match(field) for field in fields):
            sys.exit(f"FAIL rc_corner: a table row outside any table in {rules}: {line}")
        out.append(line)
    if scaled_rows == 0:
        sys.exit(f"FAIL rc_corner: no table rows in {rules}")
    with open(output, "w") as handle:
        handle.write("\n".join(out) + "\n")
    print(f"rc_corner: {scaled_rows} rows of {rules} scaled by {cap_factor} in capacitance and {res_factor} in resistance")


if __name__ == "__main__":
    main()
