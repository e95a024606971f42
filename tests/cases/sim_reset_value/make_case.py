#!/usr/bin/env python3
"""Copy a netlist with the output buffer of one port fed from a constant 1,
so that the port is known after reset but holds the wrong value."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--port", default="nco_valid")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    with open(arguments.netlist) as netlist:
        text = netlist.read()

    driver = re.compile(r"\.X\(" + re.escape(arguments.port) + r"\)").search(text)
    if not driver:
        sys.exit(f"no buffer drives {arguments.port} in {arguments.netlist}")
    start = text.rfind(";", 0, driver.start()) + 1
    end = text.index(";", driver.end())
    statement = text[start:end]
    source = re.search(r"\.A\(([^()]*)\)", statement)
    if not re.match(r"\s*sg13g2_buf_\d+\s", statement) or not source:
        sys.exit(f"{arguments.port} is not driven by a buffer: {statement.strip()}")

    buffer = statement.split()[1]
    text = text[:start + source.start(1)] + "1'b1" + text[start + source.end(1):]
    with open(arguments.output, "w") as output:
        output.write(f"// written by tests/cases/sim_reset_value/make_case.py from {arguments.netlist}\n")
        output.write(text)
    print(f"planted: input of {buffer}, which drives {arguments.port}, tied to 1 in place of {source.group(1).strip()}")


if __name__ == "__main__":
    main()
