#!/usr/bin/env python3
"""Fails a timed simulation on every timing-check violation, except setup and
hold at the first stage of a synchronizer, which samples an asynchronous
input by design, in a run that holds scan_en low, setup and hold of a
scan input that a lockup latch drives, and any check at a register that the
core reset clears, before the bench first releases that reset. The first
stages come from the query of the synchronizer wrapper (sync_stages.py), the
latch-driven scan inputs from the SDF's list, the registers on the core
reset from core_reset_registers.py and the release from the run's log; the
excepted violations are written out with the reason."""
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "flow"))
from sdf_reader import SdfError, lines, numbers, plain  # noqa: E402

EXPECTED = ("setup", "hold", "setuphold")
EXPECTED_ROWS = ("SETUP", "HOLD", "SETUPHOLD")
REASON = "first stage of a synchronizer, which samples an asynchronous input"
HELD_REASON = "cleared by the core reset, which the bench first releases at {release} ps"
SCAN_REASON = ("scan input deselected while scan_en is low, driven by lockup latch {latch} of another clock, "
               "limit {limit} ps of its SCD check")


def scan_limits(sdf, names):
    """The setup and hold limits in ps of each named register, by data pin."""
    limits = {name: {} for name in names}
    instance = None
    for line in lines(sdf):
        if line.kind == "INSTANCE":
            name = plain(line.instance)
            instance = name if name in limits else None
        elif line.instance is not None and instance is not None and line.kind in EXPECTED_ROWS \
                and line.edge is not None and line.reference.startswith("("):
            values = {round(value * 1000) for value in numbers(line.values)}
            limits[instance].setdefault(line.pin, set()).update(values)
    return limits


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--name", required=True, help="the run, for the result lines")
    parser.add_argument("--violations", required=True, help="the run's violations in the project's form")
    parser.add_argument("--first-stages", required=True)
    parser.add_argument("--prefix", default="", help="the synchronizers' place in the design, such as u_part0/")
    parser.add_argument("--excepted", required=True, help="where the excepted violations are written")
    parser.add_argument("--scan-disabled", action="store_true", help="the run holds scan_en low throughout")
    parser.add_argument("--list", help="the SDF's list, with the scan inputs that lockup latches drive")
    parser.add_argument("--sdf", help="the run's SDF, for those registers' limits")
    parser.add_argument("--held", help="the registers that the core reset clears")
    parser.add_argument("--log", help="the run's log, with the core reset's first release")
    args = parser.parse_args()

    stages = [args.prefix + line.strip() for line in open(args.first_stages) if line.strip()]
    if not stages:
        print(f"FAIL {args.name} timing checks: {args.first_stages} lists no synchronizer")
        sys.exit(1)

    def first_stage(instance):
        return any(instance == stage or instance.startswith((stage + "$", stage + "[")) for stage in stages)

    fed = {}
    if args.scan_disabled:
        if not args.list or not args.sdf:
            print(f"FAIL {args.name} timing checks: --scan-disabled needs the SDF and its list")
            sys.exit(1)
        for line in open(args.list):
            fields = line.split()
            if fields[:1] == ["scan_input"] and len(fields) == 3:
                fed[fields[1].replace("\\", "")] = fields[2]
        try:
            limits = scan_limits(args.sdf, fed) if fed else {}
        except SdfError as error:
            print(f"FAIL {args.name} timing checks: {error}")
            sys.exit(1)
        empty = sorted(name for name in fed if "SCD" not in limits[name])
        if empty:
            print(f"FAIL {args.name} timing checks: no SCD check of {', '.join(empty[:3])} in {args.sdf}")
            sys.exit(1)

    def deselected(instance, check, limit):
        """The latch's name when the violation is an SCD check of a latch-driven scan input."""
        for name, latch in fed.items():
            # the violation report joins every level with a dot, as some
            # netlist names hold one
            if instance == name.replace(".", "/") and check in EXPECTED:
                value = round(float(limit))
                near = lambda values: any(abs(value - other) <= 1 for other in values)
                scan = near(limits[name].get("SCD", ()))
                data = any(near(values) for pin, values in limits[name].items() if pin != "SCD")
                if scan and not data:
                    return latch
        return None

    held = set()
    release = None
    if args.held or args.log:
        if not args.held or not args.log:
            print(f"FAIL {args.name} timing checks: --held needs the run's log, and --log the registers")
            sys.exit(1)
        held = {line.strip().replace(".", "/") for line in open(args.held) if line.strip()}
        for line in open(args.log, errors="replace"):
            found = re.match(r"^note: rst_core_n first released at ([0-9.]+) ps", line)
            if found:
                release = float(found.group(1))
                break
        if not held or release is None:
            print(f"FAIL {args.name} timing checks: no registers in {args.held} or no first release of "
                  f"rst_core_n in {args.log}")
            sys.exit(1)

    lines = open(args.violations).read().splitlines()
    if not lines or not lines[0].startswith("time_ps\tinstance"):
        print(f"FAIL {args.name} timing checks: {args.violations} is not understood")
        sys.exit(1)
    excepted = []
    failed = []
    for line in lines[1:]:
        time, instance, cell, check, limit, short = line.split("\t")
        latch = deselected(instance, check, limit) if fed else None
        if check in EXPECTED and first_stage(instance):
            excepted.append((time, instance, cell, check, limit, short, REASON))
        elif release is not None and float(time) < release and instance.replace(".", "/") in held:
            excepted.append((time, instance, cell, check, limit, short, HELD_REASON.format(release=f"{release:.1f}")))
        elif latch is not None:
            excepted.append((time, instance, cell, check, limit, short,
                             SCAN_REASON.format(latch=latch, limit=limit)))
        else:
            failed.append((time, instance, cell, check, limit, short))

    with open(args.excepted, "w") as handle:
        handle.write("time_ps\tinstance\tcell\tcheck\tlimit_ps\tshort_by_ps\treason\n")
        for row in excepted:
            handle.write("\t".join(row) + "\n")
    if failed:
        for time, instance, cell, check, limit, short in failed[:20]:
            print(f"FAIL {args.name} timing checks: {check} at {instance} ({cell}) at {time} ps, "
                  f"short by {short} ps of {limit} ps")
        print(f"FAIL {args.name} timing checks: {len(failed)} violations outside the synchronizers' first stages, "
              f"{len(excepted)} at them")
        sys.exit(1)
    reset = sum(1 for row in excepted if row[6].startswith("cleared by the core reset"))
    scan = sum(1 for row in excepted if row[6] != REASON) - reset
    synchronizers = len(excepted) - scan - reset
    stage_instances = len({row[1] for row in excepted if row[6] == REASON})
    scan_note = (f", and {scan} at scan inputs deselected with scan_en low, of the {len(fed)} that lockup latches drive"
                 if fed else "")
    print(f"PASS {args.name} timing checks: no violation outside the synchronizers' first stages{' and deselected scan inputs' if fed else ''}; "
          f"{synchronizers} at {stage_instances} of the {len(stages)} first stages{scan_note}"
          f"{f', {reset} at registers held by the core reset before its first release at {release:.1f} ps' if release is not None else ''}"
          f", written to {args.excepted}")


if __name__ == "__main__":
    main()
