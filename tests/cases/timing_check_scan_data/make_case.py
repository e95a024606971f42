#!/usr/bin/env python3
import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "flow"))
from sdf_reader import lines, plain  # noqa: E402


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--list", required=True, help="the SDF's list")
    parser.add_argument("--sdf", required=True)
    parser.add_argument("--output", required=True, help="violations in the project's form")
    args = parser.parse_args()

    # the first register whose scan input a lockup latch drives
    fed = [line.split()[1] for line in open(args.list) if line.startswith("scan_input ")]
    if not fed:
        sys.exit(f"FAIL case: no latch-driven scan input in {args.list}")
    register = fed[0]

    # its setup limit on D, not on SCD
    limit = None
    inside = False
    for line in lines(args.sdf):
        if line.kind == "INSTANCE":
            inside = plain(line.instance) == register
        elif inside and line.kind == "SETUP" and line.edge is not None and line.pin == "D" \
                and line.reference.startswith("(") and line.values and line.values[0].split(":")[0]:
            limit = float(line.values[0].split(":")[0]) * 1000
            break
    if limit is None:
        sys.exit(f"FAIL case: no setup check on D of {register} in {args.sdf}")

    with open(args.output, "w") as handle:
        handle.write("time_ps\tinstance\tcell\tcheck\tlimit_ps\tshort_by_ps\n")
        handle.write(f"1000000.0\t{register.replace('.', '/')}\tsg13g2_sdfrbpq_1\tsetup\t{limit:.1f}\t20.0\n")
    print(f"case: a setup violation on D of {register}, limit {limit:.1f} ps, written to {args.output}")


if __name__ == "__main__":
    main()
