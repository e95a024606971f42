#!/usr/bin/env python3
import argparse
import datetime
import hashlib
import json
import os
import re
import subprocess
import sys

DESIGNS = {"mpc_part": "part", "muang_mpc": "top"}
CORNERS = {"slow": "slow (1.08 V, 125 C), sign-off's slow_1p08V_125C parasitics",
           "typ": "typical (1.20 V, 25 C), sign-off's typ_1p20V_25C parasitics",
           "fast": "fast (1.32 V, -40 C; memories -55 C), sign-off's fast_1p32V_m40C parasitics"}
KINDS = [
    (r"^(?P<design>\w+)\.gds$", "GDS, merged with every cell it places"),
    (r"^(?P<design>\w+)\.lef$", "LEF abstract with pins, obstructions and supply pins"),
    (r"^(?P<design>\w+)_(?P<corner>slow|typ|fast)\.lib$", "Liberty timing view on sign-off's parasitics"),
    (r"^(?P<design>\w+)_pg\.v$", "netlist with supply pins and every physical cell"),
    (r"^(?P<design>\w+)\.v$", "logical netlist without supply pins, fill or decap cells"),
    (r"^(?P<design>\w+)_(?P<corner>slow|typ|fast)\.spef$", "sign-off's parasitics, copied"),
    (r"^(?P<design>\w+)_(?P<mode>func|shift|capture|bist)_(?P<corner>slow|typ|fast)\.sdc$",
     "constraints on sign-off's parasitics"),
    (r"^(?P<design>\w+)_(?P<corner>slow|typ|fast)\.sdf$", "the timed simulations' SDF, copied"),
]


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def commit():
    head = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True).stdout.strip()
    changes = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], capture_output=True, text=True).stdout
    return head + (" dirty" if changes.strip() else "")


def table(headers, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(headers, *rows)]
    line = lambda cells: "  ".join(str(cell).ljust(width) for cell, width in zip(cells, widths)).rstrip()
    return "\n".join([line(headers), line(["-" * width for width in widths])] + [line(row) for row in rows])


