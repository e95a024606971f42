#!/usr/bin/env python3
"""Checks that a timed simulation annotated every timed instance, macro and
connection of the netlist from its SDF.

It reads the simulator's annotation counts, the SDF, and the list of timed
instances and driver-to-load connections that the SDF's writer queried from
the netlist (fill, decap, antenna and tie cells have no timing arcs and are
not listed). Every FAIL line names the first items it found."""
import argparse
import json
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "flow"))
from sdf_reader import CHECKS, SdfError, lines, numbers, plain  # noqa: E402

# the wire from an output buffer to the level's own output pin; the
# simulator can leave a few of these stubs unapplied, which is tolerated only
# while there are at least that many stubs under a tenth of the constraints'
# 50 ps hold uncertainty
# The stubs that were seen unapplied are all under 1 ps, which the simulator's
# 1 ps precision takes as 0, and the top's longest stubs reach 0.2 ns.
PORT_STUB_LIMIT_NS = 0.005


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--name", required=True, help="the run, for the result lines")
    parser.add_argument("--counts", required=True, help="the simulator's annotation counts")
    parser.add_argument("--sdf", required=True)
    parser.add_argument("--list", required=True, help="timed instances and connections of the netlist")
    args = parser.parse_args()

    failures = []
    counts = json.load(open(args.counts))
    equal = [("cells_matched", "cells"), ("iopath_applied", "iopath"), ("timingcheck_applied", "timingcheck")]
    if counts["coverage_stated"]:
        equal.append(("full", "annotatable"))
    for got, total in equal:
        if counts[got] != counts[total]:
            failures.append(f"the simulator's {got} is {counts[got]} of {counts[total]}")
    for key in ("cells_not_found", "celltype_mismatch", "interconnect_unresolved", "skipped", "parse_errors",
                "partial", "none", "default_paths"):
        if counts[key] != 0:
            failures.append(f"the simulator's {key} is {counts[key]}")

    instances = {}
    connections = set()
    for line in open(args.list):
        fields = line.split()
        if len(fields) == 3 and fields[0] == "instance":
            instances[plain(fields[1])] = fields[2]
        elif len(fields) == 3 and fields[0] == "connection":
            connections.add((plain(fields[1]), plain(fields[2])))
        elif len(fields) == 3 and fields[0] == "scan_input":
            continue
        else:
            print(f"FAIL {args.name} annotation: a line of {args.list} is not understood: {line.strip()[:200]}")
            sys.exit(1)
    if not instances or not connections:
        print(f"FAIL {args.name} annotation: {args.list} lists {len(instances)} instances "
              f"and {len(connections)} connections")
        sys.exit(1)

    # what the SDF gives each instance and connection
    annotated = {}
    wired = set()
    stubs = []
    try:
        for line in lines(args.sdf):
            if line.kind == "INSTANCE":
                instance = plain(line.instance)
                annotated.setdefault(instance, [line.celltype, 0])
            elif line.kind == "INTERCONNECT":
                wired.add((plain(line.pin), plain(line.target)))
                if "/" not in plain(line.target):
                    stubs.append(max(numbers(line.values), default=0.0))
            elif line.instance is not None and (line.kind == "IOPATH" or line.kind in CHECKS):
                annotated[instance][1] += 1
    except SdfError as error:
        print(f"FAIL {args.name} annotation: {error}")
        sys.exit(1)

    unapplied = counts["interconnect"] - counts["interconnect_applied"]
    stub_note = ""
    if unapplied:
        short = [stub for stub in stubs if stub <= PORT_STUB_LIMIT_NS]
        if unapplied <= len(short):
            stub_note = (f"; {unapplied} wire delays not applied, at most that many of the {len(short)} stubs to "
                         f"output pins no longer than {PORT_STUB_LIMIT_NS * 1000:.1f} ps")
        else:
            failures.append(f"the simulator applied {counts['interconnect_applied']} of {counts['interconnect']} "
                            f"wire delays, and only {len(short)} stubs to output pins, none longer than "
                            f"{PORT_STUB_LIMIT_NS * 1000:.1f} ps, may go unapplied")

    missing = sorted(name for name in instances if name not in annotated or annotated[name][1] == 0)
    if missing:
        failures.append(f"{len(missing)} timed instances of the netlist have no delay or check in {args.sdf}, "
                        f"such as {', '.join(missing[:3])}")
    wrong = sorted(name for name, master in instances.items() if name in annotated and annotated[name][0] != master)
    if wrong:
        failures.append(f"{len(wrong)} instances have another cell in {args.sdf}, such as {', '.join(wrong[:3])}")
    extra = sorted(name for name in annotated if name and name not in instances)
    if extra:
        failures.append(f"{len(extra)} instances of {args.sdf} are not timed instances of the netlist, "
                        f"such as {', '.join(extra[:3])}")
    unwired = sorted(connections - wired)
    if unwired:
        failures.append(f"{len(unwired)} connections of the netlist have no wire delay in {args.sdf}, "
                        f"such as {', '.join(' to '.join(pair) for pair in unwired[:3])}")
    if counts["coverage_stated"] and counts["annotatable"] < len(instances):
        failures.append(f"the simulator found {counts['annotatable']} annotatable instances, "
                        f"and the netlist has {len(instances)} timed ones")

    coverage = (f"{counts['full']} of {counts['annotatable']} instances fully annotated"
                if counts["coverage_stated"] else "no instance short of full annotation")
    detail = (f"{coverage}, "
              f"{counts['iopath_applied']} delays, {counts['interconnect_applied']} wire delays and "
              f"{counts['timingcheck_applied']} timing checks applied; the netlist has {len(instances)} timed "
              f"instances and {len(connections)} connections ({args.sdf}, {counts['mtm'].lower()} values){stub_note}")
    if failures:
        for failure in failures:
            print(f"FAIL {args.name} annotation: {failure}")
        sys.exit(1)
    print(f"PASS {args.name} annotation: {detail}")


if __name__ == "__main__":
    main()
