#!/usr/bin/env python3
import argparse
import csv
import hashlib
import json
import os
import re
import shlex
import subprocess
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
from sdf_reader import SdfError, read_sdf, sdf_number, sdf_plain  # noqa: E402

DESIGNS = {"part": "mpc_part", "top": "muang_mpc"}
PARTITIONS = ["u_part0", "u_part1", "u_part2", "u_part3"]
CORNERS = ["slow", "typ", "fast"]
MODES = ["func", "shift", "capture", "bist"]

MESSAGE = re.compile(r"^\s*(\[(WARNING|ERROR|CRITICAL)\b|(Error|ERROR|Warning|WARNING)\b)")

# clock pin arcs describe the clock, not a port path
CLOCK_ARCS = {"min_pulse_width", "minimum_period", "max_clock_tree_path", "min_clock_tree_path"}
PORT_ARCS = {
    "setup_rising": ("max", "rise"), "setup_falling": ("max", "fall"),
    "hold_rising": ("min", "rise"), "hold_falling": ("min", "fall"),
    "recovery_rising": ("max", "rise"), "recovery_falling": ("max", "fall"),
    "removal_rising": ("min", "rise"), "removal_falling": ("min", "fall"),
    "rising_edge": (None, "rise"), "falling_edge": (None, "fall"),
}
TOLERANCE_NS = 0.010
TOLERANCE_SHARE = 0.02

# test_mode is static on the tester and has no input delay in any mode, so
# its arcs in the top's view are listed and not compared
STATIC_CONTROLS = {"test_mode"}
TEST_CONTROLS = ("test_mode", "scan_en")

# port slack under the hand-off constraints against the project's: setup at
# slow, hold at fast; the hand-off file carries the clock path credit, so it
# may differ only by its rounding to 0.1 ps on the tight side
SLACK_SIDES = {"slow": "max", "fast": "min"}
OPTIMISM_LIMIT_NS = 0.0
PESSIMISM_LIMIT_NS = 0.001

# SDF: the corner's supply and temperature, the points whose worst paths
# give the arcs that are compared with the timer, and the agreement allowed,
# half the last digit of the file's four decimals and the timer's rounding
SDF_CONDITIONS = {"slow": (1.08, 125.0), "typ": (1.20, 25.0), "fast": (1.32, -40.0)}
SDF_POINTS = {
    "part": ["cfg_rdata[18]", "bist_idle", "est_valid", "dump_data[0]", "mdl_rsp_data[0]"],
    "top": ["est_valid", "ring_out_data[14]", "tdo", "dump0_data[0]", "u_part0/nco_valid", "u_part3/est_data[0]"],
}
SDF_TOLERANCE_NS = 0.0001

# sign-off's names of the corners, one SPEF each in its parasitics folder
SIGNOFF_CORNERS = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}


