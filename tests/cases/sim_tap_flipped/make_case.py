#!/usr/bin/env python3
"""Copy the TAP procedure's vector file with the expected tdo of one cycle
inverted: the first compared bit of a step."""

import argparse
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--vectors", required=True)
    parser.add_argument("--step", type=int, default=13)
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    lines = open(arguments.vectors).read().splitlines(keepends=True)
    for index, line in enumerate(lines):
        fields = line.split()
        if line.startswith("#") or len(fields) != 6:
            continue
        if int(fields[1]) == arguments.step and fields[5] in ("0", "1"):
            fields[5] = "1" if fields[5] == "0" else "0"
            lines[index] = " ".join(fields) + "\n"
            break
    else:
        sys.exit(f"no compared tdo bit in step {arguments.step} of {arguments.vectors}")

    with open(arguments.output, "w") as output:
        output.writelines(lines)
    print(f"planted: expected tdo of cycle {fields[0]} (step {arguments.step}) inverted to {fields[5]}")


if __name__ == "__main__":
    main()
