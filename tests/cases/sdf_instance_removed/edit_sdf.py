#!/usr/bin/env python3
import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*\(INSTANCE\s*(.*?)\)\s*$")
WIDTH = re.compile(r"^(\s*\(WIDTH \(posedge CLK\) )\(([-0-9.]+)::([-0-9.]+)\)\)")


def plain(name):
    return name.replace("\\", "")


def named(instance, name):
    return instance == name or instance.startswith((name + "$", name + "["))


def main():
    parser = argparse.ArgumentParser()
    group = parser.add_mutually_exclusive_group(required=True)
    group.add_argument("--remove", help="instance whose CELL entry is left out")
    group.add_argument("--raise-width", help="register whose clock pulse-width limit is raised")
    parser.add_argument("--width", type=float, default=6.0, help="the raised limit in ns")
    parser.add_argument("input")
    parser.add_argument("output")
    args = parser.parse_args()

    lines = open(args.input).read().splitlines(keepends=True)
    out = []
    edited = []
    index = 0
    while index < len(lines):
        line = lines[index]
        # a CELL entry is its own lines from "(CELL" to the matching close
        if line.strip() == "(CELL":
            depth = 0
            end = index
            while True:
                depth += lines[end].count("(") - lines[end].count(")")
                end += 1
                if depth == 0:
                    break
            block = lines[index:end]
            name = next((plain(match.group(1)) for match in map(INSTANCE.match, block) if match), None)
            if args.remove and name is not None and named(name, args.remove):
                edited.append(f"removed {name}")
            elif args.raise_width and name is not None and named(name, args.raise_width):
                for row in block:
                    match = WIDTH.match(row)
                    if match:
                        row = f"{match.group(1)}({args.width:.4f}::{args.width:.4f}))\n"
                        edited.append(f"raised the clock pulse width of {name} to {args.width} ns")
                    out.append(row)
            else:
                out.extend(block)
            index = end
            continue
        out.append(line)
        index += 1

    if len(edited) != 1:
        sys.exit(f"FAIL case: {len(edited)} edits in {args.input}, 1 expected: {edited}")
    open(args.output, "w").writelines(out)
    print(f"case: {edited[0]}, written to {args.output}")


if __name__ == "__main__":
    main()