class Check:
    def __init__(self, args):
        self.args = args
        self.pnr = shlex.split(args.pnr)
        self.klayout = shlex.split(args.klayout)
        self.results = []
        self.comparison = {}
        self.port_slack = {}
        self.sdf_summary = {}
        self.sources = {}
        self.digests = {}
        self.allowed = {}
        self.expected = []
        for line in open(args.expected):
            if line.strip() and not line.startswith("#"):
                pattern, reason = line.rstrip("\n").split("\t")
                self.expected.append((pattern, reason))
        os.makedirs(os.path.join(args.work, "logs"), exist_ok=True)

    def result(self, rule, ok, detail):
        print("%s %s: %s" % ("PASS" if ok else "FAIL", rule, detail))
        self.results.append({"rule": rule, "passed": bool(ok), "detail": detail})

    def view(self, level, name):
        relative = "%s/%s" % (DESIGNS[level], name)
        return self.args.replace.get(relative, os.path.join(self.args.folder, relative))

    def run(self, name, command, environment):
        log = os.path.join(self.args.work, "logs", name + ".log")
        env = dict(os.environ)
        env.update(environment)
        with open(log, "w") as handle:
            status = subprocess.run(command, env=env, stdout=handle, stderr=subprocess.STDOUT).returncode
        text = open(log).read()
        for line in dict.fromkeys(text.splitlines()):
            if not MESSAGE.match(line):
                continue
            reasons = [reason for pattern, reason in self.expected if re.search(pattern, line)]
            if reasons:
                self.allowed.setdefault(reasons[0], 0)
                self.allowed[reasons[0]] += 1
            else:
                self.result("messages " + name, False, "unexpected: " + line.strip())
        if status != 0 and not re.search(r"^(PASS|FAIL) ", text, re.M):
            self.result("session " + name, False, "ended with status %d and no result, see %s" % (status, log))
        return status, text

    def libs(self, level, corner):
        key = corner.upper()
        libs = os.environ["LIB_" + key].split() + os.environ["%s_MACRO_LIBS_%s" % (level.upper(), key)].split()
        if level == "top":
            libs.append(self.view("part", "mpc_part_%s.lib" % corner))
        return libs

    def digest(self, path):
        key = os.path.realpath(path)
        if key not in self.digests:
            digest = hashlib.sha256()
            with open(path, "rb") as handle:
                for block in iter(lambda: handle.read(1 << 20), b""):
                    digest.update(block)
            self.digests[key] = digest.hexdigest()
        return self.digests[key]

    def signoff_spef(self, level, corner):
        return os.path.join(self.args.signoff[level], "parasitics", SIGNOFF_CORNERS[corner] + ".spef")

    # each SPEF is sign-off's of its corner, unchanged, and each SDF is the
    # file that the timed simulations read, whose stamp names the routed
    # netlists and sign-off's SPEFs that it was written from
    def source(self, level, corner):
        design = DESIGNS[level]
        label = "%s %s" % (design, corner)
        entry = self.sources.setdefault(design, {}).setdefault(corner, {})
        levels = ["part", "top"] if level == "top" else ["part"]
        missing = [name for name in levels if name not in self.args.signoff or name not in self.args.layout]
        if missing or not self.args.timed_sdf:
            for rule in ("spef source ", "sdf source "):
                self.result(rule + label, False, "no sign-off folder, layout or timed SDF folder given for %s"
                            % " ".join(missing or levels))
            return

        spef = self.view(level, "%s_%s.spef" % (design, corner))
        signoff = self.signoff_spef(level, corner)
        try:
            same = self.digest(spef) == self.digest(signoff)
            detail = "%s %s sign-off's %s (sha256 %s)" % (
                os.path.basename(spef), "is" if same else "differs from", signoff, self.digest(signoff)[:16])
        except OSError as error:
            same, detail = False, "cannot be compared: %s" % error
        entry["spef"] = {"file": os.path.basename(spef), "source": signoff, "same": same}
        self.result("spef source " + label, same, detail)

        sdf = self.view(level, "%s_%s.sdf" % (design, corner))
        timed = os.path.join(self.args.timed_sdf, "%s_%s.sdf" % (design, corner))
        stamp = timed[:-len(".sdf")] + ".stamp"
        problems = []
        try:
            if self.digest(sdf) != self.digest(timed):
                problems.append("differs from the timed runs' %s" % timed)
            stamped = {line.split()[0] for line in open(stamp) if re.match(r"^[0-9a-f]{64}\s", line)}
            written_from = [("netlist", os.path.join(self.args.layout[name], "final.v")) for name in levels]
            written_from += [("sign-off parasitics", self.signoff_spef(name, corner)) for name in levels]
            for what, path in written_from:
                if self.digest(path) not in stamped:
                    problems.append("%s was not written from the %s %s, by its stamp" % (timed, what, path))
        except OSError as error:
            problems.append("cannot be compared: %s" % error)
        entry["sdf"] = {"file": os.path.basename(sdf), "source": timed, "stamp": stamp, "problems": problems}
        self.result("sdf source " + label, not problems, "%s is the timed runs' %s, written from %s" % (
            os.path.basename(sdf), timed, " and ".join(os.path.basename(self.signoff_spef(name, corner))
                                                      + " of " + DESIGNS[name] for name in levels))
                    if not problems else "%s: %s" % (os.path.basename(sdf), "; ".join(problems)))

    # outline, pins and layers
    def layout(self, level):
        design = DESIGNS[level]
        lefs = os.environ[level.upper() + "_MACRO_LEFS"].split()
        if level == "top":
            lefs.append(self.view("part", "mpc_part.lef"))
        status, text = self.run("layout_" + design, self.pnr + ["checks/handoff_layout.tcl"], {
            "CHECK_DESIGN": design, "CHECK_LEFS": " ".join(lefs),
            "CHECK_ABSTRACT": self.view(level, design + ".lef"),
            "CHECK_DEF": os.path.join(self.args.layout[level], "final.def")})
        self.echo(text)
        return re.search(r"^size: (\S+) (\S+)$", text, re.M)

    def gds(self, level, size, part_size):
        design = DESIGNS[level]
        blocks = "mpc_part=%sx%s" % part_size if level == "top" else ""
        status, text = self.run("gds_" + design, self.klayout + [
            "-b", "-r", "checks/handoff_gds.py", "-rd", "gds=" + self.view(level, design + ".gds"),
            "-rd", "design=" + design, "-rd", "size=%sx%s" % size, "-rd", "blocks=" + blocks,
            "-rd", "allow_empty=" + self.args.allow_empty], {})
        self.echo(text)
        if status != 0 and "FAIL" not in text:
            self.result("gds " + design, False, "the GDS check ended with status %d" % status)

    def echo(self, text):
        for line in text.splitlines():
            match = re.match(r"^(PASS|FAIL) (.+?): (.*)$", line)
            if match:
                self.result(match.group(2), match.group(1) == "PASS", match.group(3))
            elif line.startswith("NOTE "):
                print(line)

    # ports of the netlists and the timing views
    def ports(self, level):
        design = DESIGNS[level]
        logical = open(self.view(level, design + ".v")).read()
        supplied = open(self.view(level, design + "_pg.v")).read()
        netlist_ports = module_ports(logical, design)
        supply_ports = module_ports(supplied, design)
        extra = sorted(set(supply_ports) - set(netlist_ports))
        self.result("netlists %s" % design, extra == ["VDD", "VSS"] and not re.search(r"\bsg13g2_(fill|decap)_\d", logical)
                    and re.search(r"\bsg13g2_fill_\d", supplied) is not None,
                    "%d ports, the supply netlist adds %s, fill and decap cells only in the supply netlist"
                    % (len(netlist_ports), " ".join(extra)))
        for corner in CORNERS:
            lib_ports = liberty_ports(open(self.view(level, "%s_%s.lib" % (design, corner))).read(), design)
            differ = sorted(name for name in set(lib_ports) | set(netlist_ports)
                            if lib_ports.get(name) != netlist_ports.get(name))
            self.result("liberty pins %s %s" % (design, corner), not differ,
                        "%d pins, %d differ from the netlist's ports %s" % (len(lib_ports), len(differ), " ".join(differ[:5])))

    def constraints(self, level, corner, mode):
        design = DESIGNS[level]
        sdc = self.view(level, "%s_%s_%s.sdc" % (design, mode, corner))
        text = open(sdc).read()
        outside = re.findall(r"^\s*(source\b.*|.*(/opt/|constraints/|at_mean_arrival|-reference_pin).*)$", text, re.M)
        self.result("self-contained %s %s %s" % (design, mode, corner), not outside,
                    "%d lines read other files or the sign-off helper %s" % (len(outside), " ".join(o[0] for o in outside[:2])))
        status, output = self.run("timing_%s_%s_%s" % (design, mode, corner), self.pnr + ["checks/handoff_timing.tcl"], {
            "CHECK_DESIGN": design, "CHECK_MODE": mode, "CHECK_CORNER": corner,
            "CHECK_LIBS": " ".join(self.libs(level, corner)), "CHECK_NETLIST": self.view(level, design + ".v"),
            "CHECK_SPEF": self.view(level, "%s_%s.spef" % (design, corner)), "CHECK_SDC": sdc})
        self.echo(output)

    # the top's timing view against its routed netlist, under the same
    # constraints: in the setting the view was written in, every arc within
    # 2% or 10 ps both ways; in each mode, no routed path without an arc and
    # no arc more optimistic than that, the view being the union of the modes
    def compare(self, corner, mode=None):
        design = DESIGNS["top"]
        work = os.path.join(self.args.work, "compare")
        os.makedirs(work, exist_ok=True)
        setting = mode or "views"
        sdc_text = open(self.view("top", "%s_%s_%s.sdc" % (design, mode or "shift", corner))).read()
        if mode is None:
            sdc_text = free_controls(sdc_text)
        sdc = os.path.join(work, "%s_%s_%s.sdc" % (design, setting, corner))
        open(sdc, "w").write(comparison_constraints(sdc_text))
        wrapper = os.path.join(work, design + "_model.v")
        open(wrapper, "w").write(model_wrapper(open(self.view("top", design + ".v")).read(), design))
        library = self.view("top", "%s_%s.lib" % (design, corner))
        rule = "compare %s %s%s" % (design, mode + " " if mode else "", corner)

        records = {}
        for side, environment in (
                ("routed", {"CHECK_LIBS": " ".join(self.libs("top", corner)),
                            "CHECK_NETLISTS": self.view("top", design + ".v"), "CHECK_TOP": design,
                            "CHECK_SPEF": self.view("top", "%s_%s.spef" % (design, corner))}),
                ("model", {"CHECK_LIBS": " ".join(os.environ["LIB_" + corner.upper()].split() + [library]),
                           "CHECK_NETLISTS": wrapper, "CHECK_TOP": design + "_model", "CHECK_SPEF": ""})):
            table = os.path.join(work, "%s_%s_%s.tsv" % (side, setting, corner))
            environment.update({"CHECK_SDC": sdc, "CHECK_PORTS_OUT": table})
            if os.path.exists(table):
                os.remove(table)
            status, text = self.run("compare_%s_%s_%s" % (side, setting, corner), self.pnr + ["checks/handoff_ports.tcl"],
                                    environment)
            if status != 0 or not os.path.exists(table):
                self.result(rule, False, "the %s session wrote no table" % side)
                return
            records[side] = {(row["port"], row["side"], row["clock"], row["edge"]): row
                             for row in csv.DictReader(open(table), delimiter="\t")}

        arcs, clock_arcs, other = liberty_arcs(open(library).read(), design)
        problems = []
        static = sorted("%s %s %s %s" % key for key in arcs if key[0] in STATIC_CONTROLS)
        static += sorted("%s %s from %s" % (name, kind, related) for name, kind, related in other
                         if related in STATIC_CONTROLS)
        odd = [key for key in records["routed"] if records["routed"][key]["value_ns"] in ("through", "unclocked")]
        odd += [key for key in records["model"] if records["model"][key]["value_ns"] in ("through", "unclocked")]
        for key in sorted(set(odd)):
            problems.append("%s %s: a path that no setup, hold or clock-to-output arc describes" % (key[0], key[1]))
        for name, kind, related in other:
            if related not in STATIC_CONTROLS:
                problems.append("%s: a %s arc, which this comparison cannot time exactly" % (name, kind))
        only_routed = sorted(set(records["routed"]) - set(records["model"]) - set(odd))
        only_model = sorted(set(records["model"]) - set(records["routed"]) - set(odd))
        for key in only_routed:
            problems.append("%s %s %s %s: a routed path without an arc in the view" % key)
        if mode is None:
            for key in only_model:
                problems.append("%s %s %s %s: an arc of the view without a routed path" % key)
        holds_false = re.search(r"^set_false_path -hold\b", sdc_text, re.M) is not None
        unused = []
        for key in sorted(set(arcs) - set(records["model"])):
            if key[0] in STATIC_CONTROLS:
                continue
            if holds_false and arcs[key].startswith(("hold_", "removal_")):
                unused.append(key)
            elif mode is None:
                problems.append("%s %s %s %s: an arc of the view that no path of the model exercises" % key)

        rows = []
        for key in sorted(set(records["routed"]) & set(records["model"]) - set(odd)):
            model = float(records["model"][key]["value_ns"])
            routed = float(records["routed"][key]["value_ns"])
            difference = routed - model
            limit = max(TOLERANCE_NS, TOLERANCE_SHARE * abs(model))
            # the view is pessimistic where it asks more setup or hold of an
            # input, or gives an output later on the max side and earlier on
            # the min side
            early_output = records["model"][key]["direction"] == "output" and key[1] == "min"
            pessimism = difference if early_output else -difference
            rows.append({"port": key[0], "side": key[1], "clock": key[2], "edge": key[3],
                         "model_ns": round(model, 5), "routed_ns": round(routed, 5),
                         "difference_ns": round(difference, 5), "pessimism_ns": round(pessimism, 5),
                         "limit_ns": round(limit, 5)})
            if (abs(difference) if mode is None else -pessimism) > limit:
                problems.append("%s %s %s %s: view %.4f ns, routed %.4f ns, difference %.4f ns over %.4f ns"
                                % (key + (model, routed, difference, limit)))
        with open(os.path.join(work, "arcs_%s_%s.tsv" % (setting, corner)), "w") as handle:
            handle.write("port\tside\tclock\tedge\tmodel_ns\trouted_ns\tdifference_ns\tpessimism_ns\tlimit_ns\n")
            for row in rows:
                handle.write("\t".join(str(row[field]) for field in row) + "\n")
        worst = max(rows, key=lambda row: abs(row["difference_ns"]) / row["limit_ns"], default=None)
        pessimistic = max(rows, key=lambda row: row["pessimism_ns"], default=None)
        self.comparison.setdefault(setting, {})[corner] = {
            "arcs_compared": len(rows), "clock_pin_arcs_not_compared": sorted(clock_arcs),
            "static_control_arcs_not_compared": static,
            "hold_arcs_false_in_constraints": ["%s %s %s %s" % key for key in unused],
            "view_paths_not_timed_in_mode": ["%s %s %s %s" % key for key in only_model] if mode else [],
            "groups": group_rows(rows), "worst": worst, "most_pessimistic": pessimistic, "problems": problems}
        if mode is None:
            detail = "%d port paths, worst %s" % (len(rows), "none" if worst is None else
                                                  "%s %s %.4f ns against %.4f ns allowed" % (
                                                      worst["port"], worst["side"], worst["difference_ns"], worst["limit_ns"]))
        else:
            detail = "%d port paths, view pessimistic by at most %s, %d paths of the view not timed in %s" % (
                len(rows), "none" if pessimistic is None else "%.4f ns at %s %s %s" % (
                    pessimistic["pessimism_ns"], pessimistic["port"], pessimistic["side"], pessimistic["clock"]),
                len(only_model), mode)
        if problems:
            detail += "; " + "; ".join(problems[:5]) + ("; %d more" % (len(problems) - 5) if len(problems) > 5 else "")
        self.result(rule, not problems and len(rows) > 0, detail)

    # worst slack of every port, under the project's constraints on the routed
    # layout and under the hand-off file alone on the hand-off netlist
    def slack(self, level, corner, mode):
        design = DESIGNS[level]
        side = SLACK_SIDES[corner]
        work = os.path.join(self.args.work, "slack")
        os.makedirs(work, exist_ok=True)
        spef = self.view(level, "%s_%s.spef" % (design, corner))
        lefs = os.environ[level.upper() + "_MACRO_LEFS"].split()
        if level == "top":
            lefs.append(self.view("part", "mpc_part.lef"))
        rule = "port slack %s %s %s" % (design, mode, corner)

        tables = {}
        for name, environment in (
                ("project", {"CHECK_ODB": os.path.join(self.args.layout[level], "final.odb"),
                             "CHECK_LEFS": " ".join(lefs), "CHECK_SDC": self.args.constraints[level],
                             "SIGNOFF_MODE": mode, "CORNER": corner}),
                ("handoff", {"CHECK_NETLIST": self.view(level, design + ".v"),
                             "CHECK_SDC": self.view(level, "%s_%s_%s.sdc" % (design, mode, corner))})):
            table = os.path.join(work, "%s_%s_%s_%s.tsv" % (design, mode, corner, name))
            if os.path.exists(table):
                os.remove(table)
            environment.update({"CHECK_DESIGN": design, "CHECK_SIDE": side, "CHECK_SPEF": spef,
                                "CHECK_LIBS": " ".join(self.libs(level, corner)), "CHECK_SLACK_OUT": table})
            status, text = self.run("slack_%s_%s_%s_%s" % (design, mode, corner, name),
                                    self.pnr + ["checks/handoff_slack.tcl"], environment)
            if status != 0 or not os.path.exists(table):
                self.result(rule, False, "the %s session wrote no table" % name)
                return
            tables[name] = list(csv.DictReader(open(table), delimiter="\t"))

        spreads = {row["clock"]: float(row["value_ns"]) for row in tables["project"] if row["kind"] == "clock"}
        project, handoff = ({row["name"]: row for row in tables[name] if row["kind"] == "port"}
                            for name in ("project", "handoff"))
        problems = []
        rows = []
        untimed = 0
        for port in sorted(set(project) | set(handoff)):
            ours, theirs = project.get(port), handoff.get(port)
            if ours is None or theirs is None:
                problems.append((1.0, "%s: only the %s session has the port" % (port, "project" if theirs is None else "hand-off")))
                continue
            timed = (ours["value_ns"] != "untimed", theirs["value_ns"] != "untimed")
            if timed == (False, False):
                untimed += 1
                continue
            if timed != (True, True):
                problems.append((1.0, "%s %s: timed only under the %s constraints"
                                 % (port, ours["direction"], "project's" if timed[0] else "hand-off")))
                continue
            if ours["clock"] != theirs["clock"]:
                problems.append((1.0, "%s %s: worst path on %s under the project's constraints, on %s under the hand-off's"
                                 % (port, ours["direction"], ours["clock"], theirs["clock"])))
                continue
            difference = float(theirs["value_ns"]) - float(ours["value_ns"])
            bound = PESSIMISM_LIMIT_NS
            rows.append({"port": port, "direction": ours["direction"], "clock": ours["clock"],
                         "project_ns": float(ours["value_ns"]), "handoff_ns": float(theirs["value_ns"]),
                         "optimism_ns": round(difference, 6), "credit_ns": abs(float(ours["credit_ns"])),
                         "pessimism_bound_ns": round(bound, 5), "project_pin": ours["pin"], "handoff_pin": theirs["pin"]})
            if difference > OPTIMISM_LIMIT_NS:
                problems.append((difference, "%s %s: hand-off %.5f ns, project %.5f ns, %.5f ns optimistic over %.3f ns"
                                 % (port, ours["direction"], float(theirs["value_ns"]), float(ours["value_ns"]),
                                    difference, OPTIMISM_LIMIT_NS)))
            elif -difference > bound:
                problems.append((-difference, "%s %s: hand-off %.5f ns, project %.5f ns, %.5f ns pessimistic over %.3f ns"
                                 % (port, ours["direction"], float(theirs["value_ns"]), float(ours["value_ns"]),
                                    -difference, bound)))

        with open(os.path.join(work, "%s_%s_%s.tsv" % (design, mode, corner)), "w") as handle:
            fields = list(rows[0]) if rows else ["port"]
            handle.write("\t".join(fields) + "\n")
            for row in rows:
                handle.write("\t".join(str(row[field]) for field in fields) + "\n")
        optimistic = max(rows, key=lambda row: row["optimism_ns"], default=None)
        pessimistic = min(rows, key=lambda row: row["optimism_ns"], default=None)
        summary = {"check": "setup" if side == "max" else "hold", "ports_compared": len(rows),
                   "ports_untimed_in_both": untimed, "optimism_limit_ns": OPTIMISM_LIMIT_NS,
                   "pessimism_limit_ns": PESSIMISM_LIMIT_NS,
                   "clock_spread_ns": spreads, "problems": [problem for _, problem in sorted(problems, reverse=True)]}
        for key, row, sign in (("most_optimistic", optimistic, 1), ("most_pessimistic", pessimistic, -1)):
            summary[key] = None if row is None else {
                "port": row["port"], "direction": row["direction"], "clock": row["clock"],
                "value_ns": round(sign * row["optimism_ns"], 5), "project_slack_ns": row["project_ns"],
                "handoff_slack_ns": row["handoff_ns"], "credit_ns": row["credit_ns"], "bound_ns": row["pessimism_bound_ns"]}
        self.port_slack.setdefault(design, {}).setdefault(mode, {})[corner] = summary

        detail = "%d ports, %d untimed under both" % (len(rows), untimed)
        if rows:
            detail += "; hand-off optimism at most %.5f ns at %s (limit %.3f ns), pessimism at most %.5f ns at %s (limit %.3f ns)" % (
                round(optimistic["optimism_ns"], 5) + 0.0, optimistic["port"], OPTIMISM_LIMIT_NS,
                round(-pessimistic["optimism_ns"], 5) + 0.0, pessimistic["port"], PESSIMISM_LIMIT_NS)
        if problems:
            listed = summary["problems"]
            detail += "; " + "; ".join(listed[:5]) + ("; %d more" % (len(listed) - 5) if len(listed) > 5 else "")
        self.result(rule, not problems and len(rows) > 0, detail)

    # a corner's SDF: it parses, names the design and the corner, holds every
    # instance of the netlist that has timing arcs with its cell, and gives
    # the arcs along the worst paths of some named points the delays that
    # the timer gives on the hand-off netlist and parasitics
    def sdf(self, level, corner):
        design = DESIGNS[level]
        work = os.path.join(self.args.work, "sdf")
        os.makedirs(work, exist_ok=True)
        label = "%s %s" % (design, corner)
        netlists = [self.view(level, design + ".v")]
        block_spefs = []
        if level == "top":
            netlists.insert(0, self.view("part", "mpc_part.v"))
            for name in PARTITIONS:
                block_spefs += [name, self.view("part", "mpc_part_%s.spef" % corner)]
        instances_table = os.path.join(work, "%s_%s_instances.tsv" % (design, corner))
        arcs_table = os.path.join(work, "%s_%s_arcs.tsv" % (design, corner))
        for table in (instances_table, arcs_table):
            if os.path.exists(table):
                os.remove(table)
        key = corner.upper()
        libs = os.environ["LIB_" + key].split() + os.environ["PART_MACRO_LIBS_" + key].split()
        if level == "top":
            libs += os.environ["TOP_MACRO_LIBS_" + key].split()
        status, text = self.run("sdf_%s_%s" % (design, corner), self.pnr + ["checks/handoff_sdf.tcl"], {
            "CHECK_DESIGN": design, "CHECK_LIBS": " ".join(libs), "CHECK_NETLISTS": " ".join(netlists),
            "CHECK_SPEF": self.view(level, "%s_%s.spef" % (design, corner)), "CHECK_BLOCK_SPEFS": " ".join(block_spefs),
            "CHECK_SDC": self.view(level, "%s_func_%s.sdc" % (design, corner)),
            "CHECK_POINTS": " ".join(SDF_POINTS[level]),
            "CHECK_INSTANCES_OUT": instances_table, "CHECK_ARCS_OUT": arcs_table})
        if status != 0 or not os.path.exists(arcs_table):
            self.result("sdf timer " + label, False, "the timer session wrote no arcs, see its log")
            return
        timed = dict(sdf_plain(line).rstrip("\n").split("\t") for line in open(instances_table))
        arcs = list(csv.DictReader(open(arcs_table), delimiter="\t"))
        for row in arcs:
            for field in ("instance", "from", "to"):
                row[field] = sdf_plain(row[field])
        cells = {(row["instance"], row["from"], row["to"]) for row in arcs if row["kind"] == "cell"}
        wires = {(row["from"], row["to"]) for row in arcs if row["kind"] == "wire"}

        path = self.view(level, "%s_%s.sdf" % (design, corner))
        try:
            sdf = read_sdf(path, cells, wires)
        except (OSError, SdfError) as error:
            self.result("sdf file " + label, False, "%s does not parse: %s" % (os.path.basename(path), error))
            return
        header = sdf["header"]
        problems = []
        if header.get("DESIGN") != design:
            problems.append("names design %s" % header.get("DESIGN"))
        voltage, temperature = SDF_CONDITIONS[corner]
        named = (sdf_number(header.get("VOLTAGE")), sdf_number(header.get("TEMPERATURE")))
        if named[0] is None or named[1] is None or abs(named[0] - voltage) > 1e-6 or abs(named[1] - temperature) > 1e-6:
            problems.append("names %s V and %s C, where the %s corner is %.2f V and %.0f C"
                            % (header.get("VOLTAGE"), header.get("TEMPERATURE"), corner, voltage, temperature))
        if header.get("TIMESCALE") != "1ns":
            problems.append("has time scale %s, not 1ns" % header.get("TIMESCALE"))
        self.result("sdf file " + label, not problems,
                    "%s: SDF %s of %s, %s V, %s C, %d cells, %d IOPATH, %d INTERCONNECT and %d timing check rows%s"
                    % (os.path.basename(path), header.get("SDFVERSION"), header.get("DESIGN"), header.get("VOLTAGE"),
                       header.get("TEMPERATURE"), len(sdf["instances"]), sdf["counts"]["IOPATH"],
                       sdf["counts"]["INTERCONNECT"], sdf["counts"]["TIMINGCHECK"],
                       "; " + "; ".join(problems) if problems else ""))

        missing = sorted(set(timed) - set(sdf["instances"]))
        extra = sorted(set(sdf["instances"]) - set(timed))
        other = sorted(name for name in set(timed) & set(sdf["instances"]) if timed[name] != sdf["instances"][name])
        detail = "%d instances of the netlist with timing arcs, %d in the SDF" % (len(timed), len(sdf["instances"]))
        for count, what, names in ((len(missing), "missing from the SDF", missing),
                                   (len(extra), "in the SDF but not timed in the netlist", extra),
                                   (len(other), "of another cell in the SDF", other)):
            if count:
                detail += "; %d %s: %s" % (count, what, " ".join(names[:5]) + (" and more" if count > 5 else ""))
        self.result("sdf instances " + label, len(timed) > 0 and not (missing or extra or other), detail)

        rows = []
        problems = []
        for row in arcs:
            if row["kind"] == "cell":
                found = sdf["iopaths"].get((row["instance"], row["from"], row["to"]))
                name = "%s %s->%s" % (row["instance"], row["from"], row["to"])
            else:
                found = sdf["interconnects"].get((row["from"], row["to"]))
                name = "%s->%s" % (row["from"], row["to"])
            if found is None:
                problems.append((1.0, "%s: no %s row" % (name, "IOPATH" if row["kind"] == "cell" else "INTERCONNECT")))
                continue
            for edge in ("rise", "fall"):
                for side in ("min", "max"):
                    timer = row["%s_%s_ns" % (edge, side)]
                    value = found.get((edge, side))
                    if timer == "-":
                        continue
                    if value is None:
                        problems.append((1.0, "%s %s %s: no value in the SDF" % (name, edge, side)))
                        continue
                    difference = value - float(timer)
                    rows.append({"point": row["point"], "kind": row["kind"], "arc": name, "edge": edge, "side": side,
                                 "sdf_ns": value, "timer_ns": float(timer), "difference_ns": round(difference, 6)})
                    if abs(difference) > SDF_TOLERANCE_NS:
                        problems.append((abs(difference), "%s %s %s: SDF %.4f ns, timer %.6f ns, %.6f ns apart over %.4f ns"
                                         % (name, edge, side, value, float(timer), difference, SDF_TOLERANCE_NS)))
        with open(os.path.join(work, "%s_%s.tsv" % (design, corner)), "w") as handle:
            fields = ["point", "kind", "arc", "edge", "side", "sdf_ns", "timer_ns", "difference_ns"]
            handle.write("\t".join(fields) + "\n")
            for row in rows:
                handle.write("\t".join(str(row[field]) for field in fields) + "\n")
        worst = max(rows, key=lambda row: abs(row["difference_ns"]), default=None)
        listed = [problem for _, problem in sorted(problems, reverse=True)]
        self.sdf_summary.setdefault(design, {})[corner] = {
            "file": os.path.basename(path), "design": header.get("DESIGN"), "voltage": header.get("VOLTAGE"),
            "temperature": header.get("TEMPERATURE"), "instances": len(sdf["instances"]), "timed_instances": len(timed),
            "counts": sdf["counts"], "points": SDF_POINTS[level], "arcs": len({row["arc"] for row in rows}),
            "values": len(rows), "tolerance_ns": SDF_TOLERANCE_NS, "worst": worst, "problems": listed}
        detail = "%d values of %d arcs on the worst paths of %s" % (len(rows), len({row["arc"] for row in rows}),
                                                                     ", ".join(SDF_POINTS[level]))
        if worst:
            detail += "; at most %.6f ns apart (%s %s %s), limit %.4f ns" % (
                abs(worst["difference_ns"]), worst["arc"], worst["edge"], worst["side"], SDF_TOLERANCE_NS)
        if listed:
            detail += "; " + "; ".join(listed[:5]) + ("; %d more" % (len(listed) - 5) if len(listed) > 5 else "")
        self.result("sdf delays " + label, len(rows) > 0 and not problems, detail)


