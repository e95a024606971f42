#!/usr/bin/env python3
"""Copy a netlist with the scan inputs of two registers exchanged, one in each
of two chains at the same position, so both chains keep their length."""

import argparse
import re
import sys


def chain_register(report, port, position):
    current = None
    with open(report) as lines:
        for line in lines:
            fields = line.split()
            if fields[:1] == ["chain"]:
                current = int(fields[1])
            elif current == port and len(fields) == 4 and fields[0] == str(position):
                if fields[1] != "flop":
                    sys.exit(f"{report}: position {position} of chain {port} is a {fields[1]}, not a flop")
                return fields[2]
    sys.exit(f"{report}: no position {position} in chain {port}")


def scan_input(text, register):
    start = text.find("\\" + register + " ")
    if start < 0:
        sys.exit(f"register {register} not found in the netlist")
    end = text.index(";", start)
    match = re.compile(r"\.SCD\(([^()]*)\)").search(text, start, end)
    if not match:
        sys.exit(f"register {register} has no SCD connection")
    return match


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--ports", type=int, nargs=2, default=[1, 3])
    parser.add_argument("--position", type=int, default=600)
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    with open(arguments.netlist) as netlist:
        text = netlist.read()
    first, second = (chain_register(arguments.chains, port, arguments.position) for port in arguments.ports)
    first_match = scan_input(text, first)
    second_match = scan_input(text, second)
    edits = sorted([(first_match, second_match.group(1)), (second_match, first_match.group(1))],
                   key=lambda edit: edit[0].start(1), reverse=True)
    for match, net in edits:
        text = text[:match.start(1)] + net + text[match.end(1):]

    with open(arguments.output, "w") as output:
        output.write(f"// written by tests/cases/sim_scan_crossed/make_case.py from {arguments.netlist}\n")
        output.write(text)
    print(f"crossed: {first} (chain {arguments.ports[0]}) now shifts from {second_match.group(1).strip()}, "
          f"{second} (chain {arguments.ports[1]}) from {first_match.group(1).strip()}, position {arguments.position}")


if __name__ == "__main__":
    main()
