#!/usr/bin/env python3
# a proof passes only on exit 0 with every output bit of both designs compared
# and no compare point open, skipped or on one side alone
import argparse
import json
import re
import sys
from pathlib import Path

PORT = re.compile(r"^\s*output\s+(?:wire\s+|logic\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;\s]+)\s*;", re.M)


def output_bits(netlist):
    text = netlist.read_text()
    end = text.find("endmodule")
    bits = 0
    for match in PORT.finditer(text, 0, end if end >= 0 else len(text)):
        high, low = match.group(1), match.group(2)
        bits += abs(int(high) - int(low)) + 1 if high is not None else 1
    return bits


def problems_of(report, exit_code, golden, candidate):
    problems = []
    if exit_code != 0:
        problems.append(f"exit {exit_code}")
    if report.get("verdict") != "EQUIVALENT":
        problems.append(f"verdict {report.get('verdict')}")
    compared = report.get("counted", {}).get("outputs_compared")
    for role, netlist in (("golden", golden), ("candidate", candidate)):
        bits = output_bits(netlist)
        if compared != bits:
            problems.append(f"{compared} outputs compared of the {role}'s {bits}")
    for design in report.get("designs", []):
        points = design.get("compare_points", {})
        for key in ("one_sided", "open", "broken"):
            if points.get(key):
                problems.append(f"{design.get('role')}: {points[key]} compare points {key}")
        skipped = sum(points.get("skipped", {}).values())
        if skipped:
            problems.append(f"{design.get('role')}: {skipped} compare points skipped")
    return problems


def difference_line(difference):
    return (f"  golden {difference.get('golden')}, candidate {difference.get('candidate')}, "
            f"{difference.get('frames')} frames")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--folder", required=True, type=Path)
    parser.add_argument("--name", required=True)
    parser.add_argument("--seconds", type=int, default=0)
    parser.add_argument("--golden", default="ref.v")
    parser.add_argument("--expect-difference", action="store_true")
    args = parser.parse_args()

    folder = args.folder
    exit_file = folder / "exit"
    report_file = folder / "report.json"
    exit_code = int(exit_file.read_text().strip()) if exit_file.exists() else None
    if exit_code is None or not report_file.exists():
        stage = "no exit code" if exit_code is None else "no report"
        print(f"{args.name}: FAIL, {stage} (see {folder}), {args.seconds} s")
        return 1
    report = json.loads(report_file.read_text())
    verdict = report.get("verdict")
    wall = report.get("resources", {}).get("wall_s") or 0.0
    counted = report.get("counted", {})
    summary = (f"{verdict} (exit {exit_code}), {counted.get('outputs_compared')} outputs and "
               f"{counted.get('box_pins_compared')} box pins compared, check {wall:.0f} s, all {args.seconds} s")

    if args.expect_difference:
        differences = report.get("comparison", {}).get("differences", [])
        if exit_code == 1 and verdict == "NOT-EQUIVALENT" and differences:
            print(f"{args.name}: failed as expected, {summary}")
            for difference in differences[:4]:
                print(difference_line(difference))
            return 0
        print(f"{args.name}: FAIL, a difference was expected: {summary}")
        return 1

    problems = problems_of(report, exit_code, folder / "in" / args.golden, folder / "in" / "net.v")
    if problems:
        print(f"{args.name}: FAIL, {summary}; " + "; ".join(problems))
        for reason in report.get("reasons", [])[:4]:
            print(f"  {json.dumps(reason)[:300]}")
        for difference in report.get("comparison", {}).get("differences", [])[:4]:
            print(difference_line(difference))
        return 1
    print(f"{args.name}: PASS, {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
