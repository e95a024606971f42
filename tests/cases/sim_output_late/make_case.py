#!/usr/bin/env python3
"""Copy an SDF with the output buffers of some ports slowed down, so that
those ports change inside the window in which they must hold."""

import argparse
import re
import sys

IOPATH = re.compile(r"^(\s*\(IOPATH A X )\(([-0-9.]+)::([-0-9.]+)\) \(([-0-9.]+)::([-0-9.]+)\)\)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--sdf", required=True)
    parser.add_argument("--late", action="append", required=True, help="PORT:NS, the port and the delay added")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    with open(arguments.netlist) as netlist:
        text = netlist.read()
    added = {}
    for entry in arguments.late:
        port, delay = entry.rsplit(":", 1)
        driver = re.compile(r"\.X\(" + re.escape(port) + r"\)").search(text)
        if not driver:
            sys.exit(f"no buffer drives {port} in {arguments.netlist}")
        start = text.rfind(";", 0, driver.start()) + 1
        statement = text[start:driver.start()]
        match = re.match(r"\s*(sg13g2_buf_\d+)\s+(\S+)", statement)
        if not match:
            sys.exit(f"{port} is not driven by a buffer")
        added[match.group(2)] = (port, float(delay))

    edited = set()
    instance = None
    with open(arguments.sdf) as source, open(arguments.output, "w") as output:
        for line in source:
            found = re.match(r"\s*\(INSTANCE\s*(.*?)\)\s*$", line)
            if found:
                instance = found.group(1).replace("\\", "")
            path = IOPATH.match(line)
            if path and instance in added:
                port, delay = added[instance]
                values = [float(value) + delay for value in path.group(2, 3, 4, 5)]
                line = (f"{path.group(1)}({values[0]:.4f}::{values[1]:.4f}) ({values[2]:.4f}::{values[3]:.4f}))\n")
                edited.add(instance)
                print(f"planted: {instance}, which drives {port}, {delay} ns slower")
            output.write(line)
    missing = set(added) - edited
    if missing:
        sys.exit(f"no IOPATH of {', '.join(sorted(missing))} in {arguments.sdf}")


if __name__ == "__main__":
    main()
