#!/usr/bin/env python3
import argparse
import re
import sys

from sdf_reader import SdfError, lines

# The memories' timing views give the read delay only from A_CLK. Every
# macro's A_CLK and A_BIST_CLK hang on one leaf net, and static timing takes
# BIST reads through the A_CLK arc, so the BIST port's read gets the same
# delay here. Without it the simulation model keeps its own 1 ns for that
# path.
READ = re.compile(r"A_DOUT\[\d+\]$")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--macro", action="append", required=True, help="memory cell name")
    parser.add_argument("input")
    parser.add_argument("output")
    args = parser.parse_args()

    macros = set(args.macro)
    added = {}
    try:
        with open(args.output, "w") as target:
            for line in lines(args.input):
                target.write(line.text)
                if line.celltype not in macros:
                    continue
                if line.kind == "INSTANCE":
                    added[line.instance] = 0
                elif line.kind == "IOPATH" and line.edge is None and line.pin == "A_CLK" and READ.match(line.target):
                    target.write(f"{line.indent}(IOPATH A_BIST_CLK {line.target} {line.rest}\n")
                    added[line.instance] += 1
    except SdfError as error:
        sys.exit(f"FAIL sdf: {error}")

    if not added:
        sys.exit(f"FAIL sdf: no instance of {', '.join(sorted(macros))} in {args.input}")
    short = [name for name, count in added.items() if count == 0]
    if short:
        sys.exit(f"FAIL sdf: no A_CLK read arc on {', '.join(short)} in {args.input}")
    print(f"sdf: BIST read arcs of {len(added)} memories, {sum(added.values())} rows, written to {args.output}")


if __name__ == "__main__":
    main()
