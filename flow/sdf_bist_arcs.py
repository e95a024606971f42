#!/usr/bin/env python3
import argparse
import re
import sys

# The memories' timing views give the read delay only from A_CLK. Every
# macro's A_CLK and A_BIST_CLK hang on one leaf net, and static timing takes
# BIST reads through the A_CLK arc, so the BIST port's read gets the same
# delay here. Without it the simulation model keeps its own 1 ns for that
# path.
READ = re.compile(r"^(\s*)\(IOPATH A_CLK (A_DOUT\[\d+\]) (.*)$")
CELLTYPE = re.compile(r'^\s*\(CELLTYPE "([^"]+)"\)')
INSTANCE = re.compile(r"^\s*\(INSTANCE (.*)\)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--macro", action="append", required=True, help="memory cell name")
    parser.add_argument("input")
    parser.add_argument("output")
    args = parser.parse_args()

    macros = set(args.macro)
    added = {}
    cell = None
    instance = None
    with open(args.input) as source, open(args.output, "w") as target:
        for line in source:
            target.write(line)
            match = CELLTYPE.match(line)
            if match:
                cell = match.group(1)
                instance = None
                continue
            match = INSTANCE.match(line)
            if match:
                instance = match.group(1)
                if cell in macros:
                    added[instance] = 0
                continue
            if cell in macros:
                match = READ.match(line)
                if match:
                    indent, pin, values = match.groups()
                    target.write(f"{indent}(IOPATH A_BIST_CLK {pin} {values}\n")
                    added[instance] += 1

    if not added:
        sys.exit(f"FAIL sdf: no instance of {', '.join(sorted(macros))} in {args.input}")
    short = [name for name, count in added.items() if count == 0]
    if short:
        sys.exit(f"FAIL sdf: no A_CLK read arc on {', '.join(short)} in {args.input}")
    print(f"sdf: BIST read arcs of {len(added)} memories, {sum(added.values())} rows, written to {args.output}")


if __name__ == "__main__":
    main()
