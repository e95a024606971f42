#!/usr/bin/env python3
"""Copy a netlist with one pin of one memory macro moved from its own net to
another net of the same module, such as the top's test_mode port."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--instance", required=True)
    parser.add_argument("--pin", default="A_MEN")
    parser.add_argument("--net", default="test_mode")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    with open(arguments.netlist) as netlist:
        text = netlist.read()

    start = text.find("\\" + arguments.instance + " ")
    if start < 0:
        sys.exit(f"no instance {arguments.instance} in {arguments.netlist}")
    module = max(text.rfind("\nmodule ", 0, start), 0)
    if not re.search(r"\binput\s+" + re.escape(arguments.net) + r"\s*;", text[module:start]):
        sys.exit(f"the module of {arguments.instance} has no input {arguments.net}")
    end = text.index(";", start)
    pin = re.compile(r"\." + re.escape(arguments.pin) + r"\(([^()]*)\)").search(text, start, end)
    if not pin:
        sys.exit(f"{arguments.instance} has no pin {arguments.pin}")
    old = pin.group(1).strip()
    text = text[:pin.start(1)] + arguments.net + text[pin.end(1):]

    with open(arguments.output, "w") as output:
        output.write(f"// written by tests/cases/macro_monitor_enable/make_case.py from {arguments.netlist}\n")
        output.write(text)
    print(f"moved: {arguments.pin} of {arguments.instance} from net {old} to {arguments.net}")


if __name__ == "__main__":
    main()
