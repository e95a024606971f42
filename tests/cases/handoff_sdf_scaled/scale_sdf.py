#!/usr/bin/env python3
import re
import sys

USAGE = "usage: scale_sdf.py SDF PORT FACTOR OUTPUT"

INSTANCE = re.compile(r"^\s*\(INSTANCE\s*(.*?)\)\s*$")
VALUE = re.compile(r"\((-?[0-9.]+)::(-?[0-9.]+)\)")


def main():
    if len(sys.argv) != 5:
        sys.exit(USAGE)
    source, port, factor, output = sys.argv[1], sys.argv[2], float(sys.argv[3]), sys.argv[4]
    lines = open(source).read().splitlines(keepends=True)

    # the cell that drives the output port
    wire = re.compile(r"^\s*\(INTERCONNECT (\S+)/\w+ %s " % re.escape(port))
    drivers = [match.group(1) for match in map(wire.match, lines) if match]
    if len(drivers) != 1:
        sys.exit("scale_sdf: %d drivers of %s in %s" % (len(drivers), port, source))
    driver = drivers[0]

    scaled = 0
    inside = False
    for index, line in enumerate(lines):
        match = INSTANCE.match(line)
        if match:
            inside = match.group(1) == driver
        elif inside and "(IOPATH" in line:
            lines[index] = VALUE.sub(lambda value: "(%.4f::%.4f)" % (float(value.group(1)) * factor,
                                                                       float(value.group(2)) * factor), line)
            scaled += 1
    if not scaled:
        sys.exit("scale_sdf: no IOPATH row of %s in %s" % (driver, source))
    open(output, "w").writelines(lines)
    print("scale_sdf: %d IOPATH rows of %s, the driver of %s, scaled by %.3f in %s" % (scaled, driver, port, factor, output))


if __name__ == "__main__":
    main()
