#!/usr/bin/env python3
"""Copy an SDF with the wire delay to one of the design's output pins made
longer, so that the port changes late."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--port", required=True)
    parser.add_argument("--add", type=float, required=True, help="ns added to every value")
    parser.add_argument("sdf")
    parser.add_argument("output")
    arguments = parser.parse_args()

    row = re.compile(r"^(\s*\(INTERCONNECT\s+\S+\s+)" + re.escape(arguments.port) + r"(\s+.*)$")
    changed = 0
    with open(arguments.sdf) as source, open(arguments.output, "w") as target:
        for line in source:
            match = row.match(line)
            if match:
                values = re.sub(r"-?\d+\.\d+", lambda value: f"{float(value.group(0)) + arguments.add:.4f}", match.group(2))
                line = f"{match.group(1)}{arguments.port}{values}\n"
                changed += 1
                print(f"delayed {line.strip()}")
            target.write(line)
    if changed != 1:
        sys.exit(f"{changed} wire delays to {arguments.port} in {arguments.sdf}, expected one")


if __name__ == "__main__":
    main()
