#!/usr/bin/env python3
"""Copy a netlist with the input of the buffer that drives one output port
left open, or tied to 0 or 1."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--port", required=True)
    parser.add_argument("--tie", choices=("open", "0", "1"), required=True)
    parser.add_argument("netlist")
    parser.add_argument("output")
    arguments = parser.parse_args()

    text = open(arguments.netlist).read()
    driver = re.compile(r"(\.A\()([^()]*)(\)\s*,\s*\.X\(" + re.escape(arguments.port) + r"\)\))")
    found = driver.findall(text)
    if len(found) != 1:
        sys.exit(f"{len(found)} buffers drive {arguments.port} in {arguments.netlist}, expected one")
    # an undeclared name in a port connection is a wire that nothing drives
    tie = {"open": "timed_case_open", "0": "1'b0", "1": "1'b1"}[arguments.tie]
    text = driver.sub(lambda match: match.group(1) + tie + match.group(3), text)
    open(arguments.output, "w").write(text)
    print(f"cut {arguments.port}: the input of its buffer, {found[0][1].strip()}, is now {tie}")


if __name__ == "__main__":
    main()
