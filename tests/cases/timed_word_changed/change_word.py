#!/usr/bin/env python3
"""Copy a timed run's record of output words with one word changed."""

import argparse
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--kind", choices=("nco", "est", "read"), required=True)
    parser.add_argument("--index", type=int, required=True, help="the word's place among those of its kind")
    parser.add_argument("record")
    parser.add_argument("output")
    arguments = parser.parse_args()

    lines = open(arguments.record).read().splitlines()
    seen = 0
    for number, line in enumerate(lines):
        fields = line.split()
        if not fields or fields[0] != arguments.kind:
            continue
        if seen == arguments.index:
            word = fields[2]
            # the lowest digit goes up by one, so the word stays well formed
            fields[2] = word[:-1] + format((int(word[-1], 16) + 1) % 16, "x")
            lines[number] = " ".join(fields)
            open(arguments.output, "w").write("\n".join(lines) + "\n")
            print(f"changed {arguments.kind} word {arguments.index} from {word} to {fields[2]}")
            return
        seen += 1
    sys.exit(f"{arguments.record} holds {seen} {arguments.kind} words, none at {arguments.index}")


if __name__ == "__main__":
    main()
