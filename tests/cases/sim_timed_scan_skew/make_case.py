#!/usr/bin/env python3
"""Copy an SDF with one interconnect delay made longer: the wire into one pin
of one register, in both directions and at every corner of the triple."""

import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "flow"))
from sdf_reader import escaped, lines  # noqa: E402


def sdf_name(scope, instance):
    return f"{scope}/{escaped(instance)}" if scope else escaped(instance)


def later(value, delay):
    return ":".join(f"{float(figure) + delay:.4f}" if figure else figure for figure in value.split(":"))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--sdf", required=True)
    parser.add_argument("--scope", default="", help="hierarchical instance that holds the register, such as u_part1")
    parser.add_argument("--instance", required=True, help="the register's name as the netlist writes it")
    parser.add_argument("--pin", required=True)
    parser.add_argument("--delay", type=float, required=True, help="ns added to the wire")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    target = sdf_name(arguments.scope, arguments.instance) + "/" + arguments.pin
    changed = []
    with open(arguments.output, "w") as output:
        for line in lines(arguments.sdf):
            text = line.text
            if line.kind == "INTERCONNECT" and line.target == target:
                text = line.replace_values(lambda index, value: later(value, arguments.delay))
                changed.append(text.strip())
            output.write(text)
    if len(changed) != 1:
        sys.exit(f"{arguments.sdf}: {len(changed)} interconnects end at {target}, expected one")
    print(f"late: {arguments.delay:g} ns more on the wire into {target}: {changed[0]}")


if __name__ == "__main__":
    main()
