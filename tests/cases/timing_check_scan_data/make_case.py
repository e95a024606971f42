#!/usr/bin/env python3
import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*\(INSTANCE\s*(.*?)\)\s*$")
SETUP = re.compile(r"^\s*\(SETUP\s+\((posedge|negedge)\s+D\)\s+\([^)]*\)\s+\(([-0-9.]+)")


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
    for line in open(args.sdf, errors="replace"):
        match = INSTANCE.match(line)
        if match:
            inside = match.group(1).replace("\\", "") == register
            continue
        if inside:
            match = SETUP.match(line)
            if match:
                limit = float(match.group(2)) * 1000
                break
    if limit is None:
        sys.exit(f"FAIL case: no setup check on D of {register} in {args.sdf}")

    with open(args.output, "w") as handle:
        handle.write("time_ps\tinstance\tcell\tcheck\tlimit_ps\tshort_by_ps\n")
        handle.write(f"1000000.0\t{register.replace('.', '/')}\tsg13g2_sdfrbpq_1\tsetup\t{limit:.1f}\t20.0\n")
    print(f"case: a setup violation on D of {register}, limit {limit:.1f} ps, written to {args.output}")


if __name__ == "__main__":
    main()