def group_rows(rows):
    groups = {}
    for row in rows:
        name = "%s %s %s" % (row["port"].split("[")[0], row["side"], row["clock"])
        entry = groups.setdefault(name, {"paths": 0, "worst_difference_ns": 0.0, "worst_share": 0.0})
        entry["paths"] += 1
        if abs(row["difference_ns"]) >= abs(entry["worst_difference_ns"]):
            entry["worst_difference_ns"] = row["difference_ns"]
        share = abs(row["difference_ns"]) / abs(row["model_ns"]) if row["model_ns"] else 0.0
        entry["worst_share"] = round(max(entry["worst_share"], share), 5)
    return groups


def module_ports(text, design):
    match = re.search(r"\bmodule\s+%s\s*\(.*?\);(.*?)\bendmodule" % re.escape(design), text, re.S)
    if not match:
        sys.exit("FAIL netlist: no module %s" % design)
    ports = {}
    for direction, width, name in re.findall(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\S+?)\s*;", match.group(1), re.M):
        name = name.lstrip("\\")
        if width:
            high, low = [int(number) for number in re.findall(r"\d+", width)]
            for bit in range(min(high, low), max(high, low) + 1):
                ports["%s[%d]" % (name, bit)] = direction
        else:
            ports[name] = direction
    return ports


