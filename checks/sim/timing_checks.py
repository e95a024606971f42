#!/usr/bin/env python3
"""Fails a timed simulation on every timing-check violation, except setup and
hold at the first stage of a synchronizer, which samples an asynchronous
input by design. The first stages come from the query of the synchronizer
wrapper (sync_stages.py); the excepted violations are written out with the
reason."""
import argparse
import sys

EXPECTED = ("setup", "hold", "setuphold")
REASON = "first stage of a synchronizer, which samples an asynchronous input"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--name", required=True, help="the run, for the result lines")
    parser.add_argument("--violations", required=True, help="the run's violations in the project's form")
    parser.add_argument("--first-stages", required=True)
    parser.add_argument("--prefix", default="", help="the synchronizers' place in the design, such as u_part0/")
    parser.add_argument("--excepted", required=True, help="where the excepted violations are written")
    args = parser.parse_args()

    stages = [args.prefix + line.strip() for line in open(args.first_stages) if line.strip()]
    if not stages:
        print(f"FAIL {args.name} timing checks: {args.first_stages} lists no synchronizer")
        sys.exit(1)

    def first_stage(instance):
        return any(instance == stage or instance.startswith((stage + "$", stage + "[")) for stage in stages)

    lines = open(args.violations).read().splitlines()
    if not lines or not lines[0].startswith("time_ps\tinstance"):
        print(f"FAIL {args.name} timing checks: {args.violations} is not understood")
        sys.exit(1)
    excepted = []
    failed = []
    for line in lines[1:]:
        time, instance, cell, check, limit, short = line.split("\t")
        if check in EXPECTED and first_stage(instance):
            excepted.append((time, instance, cell, check, limit, short))
        else:
            failed.append((time, instance, cell, check, limit, short))

    with open(args.excepted, "w") as handle:
        handle.write("time_ps\tinstance\tcell\tcheck\tlimit_ps\tshort_by_ps\treason\n")
        for row in excepted:
            handle.write("\t".join(row) + f"\t{REASON}\n")
    instances = sorted({row[1] for row in excepted})
    if failed:
        for time, instance, cell, check, limit, short in failed[:20]:
            print(f"FAIL {args.name} timing checks: {check} at {instance} ({cell}) at {time} ps, "
                  f"short by {short} ps of {limit} ps")
        print(f"FAIL {args.name} timing checks: {len(failed)} violations outside the synchronizers' first stages, "
              f"{len(excepted)} at them")
        sys.exit(1)
    print(f"PASS {args.name} timing checks: no violation outside the synchronizers' first stages; "
          f"{len(excepted)} at {len(instances)} of the {len(stages)} first stages, written to {args.excepted}")


if __name__ == "__main__":
    main()
