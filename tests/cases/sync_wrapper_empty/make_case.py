#!/usr/bin/env python3
"""Copy the synchronizer wrapper with its two stages taken out, so that its
output follows its input through a wire."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("wrapper")
    parser.add_argument("output")
    arguments = parser.parse_args()

    text = open(arguments.wrapper).read()
    header = re.match(r"(.*?\bmodule\s+\w+.*?\);)", text, re.S)
    if not header or "input  logic d" not in header.group(1) or "output logic q" not in header.group(1):
        sys.exit(f"no module with ports d and q in {arguments.wrapper}")
    open(arguments.output, "w").write(header.group(1) + "\n\n  assign q = d;\n\nendmodule\n")
    print(f"case: {arguments.wrapper} without its registers, q driven by d, written to {arguments.output}")


if __name__ == "__main__":
    main()