def cell_text(text, design):
    start = text.find('cell ("%s")' % design)
    if start < 0:
        start = text.find("cell (%s)" % design)
    if start < 0:
        sys.exit("FAIL liberty: no cell %s" % design)
    return text[start:]


def liberty_ports(text, design):
    body = cell_text(text, design)
    return {name: direction for name, direction in
            re.findall(r'\bpin\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{\s*direction\s*:\s*(\w+)', body)}


def liberty_arcs(text, design):
    body = cell_text(text, design)
    arcs, clock_arcs, other = {}, set(), []
    pins = [(match.start(), match.group(1)) for match in re.finditer(r'\bpin\s*\(\s*"?([^")\s]+)"?\s*\)', body)]
    for index, (start, name) in enumerate(pins):
        end = pins[index + 1][0] if index + 1 < len(pins) else len(body)
        groups = re.split(r"\btiming\s*\(\s*\)\s*\{", body[start:end])[1:]
        for group in groups:
            related = re.search(r'related_pin\s*:\s*"?(\w+)"?\s*;', group)
            kind = re.search(r"timing_type\s*:\s*(\w+)\s*;", group)
            kind = kind.group(1) if kind else "combinational"
            if kind in CLOCK_ARCS:
                clock_arcs.add("%s %s" % (name, kind))
            elif kind in PORT_ARCS and related:
                side, edge = PORT_ARCS[kind]
                for each in ([side] if side else ["max", "min"]):
                    arcs[(name, each, related.group(1), edge)] = kind
            else:
                other.append((name, kind, related.group(1) if related else "-"))
    return arcs, clock_arcs, other


