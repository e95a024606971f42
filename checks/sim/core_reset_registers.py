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

from memory_cone import NetlistError, read_liberty, read_modules

PASSING = re.compile(r"^sg13g2_(buf|inv|dlygate|dlymux)")


def read(netlist, module, library):
    """Each instance's cell and single-bit connections, and the instance
    that drives each net, by the pin directions of the Liberty."""
    cells = {}
    drivers = {}
    for cell, instance, pins in read_modules([netlist])[module]["cells"]:
        nets = {pin: bits[0] for pin, bits in pins.items() if len(bits) == 1 and bits[0] is not None}
        cells[instance] = (cell, nets)
        directions = library.get(cell, (None, {}))[1]
        for pin, net in nets.items():
            if directions.get(pin) == "output":
                drivers[net] = instance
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


def cleared_by(netlist, module, library, source):
    cells, drivers = read(netlist, module, library)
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
    parser.add_argument("--liberty", required=True, help="the cells' Liberty, for their pin directions")
    parser.add_argument("--partitions", default="u_part0 u_part1 u_part2 u_part3")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    library = read_liberty(args.liberty)
    try:
        # at the top, the mux that bypasses the retiming in test mode drives the tree
        top = cleared_by(args.top, "muang_mpc", library, lambda name, cell, pins: cell.startswith("sg13g2_mux2")
                         and "u_reset/core_stage4_q" in pins.values())
        part = cleared_by(args.part, "mpc_part", library, lambda name, cell, pins: name.startswith("u_reset/stage4_q"))
    except (NetlistError, KeyError) as error:
        print(f"FAIL core reset registers: the netlists are not understood: {error}")
        sys.exit(1)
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