def main():
    parser = argparse.ArgumentParser(description="manifest of the hand-off folder")
    parser.add_argument("--folder", required=True)
    parser.add_argument("--run", required=True)
    parser.add_argument("--readback", type=int, required=True)
    parser.add_argument("--inputs", required=True)
    parser.add_argument("--layout", action="append", default=[], help="LEVEL=FOLDER, the folder of a level's routed layout")
    args = parser.parse_args()
    layouts = dict(entry.split("=", 1) for entry in args.layout)
    missing = [level for level in DESIGNS.values() if level not in layouts]
    if missing:
        parser.error("no --layout given for %s" % " ".join(missing))
    work = os.path.join(args.folder, "work")
    failures = []

    # the layouts must be those that the views were made from
    inputs = []
    snapshot = dict(line.split()[::-1] for line in open(os.path.join(work, "inputs.sha256")))
    for path in args.inputs.split():
        digest = sha256(path)
        inputs.append({"path": path, "sha256": digest})
        if snapshot.get(path) != digest:
            failures.append("%s changed while the views were made" % path)

    files = []
    for design in DESIGNS:
        for name in sorted(os.listdir(os.path.join(args.folder, design))):
            entry = {"file": "%s/%s" % (design, name), "level": DESIGNS[design], "design": design}
            for pattern, kind in KINDS:
                match = re.match(pattern, name)
                if match and match.group("design") == design:
                    entry["kind"] = kind
                    entry.update({key: value for key, value in match.groupdict().items() if key != "design" and value})
                    break
            else:
                failures.append("%s/%s is no known view" % (design, name))
                continue
            path = os.path.join(args.folder, design, name)
            entry["bytes"] = os.path.getsize(path)
            entry["sha256"] = sha256(path)
            files.append(entry)

    # the partition's views that the top was built against
    built = os.path.join(layouts["part"], "views")
    built_views = []
    for name in ["mpc_part.lef"] + ["mpc_part_%s.lib" % corner for corner in CORNERS]:
        path = os.path.join(built, name)
        same = os.path.exists(path) and sha256(path) == sha256(os.path.join(args.folder, "mpc_part", name))
        built_views.append({"file": name, "same_as_handoff": same})

    budgets = []
    for name in sorted(os.listdir(os.path.join(work, "budgets"))):
        budgets.append(json.load(open(os.path.join(work, "budgets", name))))
    readback_file = os.path.join(work, "readback.json")
    readback = json.load(open(readback_file)) if os.path.exists(readback_file) else {}
    if not readback:
        failures.append("no read-back summary")

    manifest = {
        "design": "muang_mpc with four mpc_part partitions",
        "run": args.run,
        "commit": commit(),
        "written_utc": datetime.datetime.now(datetime.timezone.utc).strftime("%Y-%m-%d %H:%M:%S"),
        "layouts": {design: layouts[level] for design, level in DESIGNS.items()},
        "inputs": inputs,
        "corners": CORNERS,
        "views": {
            "liberty_modes": {"mpc_part": "every mode (test controls free)",
                              "muang_mpc": "every mode (test controls free, rst_core_n timed as in shift)"},
            "liberty_notes": "written from the routed layout with sign-off's parasitics of the corner, in a "
                             "session that loads that corner alone, and without the outside driver; path "
                             "exceptions with -to or -through and delay bounds are not in the views and must be "
                             "applied from the constraints",
            "sdf": "the file of the corner that the timed simulations read (the typical one is written by the same "
                   "writer and not simulated), copied unchanged; it is written from the routed netlists and "
                   "sign-off's parasitics, without on-chip variation and with test_mode and scan_en free; the "
                   "top's is flat, with the partition's netlist and parasitics under u_part0 to u_part3; each "
                   "memory's BIST read arc carries its A_CLK read delay",
            "extraction": "every SPEF is sign-off's parasitics of its corner, copied unchanged; the Liberty "
                          "views and constraints are timed on them and the SDF is written from them; sign-off "
                          "extracts each level once with the kit's rules and scales the capacitance of the slow "
                          "and fast corners",
            "constraints": "one file per mode and corner; port budgets are written as numbers that add the clock "
                           "arrival at the register nearest the mean arrival of each clock (the reference below)",
            "budget_credit": "the project's constraints time a port against that register's clock pin, and the timer "
                             "credits the clock path that the port's path shares with it; each written delay carries "
                             "the least credit among the port's ten worst paths, and is rounded to 0.1 ps on the "
                             "tight side",
        },
        "partition_views_as_built": built_views,
        "files": files,
        "budgets": budgets,
        "readback": {"status": "passed" if args.readback == 0 else "failed",
                     "results": len(readback.get("results", [])),
                     "failed": [result for result in readback.get("results", []) if not result["passed"]],
                     "expected_warnings": readback.get("expected_warnings", {})},
        "comparison": readback.get("comparison", {}),
        "port_slack": readback.get("port_slack", {}),
        "sdf": readback.get("sdf", {}),
        "sources": readback.get("sources", {}),
        "failures": failures,
    }
    with open(os.path.join(args.folder, "manifest.json"), "w") as handle:
        json.dump(manifest, handle, indent=1)

    text = ["Muang-MPC hand-off views", "",
            "run %s, commit %s, written %s UTC" % (args.run, manifest["commit"], manifest["written_utc"]),
            "read-back %s, %d results" % (manifest["readback"]["status"], manifest["readback"]["results"]), ""]
    text += [table(["design", "routed layout from"], list(manifest["layouts"].items())), ""]
    text += [table(["input read", "sha256"], [[entry["path"], entry["sha256"]] for entry in inputs]), ""]
    rows = []
    for design, corners in readback.get("sources", {}).items():
        for corner, entry in corners.items():
            for kind in ("spef", "sdf"):
                if kind in entry:
                    same = entry[kind].get("same", not entry[kind].get("problems"))
                    rows.append([design, corner, entry[kind]["file"], entry[kind]["source"], "yes" if same else "no"])
    if rows:
        text += ["Where the SPEF and SDF come from: sign-off's parasitics and the timed simulations' SDF, compared "
                 "byte for byte, each SDF also by its stamp of the netlists and parasitics it was written from", "",
                 table(["design", "corner", "file", "copy of", "same"], rows), ""]
    text += [table(["file", "level", "corner", "mode", "bytes", "sha256", "contents"],
                   [[entry["file"], entry["level"], entry.get("corner", "-"), entry.get("mode", "-"), entry["bytes"],
                     entry["sha256"], entry["kind"]] for entry in files]), ""]
    text += ["Corners", ""] + ["%s: %s" % item for item in CORNERS.items()] + [""]
    text += ["Views", ""] + ["%s: %s" % item for item in manifest["views"].items() if isinstance(item[1], str)]
    text += ["Liberty mode of %s: %s" % item for item in manifest["views"]["liberty_modes"].items()] + [""]
    text += ["The top was built against the partition's views from the flow's own extraction; the hand-off's "
             "Liberty views are timed on sign-off's parasitics, so they differ from those", "",
             table(["partition view the top was built against", "same as the hand-off's"],
                   [[entry["file"], "yes" if entry["same_as_handoff"] else "no"] for entry in built_views]), ""]

    rows = []
    for entry in budgets:
        for reference in entry["references"]:
            rows.append([entry["design"], entry["mode"], entry["corner"], reference["clock"], reference["reference_pin"],
                         "%.4f" % reference["early_ns"], "%.4f" % reference["late_ns"], "%.4f" % reference["mean_ns"]])
    text += ["Budget references (clock arrival in ns)", "",
             table(["design", "mode", "corner", "clock", "reference pin", "early", "late", "mean"], rows), ""]
    rows = []
    for entry in budgets:
        for budget in entry["budgets"]:
            rows.append([entry["design"], entry["mode"], entry["corner"], budget["command"].replace("set_", ""),
                         budget["side"], budget["clock"], "%.3f" % budget["budget_ns"],
                         "%+.4f" % budget["offset_ns"], "%.4f" % budget["credit_ns"], budget["written_ns"],
                         budget["ports"]])
    text += ["Port budgets: the constraint's budget plus the reference's arrival, loosened by the clock path credit "
             "and rounded on the tight side, gives the written delay", "",
             table(["design", "mode", "corner", "delay", "side", "clock", "budget", "arrival", "credit", "written",
                    "ports"], rows), ""]

    for corner, result in manifest["comparison"].get("views", {}).items():
        text += ["Timing view of muang_mpc against its routed netlist, %s corner, test controls free" % corner, "",
                 "%d port paths compared; limit 2%% of the view's value or 10 ps, whichever is larger" % result["arcs_compared"]]
        rows = [[name, group["paths"], "%+.4f" % group["worst_difference_ns"], "%.2f%%" % (100 * group["worst_share"])]
                for name, group in sorted(result["groups"].items())]
        text += ["", table(["ports side clock", "paths", "worst difference (ns)", "worst share"], rows), ""]
        if result["clock_pin_arcs_not_compared"]:
            text += ["clock pin arcs, no port paths, not compared: " + ", ".join(result["clock_pin_arcs_not_compared"])]
        if result["static_control_arcs_not_compared"]:
            text += ["arcs of test_mode, static, not compared: " + ", ".join(result["static_control_arcs_not_compared"])]
        if result["hold_arcs_false_in_constraints"]:
            text += ["hold arcs false in the constraints: " + ", ".join(result["hold_arcs_false_in_constraints"])]
        text += ["problem: " + problem for problem in result["problems"]] + [""]
    rows = []
    for mode, corners in manifest["comparison"].items():
        if mode == "views":
            continue
        for corner, result in corners.items():
            most = result["most_pessimistic"]
            rows.append([mode, corner, result["arcs_compared"],
                         "-" if most is None else "%.4f" % most["pessimism_ns"],
                         "-" if most is None else "%s %s %s" % (most["port"], most["side"], most["clock"]),
                         len(result["view_paths_not_timed_in_mode"]), len(result["problems"])])
    if rows:
        text += ["Timing view of muang_mpc against its routed netlist in each mode (ns): the view may be nowhere "
                 "more optimistic than 2% or 10 ps", "",
                 table(["mode", "corner", "port paths", "view pessimistic by", "at", "view paths not timed",
                        "problems"], rows), ""]
        text += ["problem %s %s: %s" % (mode, corner, problem) for mode, corners in manifest["comparison"].items()
                 if mode != "views" for corner, result in corners.items() for problem in result["problems"]]
    rows = []
    for design, corners in manifest["sdf"].items():
        for corner, result in corners.items():
            worst = result["worst"]
            rows.append([design, corner, result["design"], "%s V, %s C" % (result["voltage"], result["temperature"]),
                         "%d of %d" % (result["instances"], result["timed_instances"]), result["arcs"],
                         "-" if worst is None else "%.6f" % abs(worst["difference_ns"]),
                         "%.4f" % result["tolerance_ns"], len(result["problems"])])
    if rows:
        text += ["SDF read back against the timer on the hand-off netlist and parasitics: the arcs along the worst "
                 "paths of %s at the top and %s in the partition" % (
                     ", ".join(next(iter(manifest["sdf"].get("muang_mpc", {}).values()), {}).get("points", [])),
                     ", ".join(next(iter(manifest["sdf"].get("mpc_part", {}).values()), {}).get("points", []))), "",
                 table(["design", "corner", "names", "conditions", "instances", "arcs", "most apart (ns)", "limit",
                        "problems"], rows), ""]
        text += ["problem sdf %s %s: %s" % (design, corner, problem) for design, corners in manifest["sdf"].items()
                 for corner, result in corners.items() for problem in result["problems"]]
    rows = []
    for design, modes in manifest["port_slack"].items():
        for mode, corners in modes.items():
            for corner, result in corners.items():
                optimistic, pessimistic = result["most_optimistic"], result["most_pessimistic"]
                if optimistic is None:
                    rows.append([design, mode, corner, result["check"], 0] + ["-"] * 6)
                    continue
                rows.append([design, mode, corner, result["check"], result["ports_compared"],
                             "%+.5f" % (round(optimistic["value_ns"], 5) + 0.0), optimistic["port"],
                             "%+.5f" % (round(pessimistic["value_ns"], 5) + 0.0), pessimistic["port"],
                             "%.4f" % pessimistic["credit_ns"], "%.4f" % pessimistic["bound_ns"]])
    if rows:
        text += ["Port slack under the hand-off constraints against the project's (ns)", "",
                 "worst slack of each port under both, with the same parasitics; the hand-off may be nowhere "
                 "optimistic, and at most 1 ps pessimistic; the credit is that of the project's worst path at the "
                 "most pessimistic port", "",
                 table(["design", "mode", "corner", "check", "ports", "optimism", "at", "pessimism", "at",
                        "credit there", "pessimism limit"], rows), ""]
        problems = ["problem %s %s %s: %s" % (design, mode, corner, problem)
                    for design, modes in manifest["port_slack"].items() for mode, corners in modes.items()
                    for corner, result in corners.items() for problem in result["problems"]]
        text += problems + ([""] if problems else [])
    text += ["Expected warnings of the read-back", ""]
    text += ["%d times: %s" % (count, reason) for reason, count in manifest["readback"]["expected_warnings"].items()]
    text += [""] + ["FAIL %s: %s" % (result["rule"], result["detail"]) for result in manifest["readback"]["failed"]]
    text += ["FAIL manifest: " + failure for failure in failures]
    with open(os.path.join(args.folder, "manifest.txt"), "w") as handle:
        handle.write("\n".join(text).rstrip() + "\n")

    for failure in failures:
        print("FAIL manifest: " + failure)
    print("manifest: %d files in %s" % (len(files), os.path.join(args.folder, "manifest.txt")))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
