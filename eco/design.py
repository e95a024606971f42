#!/usr/bin/env python3
"""Write the ECO's design description: the project's, with the patched
sources in the ECO's folder and the ECO's own bench runs added."""
import argparse
import json

parser = argparse.ArgumentParser()
parser.add_argument("--design", required=True)
parser.add_argument("--folder", required=True)
parser.add_argument("--runs", required=True)
parser.add_argument("--output", required=True)
args = parser.parse_args()

with open(args.design) as source:
    design = json.load(source)


def moved(path):
    if path.startswith("rtl/") or path.startswith("tb/"):
        return f"{args.folder}/{path}"
    return path


design["files"] = [moved(path) for path in design["files"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
with open(args.runs) as runs:
    extra = [line.strip() for line in runs if line.strip() and not line.startswith("#")]
for run in extra:
    if run in design["bench"]["plusargs"]:
        raise SystemExit(f"run {run} is already in {args.design}")
design["bench"]["plusargs"] += extra

with open(args.output, "w") as target:
    json.dump(design, target, indent=2)
    target.write("\n")