# the model carries no path exception with -to or -through and no delay
# bound, so both sessions leave them out; the ports count from the clock
# edge, and the view was written without the outside driver
def comparison_constraints(text):
    lines = []
    for line in text.splitlines():
        if line.startswith(("set_driving_cell", "set_max_delay", "set_min_delay")):
            continue
        if line.startswith("set_false_path") and re.search(r" -(to|through) ", line):
            continue
        if line.startswith(("set_input_delay", "set_output_delay")):
            line = re.sub(r" -?[0-9.]+ (\[get_ports)", r" 0.0 \1", line)
        lines.append(line)
    return "\n".join(lines) + "\n"


# the setting of the top's views: the shift constraints without the case
# analysis of the test controls
def free_controls(text):
    case = re.compile(r"^set_case_analysis \S+ \[get_ports \{?(%s)\}?\]$" % "|".join(TEST_CONTROLS))
    return "\n".join(line for line in text.splitlines() if not case.match(line)) + "\n"


def model_wrapper(netlist, design):
    match = re.search(r"\bmodule\s+%s\s*\((.*?)\);(.*?)\bendmodule" % re.escape(design), netlist, re.S)
    declarations = [line.strip() for line in match.group(2).splitlines()
                    if re.match(r"\s*(input|output|inout)\b", line)]
    names = [re.search(r"(\S+?)\s*;$", line).group(1) for line in declarations]
    return "\n".join(["module %s_model (%s);" % (design, ", ".join(names))]
                     + ["  " + line for line in declarations]
                     + ["  %s u_model (%s);" % (design, ", ".join(".%s(%s)" % (name, name) for name in names)),
                        "endmodule", ""])


