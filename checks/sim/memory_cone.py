#!/usr/bin/env python3
"""List the registers whose capture can depend on the memories' read data:
those that a memory output reaches through logic alone (the first capture
edge), and those that such a register's output reaches in the same way (the
second). The netlists are flattened, the partition's inside each of its
instances, and the pin directions and register cells come from Liberty."""

import argparse
import re
import sys
from collections import defaultdict

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")

# register inputs that act in capture; the scan inputs do not
SCAN_PINS = {"SCD", "SCE"}


class NetlistError(Exception):
    pass


def read_liberty(path):
    """{cell: (kind, {pin: direction})}, kind one of logic, register, latch, gate"""
    cells = {}
    cell = None
    pin = None
    with open(path) as liberty:
        for line in liberty:
            match = re.match(r"\s*cell\s*\(\s*\"?([^\")\s]+)\"?\s*\)", line)
            if match:
                cell = match.group(1)
                cells[cell] = ["logic", {}]
                continue
            if cell is None:
                continue
            match = re.match(r"\s*pin\s*\(\s*\"?([^\")\s]+)\"?\s*\)", line)
            if match:
                pin = match.group(1)
                continue
            match = re.match(r"\s*direction\s*:\s*\"?(\w+)", line)
            if match and pin is not None:
                cells[cell][1][pin] = match.group(1)
                pin = None
                continue
            if re.match(r"\s*ff\s*\(", line):
                cells[cell][0] = "register"
            elif re.match(r"\s*latch\s*\(", line):
                cells[cell][0] = "latch"
            elif "clock_gating_integrated_cell" in line:
                cells[cell][0] = "gate"
    return {name: (kind, pins) for name, (kind, pins) in cells.items()}


def tokens(path):
    with open(path) as netlist:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", netlist.read(), flags=re.S)
    return TOKEN.findall(text)


def name(token):
    return token[1:] if token.startswith("\\") else token


def read_modules(paths):
    """{module: {"ports": {port: [bits]}, "cells": [(type, instance, {pin: [bits]})]}}"""
    modules = {}
    for path in paths:
        items = tokens(path)
        index = 0

        def expect(value):
            nonlocal index
            if items[index] != value:
                raise NetlistError(f"{path}: '{value}' expected, found '{items[index]}' after {items[max(0, index - 5):index]}")
            index += 1

        def expression():
            """a connection, as a list of bits from the most significant"""
            nonlocal index
            if items[index] == "{":
                index += 1
                bits = []
                while True:
                    bits += expression()
                    if items[index] == ",":
                        index += 1
                        continue
                    expect("}")
                    return bits
            if items[index] == ")":
                return []
            token = items[index]
            index += 1
            if re.match(r"\d+'", token):
                return [None] * int(token.split("'")[0])
            net = name(token)
            if items[index] == "[":
                index += 1
                high = int(items[index])
                index += 1
                if items[index] == ":":
                    low = int(items[index + 1])
                    index += 2
                    expect("]")
                    step = -1 if high >= low else 1
                    return [f"{net}[{bit}]" for bit in range(high, low + step, step)]
                expect("]")
                return [f"{net}[{high}]"]
            return [net]

        while index < len(items):
            expect("module")
            module = name(items[index])
            index += 1
            while items[index] != ";":
                index += 1
            index += 1
            ports = {}
            widths = {}
            cells = []
            while items[index] != "endmodule":
                word = items[index]
                if word in ("input", "output", "inout", "wire"):
                    index += 1
                    width = None
                    if items[index] == "[":
                        width = (int(items[index + 1]), int(items[index + 3]))
                        index += 5
                    while True:
                        signal = name(items[index])
                        index += 1
                        if width:
                            widths[signal] = width
                        if word != "wire":
                            ports[signal] = word
                        if items[index] == ",":
                            index += 1
                            continue
                        expect(";")
                        break
                    continue
                if word == "assign":
                    raise NetlistError(f"{path}: module {module} has an assign, which this reader does not follow")
                cell = name(word)
                index += 1
                if items[index] == "#":
                    raise NetlistError(f"{path}: instance of {cell} with parameters")
                instance = name(items[index])
                index += 1
                expect("(")
                pins = {}
                while items[index] != ")":
                    expect(".")
                    pin = items[index]
                    index += 1
                    expect("(")
                    pins[pin] = expression()
                    expect(")")
                    if items[index] == ",":
                        index += 1
                expect(")")
                expect(";")
                cells.append((cell, instance, pins))
            index += 1
            port_bits = {}
            for port in ports:
                if port in widths:
                    high, low = widths[port]
                    step = -1 if high >= low else 1
                    port_bits[port] = [f"{port}[{bit}]" for bit in range(high, low + step, step)]
                else:
                    port_bits[port] = [port]
            modules[module] = {"ports": port_bits, "directions": ports, "cells": cells}
    return modules


