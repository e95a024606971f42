#!/usr/bin/env python3
"""Copy the kit's memory model with one read data bit stuck at 0 in its
functional view, for every instance of that memory."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--model", required=True)
    parser.add_argument("--bit", type=int, default=5)
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    with open(arguments.model) as model:
        text = model.read()

    functional = text.find("`ifdef FUNCTIONAL")
    other = text.find("`else", functional)
    port = re.compile(r"\.A_DOUT\(A_DOUT\)")
    found = port.search(text, functional, other) if functional >= 0 and other > functional else None
    if not found:
        sys.exit(f"{arguments.model}: no A_DOUT connection in the functional view")
    width = re.search(r"output \[(\d+):0\] A_DOUT;", text)
    if not width or arguments.bit > int(width.group(1)):
        sys.exit(f"{arguments.model}: no A_DOUT bit {arguments.bit}")

    msb = int(width.group(1))
    body = text.index("\n", functional) + 1
    text = (text[:body]
            + f"    wire [{msb}:0] fault_dout;\n"
            + f"    assign A_DOUT = fault_dout & ~({msb + 1}'d1 << {arguments.bit});\n"
            + text[body:found.start()] + ".A_DOUT(fault_dout)" + text[found.end():])

    with open(arguments.output, "w") as output:
        output.write(f"// written by tests/cases/tap_doc_stuck_bit/make_case.py from {arguments.model}\n")
        output.write(text)
    module = re.search(r"module (\w+)", text).group(1)
    print(f"stuck: A_DOUT[{arguments.bit}] of every {module} held at 0")


if __name__ == "__main__":
    main()
