#!/usr/bin/env python3
"""Lists the first stage of every synchronizer, by query of the elaborated RTL.

A register belongs to a synchronizer when it lies in an instance of the
synchronizer wrapper. It is the first stage when its data input is driven
from outside that instance. The query command lists the instances and their
registers, with the register or cell that drives each data input, under the
names that the routed netlist gives them, with / between levels."""
import argparse
import os
import re
import shlex
import subprocess
import sys
import tempfile


def fail(message):
    print(f"FAIL synchronizer query: {message}")
    sys.exit(1)


def wrapper_module(path):
    match = re.search(r"^\s*module\s+(\w+)", open(path).read(), re.M)
    if not match:
        fail(f"no module in {path}")
    return match.group(1)


def query(args, module, folder):
    table = os.path.join(folder, "registers.tsv")
    command = shlex.split(args.query) + [table, args.top, module] + args.sources + args.models
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0 or not os.path.exists(table):
        fail(f"the query of {args.top} failed: {(result.stdout + result.stderr).strip()[-400:]}")
    instances = set()
    registers = {}
    for line in open(table):
        fields = line.rstrip("\n").split("\t")
        if line.startswith("#"):
            continue
        if fields[0] == "instance" and len(fields) == 2:
            instances.add(fields[1])
        elif fields[0] == "register" and len(fields) == 4:
            registers.setdefault(fields[1], {})[fields[2]] = fields[3]
        else:
            fail(f"a line of the query's table is not understood: {line.strip()[:200]}")
    return instances, registers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--query", required=True, help="command run as QUERY TABLE TOP MODULE FILES")
    parser.add_argument("--top", required=True)
    parser.add_argument("--wrapper", required=True, help="source file of the synchronizer wrapper")
    parser.add_argument("--model", dest="models", action="append", default=[], help="cell or memory model")
    parser.add_argument("--output", required=True)
    parser.add_argument("sources", nargs="+")
    args = parser.parse_args()

    wrapper = os.path.basename(args.wrapper)
    if not any(os.path.basename(source) == wrapper for source in args.sources):
        fail(f"{args.wrapper} is not among the sources")
    module = wrapper_module(args.wrapper)
    with tempfile.TemporaryDirectory() as folder:
        instances, registers = query(args, module, folder)
    if not instances:
        fail(f"no instance of {module} in {args.top}")
    outside = sorted(set(registers) - instances)
    if outside:
        fail(f"registers listed in {', '.join(outside)}, which is no instance of {module}")

    empty = sorted(instance for instance in instances if not registers.get(instance))
    if empty:
        fail(f"no register in {len(empty)} instances of {module}: {', '.join(empty)}")
    stages = set()
    for instance in instances:
        own = registers[instance]
        stages.update(name for name, driver in own.items() if driver not in own)
    missing = sorted(instance for instance in instances if not any(stage.startswith(instance + "/") for stage in stages))
    if missing:
        fail(f"no first stage found in {', '.join(missing)}")
    with open(args.output, "w") as handle:
        for stage in sorted(stages):
            handle.write(stage + "\n")
    print(f"synchronizer query: {len(instances)} instances of {wrapper} in {args.top}, "
          f"{len(stages)} first-stage registers, written to {args.output}")


if __name__ == "__main__":
    main()
