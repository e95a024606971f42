#!/usr/bin/env python3
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "..", "checks"))
sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "..", "flow"))
import sdf_paths  # noqa: E402
from sdf_reader import lines  # noqa: E402

VALUE = re.compile(r"([-0-9.]*)(:[-0-9.]*:)([-0-9.]*)$")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True, help="a session's path report")
    parser.add_argument("--path", required=True, help="kind of the path to change")
    parser.add_argument("--factor", type=float, required=True)
    parser.add_argument("input")
    parser.add_argument("output")
    args = parser.parse_args()

    paths = sdf_paths.read_report(args.report)
    for path in paths:
        sdf_paths.make_steps(path)
    chosen = [path for path in paths if path.kind == args.path]
    if len(chosen) != 1:
        sys.exit(f"scale_delay: {len(chosen)} paths named {args.path} in {args.report}")
    path = chosen[0]

    # the largest cell delay of the path that no other path of the report crosses
    shared = {step.key for other in paths if other is not path for step in other.steps}
    steps = [step for step in path.steps if step.kind == "IOPATH" and step.key not in shared]
    if not steps:
        sys.exit(f"scale_delay: every cell delay of {args.path} is shared with another path")
    step = max(steps, key=lambda step: step.timer)
    instance, pin, output = step.key
    position = 0 if step.target.edge == "^" else 1

    def scale(index, value):
        if index != min(position, len(line.values) - 1):
            return value
        low, middle, high = VALUE.match(value).groups()
        return f"{float(low) * args.factor:.4f}{middle}{float(high) * args.factor:.4f}"

    written = []
    current = None
    edited = 0
    for line in lines(args.input):
        if line.kind == "INSTANCE":
            current = sdf_paths.plain(line.instance)
        elif current == instance and line.kind == "IOPATH" and line.pin == pin and line.target == output:
            written.append(line.replace_values(scale))
            edited += 1
            continue
        written.append(line.text)
    if edited == 0:
        sys.exit(f"scale_delay: no IOPATH {pin} {output} of {instance} in {args.input}")
    open(args.output, "w").writelines(written)
    print(f"scale_delay: IOPATH {pin} {output} of {instance}, {'rising' if position == 0 else 'falling'}, "
          f"scaled by {args.factor} in {edited} entries on path {path.name}, written to {args.output}")


if __name__ == "__main__":
    main()