def main():
    parser = argparse.ArgumentParser(description="read back the hand-off views")
    parser.add_argument("--folder", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--layout", action="append", default=[], help="LEVEL=FOLDER, the folder of a level's routed layout")
    parser.add_argument("--pnr", required=True)
    parser.add_argument("--klayout", required=True)
    parser.add_argument("--allow-empty", required=True)
    parser.add_argument("--expected", required=True, help="warnings that good views give, a pattern and a reason a line")
    parser.add_argument("--constraints", action="append", default=[],
                        help="LEVEL=FILE, the project's constraints of a level")
    parser.add_argument("--signoff", action="append", default=[],
                        help="LEVEL=FOLDER, sign-off's output folder of a level, with its parasitics")
    parser.add_argument("--timed-sdf", help="the folder of the timed simulations' SDF and their stamps")
    parser.add_argument("--only", default="sources,layout,ports,timing,compare,slack,sdf")
    parser.add_argument("--levels", default="part top")
    parser.add_argument("--corners", default=" ".join(CORNERS))
    parser.add_argument("--modes", default=" ".join(MODES))
    parser.add_argument("--replace", action="append", default=[],
                        help="LEVEL_DESIGN/FILE=PATH reads PATH in place of a view")
    parser.add_argument("--summary")
    args = parser.parse_args()
    args.replace = dict(entry.split("=", 1) for entry in args.replace)
    args.constraints = dict(entry.split("=", 1) for entry in args.constraints)
    args.layout = dict(entry.split("=", 1) for entry in args.layout)
    args.signoff = dict(entry.split("=", 1) for entry in args.signoff)
    steps = args.only.split(",")
    levels = args.levels.split()
    corners = args.corners.split()
    missing = [level for level in levels if level not in args.layout]
    if missing and {"layout", "slack"} & set(steps):
        parser.error("no --layout given for %s" % " ".join(missing))
    check = Check(args)

    if "sources" in steps:
        for level in levels:
            for corner in corners:
                check.source(level, corner)

    sizes = {}
    for level in levels:
        if "layout" in steps:
            size = check.layout(level)
            if size is None:
                check.result("size " + DESIGNS[level], False, "the layout session gave no size")
            else:
                sizes[level] = size.groups()
        if "ports" in steps:
            check.ports(level)
        if "timing" in steps:
            for corner in corners:
                for mode in args.modes.split():
                    check.constraints(level, corner, mode)
    if "layout" in steps:
        for level in levels:
            if level in sizes and (level == "part" or "part" in sizes):
                check.gds(level, sizes[level], sizes.get("part"))
    if "compare" in steps and "top" in levels:
        for corner in corners:
            check.compare(corner)
            for mode in args.modes.split():
                check.compare(corner, mode)
    if "slack" in steps:
        for level in levels:
            if level not in args.constraints:
                check.result("port slack " + DESIGNS[level], False, "no constraints of the project given for %s" % level)
                continue
            for corner in [corner for corner in corners if corner in SLACK_SIDES]:
                for mode in args.modes.split():
                    check.slack(level, corner, mode)

    if "sdf" in steps:
        for level in levels:
            for corner in corners:
                check.sdf(level, corner)

    for reason, count in sorted(check.allowed.items()):
        print("NOTE expected warning, %d times: %s" % (count, reason))
    failed = [result for result in check.results if not result["passed"]]
    print("read-back: %d passed, %d failed" % (len(check.results) - len(failed), len(failed)))
    if args.summary:
        with open(args.summary, "w") as handle:
            json.dump({"results": check.results, "comparison": check.comparison, "port_slack": check.port_slack,
                       "sdf": check.sdf_summary, "sources": check.sources, "expected_warnings": check.allowed}, handle, indent=1)
    sys.exit(1 if failed or not check.results else 0)


if __name__ == "__main__":
    main()
