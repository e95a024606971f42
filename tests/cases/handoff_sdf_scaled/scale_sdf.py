#!/usr/bin/env python3
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "flow"))
from sdf_reader import lines  # noqa: E402

USAGE = "usage: scale_sdf.py SDF PORT FACTOR OUTPUT"

VALUE = re.compile(r"^(-?[0-9.]+)::(-?[0-9.]+)$")


def main():
    if len(sys.argv) != 5:
        sys.exit(USAGE)
    source, port, factor, output = sys.argv[1], sys.argv[2], float(sys.argv[3]), sys.argv[4]
    read = list(lines(source))

    # the cell that drives the output port
    wire = re.compile(r"^(\S+)/\w+$")
    drivers = [wire.match(line.pin).group(1) for line in read
               if line.kind == "INTERCONNECT" and line.target == port and wire.match(line.pin)]
    if len(drivers) != 1:
        sys.exit("scale_sdf: %d drivers of %s in %s" % (len(drivers), port, source))
    driver = drivers[0]

    def scale(index, value):
        match = VALUE.match(value)
        if not match:
            return value
        return "%.4f::%.4f" % (float(match.group(1)) * factor, float(match.group(2)) * factor)

    written = []
    scaled = 0
    inside = False
    for line in read:
        if line.kind == "INSTANCE":
            inside = line.instance == driver
        elif inside and line.kind == "IOPATH":
            written.append(line.replace_values(scale))
            scaled += 1
            continue
        written.append(line.text)
    if not scaled:
        sys.exit("scale_sdf: no IOPATH row of %s in %s" % (driver, source))
    open(output, "w").writelines(written)
    print("scale_sdf: %d IOPATH rows of %s, the driver of %s, scaled by %.3f in %s" % (scaled, driver, port, factor, output))


if __name__ == "__main__":
    main()
