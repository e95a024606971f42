#!/usr/bin/env python3
"""Copy an SDF with the wire delay to one of the design's output pins made
longer, so that the port changes late."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "flow"))
from sdf_reader import lines  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--port", required=True)
    parser.add_argument("--add", type=float, required=True, help="ns added to every value")
    parser.add_argument("sdf")
    parser.add_argument("output")
    arguments = parser.parse_args()

    changed = 0
    with open(arguments.output, "w") as target:
        for line in lines(arguments.sdf):
            text = line.text
            if line.kind == "INTERCONNECT" and line.target == arguments.port:
                text = line.replace_values(lambda index, value: re.sub(
                    r"-?\d+\.\d+", lambda figure: f"{float(figure.group(0)) + arguments.add:.4f}", value))
                changed += 1
                print(f"delayed {text.strip()}")
            target.write(text)
    if changed != 1:
        sys.exit(f"{changed} wire delays to {arguments.port} in {arguments.sdf}, expected one")


if __name__ == "__main__":
    main()
