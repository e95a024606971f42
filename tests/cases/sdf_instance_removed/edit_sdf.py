#!/usr/bin/env python3
import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "flow"))
from sdf_reader import cells, plain  # noqa: E402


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

    out = []
    edited = []
    for block in cells(args.input):
        name = next((plain(line.instance) for line in block if line.kind == "INSTANCE"), None)
        if args.remove and name is not None and named(name, args.remove):
            edited.append(f"removed {name}")
        elif args.raise_width and name is not None and named(name, args.raise_width):
            for line in block:
                if line.kind == "WIDTH" and line.edge == "posedge" and line.pin == "CLK":
                    out.append(line.replace_values(lambda index, value: f"{args.width:.4f}::{args.width:.4f}"))
                    edited.append(f"raised the clock pulse width of {name} to {args.width} ns")
                else:
                    out.append(line.text)
        else:
            out.extend(line.text for line in block)

    if len(edited) != 1:
        sys.exit(f"FAIL case: {len(edited)} edits in {args.input}, 1 expected: {edited}")
    open(args.output, "w").writelines(out)
    print(f"case: {edited[0]}, written to {args.output}")


if __name__ == "__main__":
    main()
