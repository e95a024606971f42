#!/usr/bin/env python3
"""Copy an SDF with one interconnect delay made longer: the wire into one pin
of one register, in both directions and at every corner of the triple."""

import argparse
import re
import sys

TRIPLE = re.compile(r"\(([-0-9.]*):([-0-9.]*):([-0-9.]*)\)")


def sdf_name(scope, instance):
    escaped = re.sub(r"([/\[\]$])", r"\\\1", instance)
    return f"{scope}/{escaped}" if scope else escaped


def later(triple, delay):
    values = [f"{float(value) + delay:.4f}" if value else value for value in triple.groups()]
    return "(" + ":".join(values) + ")"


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
    with open(arguments.sdf) as sdf, open(arguments.output, "w") as output:
        for line in sdf:
            fields = line.split()
            if len(fields) >= 3 and fields[0] == "(INTERCONNECT" and fields[2] == target:
                line = TRIPLE.sub(lambda triple: later(triple, arguments.delay), line)
                changed.append(line.strip())
            output.write(line)
    if len(changed) != 1:
        sys.exit(f"{arguments.sdf}: {len(changed)} interconnects end at {target}, expected one")
    print(f"late: {arguments.delay:g} ns more on the wire into {target}: {changed[0]}")


if __name__ == "__main__":
    main()
