#!/usr/bin/env python3
"""Reads the simulator's SDF annotation line and timing-check report and
writes them in the project's own form, so that no check outside tools/
depends on the simulator's wording.

  simlog.py annotation LOG SDF OUT.json
  simlog.py violations LOG REPORT SCOPE OUT.tsv

A missing or unparsed line fails with exit 1 and a FAIL line."""
import json
import re
import sys

ANNOTATION = re.compile(
    r"^\[sdf\] (?P<file>\S+) \((?P<mtm>Min|Typ|Max), scope (?P<scope>[^)]+)\): "
    r"cells (?P<cells_matched>\d+)/(?P<cells>\d+) matched \((?P<cells_not_found>\d+) not found, "
    r"(?P<celltype_mismatch>\d+) CELLTYPE mismatch\); "
    r"IOPATH (?P<iopath>\d+) \((?P<iopath_applied>\d+) applied\); "
    r"INTERCONNECT/PORT (?P<interconnect>\d+) \((?P<interconnect_applied>\d+) applied, "
    r"(?P<interconnect_unresolved>\d+) unresolved\); "
    r"TIMINGCHECK (?P<timingcheck>\d+) \((?P<timingcheck_applied>\d+) applied\); "
    r"empty selected delval components (?P<empty_values>\d+); "
    r"negative delays clamped (?P<negative_clamped>\d+); "
    r"skipped constructs (?P<skipped>\d+); parse errors (?P<parse_errors>\d+); "
    r"NTC \([^)]*\) (?P<ntc_nets>\d+) delayed nets shifted on (?P<ntc_instances>\d+) instances "
    r"\(max (?P<ntc_max_ticks>\d+) ticks\), (?P<ntc_offsets>\d+) check offsets "
    r"\((?P<ntc_looser>\d+) looser than their own limit from sharing\), (?P<ntc_infeasible>\d+) infeasible"
    r"(?:; coverage: (?P<full>\d+) of (?P<annotatable>\d+) annotatable instances fully annotated "
    r"\((?P<partial>\d+) partial, (?P<none>\d+) not, (?P<default_paths>\d+) path rows at default\))?$"
)
SUMMARY = re.compile(r"^\[tchk\] timing checks \(report-only, unit (?P<unit>\d+)(?P<scale>[pnf]?s)\): "
                     r"(?P<count>\d+) violation\(s\) on (?P<instances>\d+) instance\(s\)$")
HEADER = ["t", "instance", "cell", "check", "t_ref", "t_event", "limit", "short_by"]
UNIT_PS = {"fs": 0.001, "ps": 1.0, "ns": 1000.0}


def fail(message):
    print(f"FAIL simulator log: {message}")
    sys.exit(1)


def annotation(log, sdf, output):
    found = []
    for line in open(log, errors="replace"):
        line = line.rstrip("\n")
        if line.startswith("[sdf]"):
            match = ANNOTATION.match(line)
            if not match:
                fail(f"an annotation line of {log} is not understood: {line[:200]}")
            found.append(match.groupdict())
    mine = [entry for entry in found if entry["file"] == sdf]
    if len(mine) != 1:
        fail(f"{len(mine)} annotation lines for {sdf} in {log}, 1 expected")
    entry = mine[0]
    # the simulator states coverage only when an instance falls short of it
    shortfall = entry["full"] is not None
    counts = {key: (value if key in ("file", "mtm", "scope") else int(value))
              for key, value in entry.items() if value is not None}
    counts["coverage_stated"] = shortfall
    if not shortfall:
        counts.update(partial=0, none=0, default_paths=0)
    json.dump(counts, open(output, "w"), indent=1)


def violations(log, report, scope, output):
    summary = None
    for line in open(log, errors="replace"):
        if line.startswith("[tchk]"):
            summary = SUMMARY.match(line.rstrip("\n"))
            if not summary:
                fail(f"the timing-check line of {log} is not understood: {line.strip()[:200]}")
    if summary is None:
        fail(f"no timing-check line in {log}")
    scale = UNIT_PS[summary["scale"]] * int(summary["unit"])
    rows = []
    lines = open(report).read().splitlines()
    if not lines or lines[0].split("\t") != HEADER:
        fail(f"{report} has no header {' '.join(HEADER)}")
    prefix = scope + "."
    for line in lines[1:]:
        fields = line.split("\t")
        if len(fields) != len(HEADER):
            fail(f"a row of {report} is not understood: {line[:200]}")
        row = dict(zip(HEADER, fields))
        instance = row["instance"]
        if not instance.startswith(prefix):
            fail(f"{instance} in {report} is outside {scope}")
        # the hierarchy below the scope joins with dots, as the netlist's
        # own names hold slashes
        path = instance[len(prefix):].replace(".", "/")
        check = row["check"].lstrip("$")
        try:
            values = [float(row[key]) * scale for key in ("t", "limit", "short_by")]
        except ValueError:
            fail(f"a row of {report} is not understood: {line[:200]}")
        rows.append([f"{values[0]:.1f}", path, row["cell"], check, f"{values[1]:.1f}", f"{values[2]:.1f}"])
    if len(rows) != int(summary["count"]):
        fail(f"{report} holds {len(rows)} rows, and {log} reports {summary['count']} violations")
    with open(output, "w") as handle:
        handle.write("time_ps\tinstance\tcell\tcheck\tlimit_ps\tshort_by_ps\n")
        for row in rows:
            handle.write("\t".join(row) + "\n")


def main():
    if len(sys.argv) == 5 and sys.argv[1] == "annotation":
        annotation(*sys.argv[2:])
    elif len(sys.argv) == 6 and sys.argv[1] == "violations":
        violations(*sys.argv[2:])
    else:
        sys.exit(__doc__)


if __name__ == "__main__":
    main()
