#!/usr/bin/env python3
"""List the registers whose asynchronous clear comes from the core reset.

Each register's RESET_B is traced back through buffers, inverters and delay
cells to the cell that drives the tree. At the top that is the reset mux in
front of the last stage of the core reset's retiming, at the partition the
last of its four retiming flops. The partition's registers are listed under
each instance of the partition."""
import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*(sg13g2_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)")
OUTPUTS = {"X", "Y", "Q"}
PASSING = re.compile(r"^sg13g2_(buf|inv|dlygate|dlymux)")


def plain(name):
    return name.strip().lstrip("\\")


def read(path):
    cells = {}
    drivers = {}
    text = open(path).read()
    for cell, name, body in INSTANCE.findall(text):
        pins = {pin: plain(net) for pin, net in PIN.findall(body)}
        cells[plain(name)] = (cell, pins)
        for pin, net in pins.items():
            if pin in OUTPUTS:
                drivers[net] = plain(name)
    return cells, drivers


def root(net, cells, drivers):
    seen = set()
    while net in drivers and net not in seen:
        seen.add(net)
        name = drivers[net]
        cell, pins = cells[name]
        if not PASSING.match(cell) or "A" not in pins:
            return name, cell, pins
        net = pins["A"]
    return None, None, {}


def cleared_by(netlist, source):
    cells, drivers = read(netlist)
    found = []
    for name, (cell, pins) in cells.items():
        if "RESET_B" not in pins:
            continue
        driver, driver_cell, driver_pins = root(pins["RESET_B"], cells, drivers)
        if driver is not None and source(driver, driver_cell, driver_pins):
            found.append(name)
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True, help="the top's netlist")
    parser.add_argument("--part", required=True, help="the partition's netlist")
    parser.add_argument("--partitions", default="u_part0 u_part1 u_part2 u_part3")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    # at the top, the mux that bypasses the retiming in test mode drives the tree
    top = cleared_by(args.top, lambda name, cell, pins: cell.startswith("sg13g2_mux2")
                     and "u_reset/core_stage4_q" in pins.values())
    part = cleared_by(args.part, lambda name, cell, pins: name.startswith("u_reset/stage4_q"))
    if not top or not part:
        print(f"FAIL core reset registers: {len(top)} at the top, {len(part)} in the partition; "
              "the core reset's tree was not found")
        sys.exit(1)
    with open(args.output, "w") as target:
        for name in sorted(top):
            target.write(name + "\n")
        for instance in args.partitions.split():
            for name in sorted(part):
                target.write(f"{instance}/{name}\n")
    print(f"PASS core reset registers: {len(top)} at the top and {len(part)} in each partition "
          f"clear from the core reset, listed in {args.output}")


if __name__ == "__main__":
    main()
