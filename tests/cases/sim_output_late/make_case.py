#!/usr/bin/env python3
"""Copy an SDF with the output buffers of some ports slowed down, so that
those ports change inside the window in which they must hold."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "flow"))
from sdf_reader import lines, plain  # noqa: E402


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
    with open(arguments.output, "w") as output:
        for line in lines(arguments.sdf):
            text = line.text
            if line.kind == "INSTANCE":
                instance = plain(line.instance)
            elif line.kind == "IOPATH" and line.pin == "A" and line.target == "X" and instance in added:
                port, delay = added[instance]
                text = line.replace_values(lambda index, value: ":".join(
                    f"{float(figure) + delay:.4f}" if figure else figure for figure in value.split(":")))
                edited.add(instance)
                print(f"planted: {instance}, which drives {port}, {delay} ns slower")
            output.write(text)
    missing = set(added) - edited
    if missing:
        sys.exit(f"no IOPATH of {', '.join(sorted(missing))} in {arguments.sdf}")


if __name__ == "__main__":
    main()
