#!/usr/bin/env python3
"""Passes a bad case only when the run's output holds every required line
and every FAIL line in it is one of those allowed, so that the run failed on
the planted fault and on nothing else."""
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--case", required=True)
    parser.add_argument("--output", required=True, help="the run's output")
    parser.add_argument("--require", action="append", default=[], help="a line that must start with this pattern")
    parser.add_argument("--count", action="append", default=[],
                        help="N:PATTERN, exactly N lines must start with the pattern")
    parser.add_argument("--allow", action="append", default=[], help="a FAIL line that may start with this pattern")
    args = parser.parse_args()

    try:
        lines = open(args.output).read().splitlines()
    except OSError as error:
        print(f"{args.case}: cannot read {args.output}: {error}")
        sys.exit(1)

    problems = []
    if not any(line.startswith("FAIL") for line in lines):
        problems.append("the run did not fail")
    for pattern in args.require:
        if not any(re.match(pattern, line) for line in lines):
            problems.append(f"no line '{pattern}'")
    for rule in args.count:
        number, pattern = rule.split(":", 1)
        found = sum(1 for line in lines if re.match(pattern, line))
        if found != int(number):
            problems.append(f"{found} lines '{pattern}', not {number}")
    allowed = [re.compile(pattern) for pattern in args.require + args.allow]
    for line in lines:
        if line.startswith("FAIL") and not any(pattern.match(line) for pattern in allowed):
            problems.append(f"a failure that the case does not plant: {line}")

    for line in lines:
        if line.startswith("FAIL") or line.startswith("planted") or line.startswith("note planted"):
            print(line)
    if problems:
        for problem in problems:
            print(f"{args.case}: {problem}")
        sys.exit(1)
    print(f"{args.case}: failed as expected")


if __name__ == "__main__":
    main()