class Design:
    def __init__(self, modules, library, macro_prefix):
        self.modules = modules
        self.library = library
        self.macro_prefix = macro_prefix
        self.parent = {}
        self.logic = []
        self.registers = []
        self.memory_outputs = []

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(net, net) != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[first] = second

    def flatten(self, module, scope):
        prefix = f"{scope}/" if scope else ""
        for cell, instance, pins in self.modules[module]["cells"]:
            path = prefix + instance
            if cell in self.modules:
                child = self.modules[cell]
                for port, bits in pins.items():
                    inner = child["ports"].get(port)
                    if inner is None or len(inner) != len(bits):
                        raise NetlistError(f"{path}: port {port} of {cell} does not match its connection")
                    for outer, bit in zip(bits, inner):
                        if outer is not None:
                            self.join(prefix + outer, f"{path}/{bit}")
                self.flatten(cell, path)
                continue
            nets = {pin: [prefix + bit for bit in bits if bit is not None] for pin, bits in pins.items()}
            if cell.startswith(self.macro_prefix):
                self.memory_outputs += nets.get("A_DOUT", [])
                continue
            if cell not in self.library:
                raise NetlistError(f"{path}: cell {cell} is in neither the netlists nor the Liberty")
            kind, directions = self.library[cell]
            inputs = [net for pin, bits in nets.items() if directions.get(pin) == "input" for net in bits]
            outputs = [net for pin, bits in nets.items() if directions.get(pin) == "output" for net in bits]
            if kind == "register":
                acting = [net for pin, bits in nets.items()
                          if directions.get(pin) == "input" and pin not in SCAN_PINS for net in bits]
                self.registers.append((path, acting, outputs))
            elif outputs:
                self.logic.append((inputs, outputs))

    def reach(self, sources):
        """nets that the sources reach through logic, latches and clock gates"""
        fanout = defaultdict(list)
        for inputs, outputs in self.logic:
            for net in inputs:
                fanout[self.find(net)].append(outputs)
        reached = set()
        stack = [self.find(net) for net in sources]
        while stack:
            net = stack.pop()
            if net in reached:
                continue
            reached.add(net)
            for outputs in fanout.get(net, []):
                stack += [self.find(output) for output in outputs]
        return reached


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--top", required=True, help="the top module")
    parser.add_argument("--macro-prefix", default="RM_IHPSG13_")
    parser.add_argument("--output", required=True)
    parser.add_argument("netlists", nargs="+")
    arguments = parser.parse_args()

    try:
        modules = read_modules(arguments.netlists)
        if arguments.top not in modules:
            raise NetlistError(f"no module {arguments.top} in {' '.join(arguments.netlists)}")
        design = Design(modules, read_liberty(arguments.liberty), arguments.macro_prefix)
        design.flatten(arguments.top, "")
    except (NetlistError, OSError) as error:
        print(f"FAIL memory cone: {error}")
        return 1
    if not design.memory_outputs:
        print(f"FAIL memory cone: no memory outputs found in {arguments.top}")
        return 1

    first_reach = design.reach(design.memory_outputs)
    first = [path for path, inputs, outputs in design.registers if any(design.find(net) in first_reach for net in inputs)]
    first_outputs = [net for path, inputs, outputs in design.registers if path in set(first) for net in outputs]
    second_reach = design.reach(design.memory_outputs + first_outputs)
    second = [path for path, inputs, outputs in design.registers
              if path not in set(first) and any(design.find(net) in second_reach for net in inputs)]

    with open(arguments.output, "w") as output:
        output.write(f"# written by checks/sim/memory_cone.py from {' '.join(arguments.netlists)}\n")
        for path in sorted(first):
            output.write(f"{path} 1\n")
        for path in sorted(second):
            output.write(f"{path} 2\n")
    print(f"read {len(design.registers)} registers and {len(design.memory_outputs)} memory outputs of {arguments.top}: "
          f"{len(first)} registers take read data at the first capture edge and {len(second)} more at the second, "
          f"written to {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
