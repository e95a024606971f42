#!/usr/bin/env python3
"""Copy a netlist with one read data bit of one memory stuck at 0: the net
that the macro's output pin drove is tied low, and the pin is left open."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--instance", default="u_model_lookup/u_model1/u_macro")
    parser.add_argument("--bit", type=int, default=5)
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    with open(arguments.netlist) as netlist:
        text = netlist.read()

    start = text.find("\\" + arguments.instance + " ")
    if start < 0:
        sys.exit(f"no instance {arguments.instance} in {arguments.netlist}")
    start = text.rfind(";", 0, start) + 1
    end = text.index(";", start)
    pins = re.compile(r"\.A_DOUT\(\{([^{}]*)\}\)").search(text, start, end)
    if not pins:
        sys.exit(f"{arguments.instance} has no A_DOUT bus")

    # the bus is listed from its top bit down
    nets = [net.strip() for net in pins.group(1).split(",")]
    index = len(nets) - 1 - arguments.bit
    if not re.fullmatch(r"\\\S+|[A-Za-z_]\w*", nets[index]):
        sys.exit(f"A_DOUT[{arguments.bit}] of {arguments.instance} is {nets[index]}, not a net")
    stuck = nets[index]
    nets[index] = "sim_fault_open"
    text = (text[:pins.start(1)] + ",\n    ".join(nets) + text[pins.end(1):end + 1]
            + "\n wire sim_fault_open;\n sg13g2_tielo sim_fault_tie (.L_LO(" + stuck + " ));"
            + text[end + 1:])

    with open(arguments.output, "w") as output:
        output.write(f"// written by tests/cases/sim_bist_stuck_bit/make_case.py from {arguments.netlist}\n")
        output.write(text)
    print(f"stuck: A_DOUT[{arguments.bit}] of {arguments.instance} (net {stuck}) held at 0")


if __name__ == "__main__":
    main()
