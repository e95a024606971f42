#!/usr/bin/env python3
"""Lists the first stage of every synchronizer, by query of the elaborated RTL.

A register belongs to a synchronizer when its declaration lies in the
synchronizer wrapper's source. It is the first stage when its data input is
driven from outside that instance of the wrapper. The names are written as
the routed netlist spells its registers, with / between levels."""
import argparse
import json
import os
import subprocess
import sys
import tempfile

REGISTERS = {"$dff", "$adff", "$aldff", "$dffe", "$adffe", "$aldffe", "$sdff", "$sdffe", "$sdffce", "$dffsr", "$dffsre"}


def fail(message):
    print(f"FAIL synchronizer query: {message}")
    sys.exit(1)


def elaborate(args, folder):
    output = os.path.join(folder, "design.json")
    script = os.path.join(folder, "query.ys")
    with open(script, "w") as handle:
        handle.write("read_slang --ignore-assertions --top {} {}\n".format(
            args.top, " ".join(args.sources + args.models)))
        handle.write(f"hierarchy -top {args.top}\n")
        handle.write(f"write_json {output}\n")
    result = subprocess.run([args.yosys, "-q", "-s", script], capture_output=True, text=True)
    if result.returncode != 0 or not os.path.exists(output):
        fail(f"elaboration of {args.top} failed: {(result.stdout + result.stderr).strip()[-400:]}")
    return json.load(open(output))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--yosys", default="yosys")
    parser.add_argument("--top", required=True)
    parser.add_argument("--wrapper", required=True, help="source file of the synchronizer wrapper")
    parser.add_argument("--model", dest="models", action="append", default=[], help="cell or memory model")
    parser.add_argument("--output", required=True)
    parser.add_argument("sources", nargs="+")
    args = parser.parse_args()

    wrapper = os.path.basename(args.wrapper)
    if not any(os.path.basename(source) == wrapper for source in args.sources):
        fail(f"{args.wrapper} is not among the sources")
    with tempfile.TemporaryDirectory() as folder:
        design = elaborate(args, folder)
    module = design["modules"].get(args.top)
    if module is None:
        fail(f"no module {args.top} in the elaborated design")

    # the names on each bit; the wrapper's own are the deepest
    declared = {}
    for name, net in module["netnames"].items():
        path = net.get("attributes", {}).get("hdlname", name).split()
        for bit in net["bits"]:
            if isinstance(bit, int):
                declared.setdefault(bit, set()).add(tuple(path))

    def in_wrapper(cell):
        source = cell.get("attributes", {}).get("src", "").split(":")[0]
        return cell["type"] in REGISTERS and os.path.basename(source) == wrapper

    def names(cell):
        paths = {path for bit in cell["connections"]["Q"] if isinstance(bit, int) for path in declared.get(bit, ())}
        depth = max((len(path) for path in paths), default=0)
        return {path for path in paths if len(path) == depth and depth >= 2}

    def scopes(cell):
        return {path[:-1] for path in names(cell)}

    # the register that drives each bit
    driver = {}
    for name, cell in module["cells"].items():
        if cell["type"] in REGISTERS:
            for bit in cell["connections"]["Q"]:
                if isinstance(bit, int):
                    driver[bit] = cell

    stages = set()
    synchronizers = set()
    for name, cell in module["cells"].items():
        if not in_wrapper(cell):
            continue
        own = scopes(cell)
        if len(own) != 1:
            fail(f"register {name} of {wrapper} has no single instance: {sorted(own)}")
        scope = own.pop()
        synchronizers.add("/".join(scope))
        inside = False
        for bit in cell["connections"]["D"]:
            source = driver.get(bit) if isinstance(bit, int) else None
            if source is not None and in_wrapper(source) and scope in scopes(source):
                inside = True
        if not inside:
            stages.update("/".join(path) for path in names(cell))

    if not synchronizers:
        fail(f"no register of {wrapper} in {args.top}")
    missing = sorted(scope for scope in synchronizers if not any(stage.startswith(scope + "/") for stage in stages))
    if missing:
        fail(f"no first stage found in {', '.join(missing)}")
    with open(args.output, "w") as handle:
        for stage in sorted(stages):
            handle.write(stage + "\n")
    print(f"synchronizer query: {len(synchronizers)} instances of {wrapper} in {args.top}, "
          f"{len(stages)} first-stage registers, written to {args.output}")


if __name__ == "__main__":
    main()
