#!/usr/bin/env python3
"""Copy a netlist with the reset pin of the register behind one output tied
inactive, so that the register keeps its unknown power-up state."""

import argparse
import re
import sys


def statement_with(text, pattern):
    match = re.compile(pattern).search(text)
    if not match:
        return None
    start = text.rfind(";", 0, match.start()) + 1
    end = text.index(";", match.end())
    return start, end


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--port", default="bist_pass[0]")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    with open(arguments.netlist) as netlist:
        text = netlist.read()

    # back from the port through buffers to the register
    net = re.escape(arguments.port)
    for depth in range(8):
        found = statement_with(text, r"\.(X|Q)\(" + net + r"\)")
        if not found:
            sys.exit(f"no driver of {net} in {arguments.netlist}")
        start, end = found
        statement = text[start:end]
        reset = re.search(r"\.RESET_B\(([^()]*)\)", statement)
        if reset:
            break
        source = re.search(r"\s(sg13g2_buf_\d+|sg13g2_dlygate\w+)\s.*\.A\(([^()]*)\)", statement, re.S)
        if not source:
            sys.exit(f"{statement.split()[1]} drives {arguments.port} and is neither a buffer nor a register")
        net = re.escape(source.group(2).strip()) + r"\s*"
    else:
        sys.exit(f"no register within 8 buffers of {arguments.port}")

    register = statement.split()[1]
    text = text[:start + reset.start(1)] + "1'b1" + text[start + reset.end(1):]
    with open(arguments.output, "w") as output:
        output.write(f"// written by tests/cases/sim_reset_cut/make_case.py from {arguments.netlist}\n")
        output.write(text)
    print(f"cut: RESET_B of {register}, which drives {arguments.port}, tied to 1 in place of {reset.group(1).strip()}")


if __name__ == "__main__":
    main()
