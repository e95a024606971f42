#!/usr/bin/env python3
import argparse
import os
import re
import sys
import textwrap
from dataclasses import dataclass, field

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
from sdf_reader import SdfError, lines, plain  # noqa: E402

COND = re.compile(r"^\s*\(COND\s+\((.*)\)\s*$")
FUNCTIONS = {}

HEADER = re.compile(r"^path (.+?) \| (\w+) \| (\w+) \| (min|max) \| (\S+) \| (.+)$")
PIN = re.compile(r"^\s*(-?\d+\.\d+)\s+(-?\d+\.\d+) ([\^v]) (\S+) \((\S+)\)$")
EDGE = re.compile(r"^\s*(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+clock (\S+) \((rise|fall) edge\)$")
LATENCY = re.compile(r"^\s*(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+clock source latency$")
ARRIVAL = re.compile(r"^\s*(-?\d+\.\d+)\s+data arrival time$")
FRAME = re.compile(r"^(Startpoint: |Endpoint: |Path Group: |Path Type: |\s+\(.*\)$|\s*Delay\s+Time\s+Description$|-+$|$)")


# The SDF holds 4 decimals of a nanosecond and the reports 6, so each SDF
# value may be off by half a unit of its last place, and each of the timer's
# times by half of theirs. Nothing else is allowed.
SDF_ROUNDING = 0.00005
TIMER_ROUNDING = 0.0000005
STEP_LIMIT = SDF_ROUNDING + 2 * TIMER_ROUNDING


class Unread(Exception):
    pass


@dataclass
class Pin:
    name: str
    edge: str
    cell: str
    time: float


@dataclass
class Step:
    kind: str
    key: tuple
    source: Pin
    target: Pin
    timer: float
    sdf: float = None


@dataclass
class Path:
    kind: str
    mode: str
    corner: str
    delay: str
    start: str
    end: str
    source: str
    pins: list = field(default_factory=list)
    steps: list = field(default_factory=list)
    origin: float = None
    arrival: float = None
    total: float = None
    limit: float = None
    faults: list = field(default_factory=list)

    @property
    def name(self):
        return f"{self.kind} {self.mode} {self.corner}: {self.start} to {self.end}"


def split_pin(pin):
    if "/" not in pin:
        return "", pin
    return tuple(pin.rsplit("/", 1))


def read_report(name):
    """Paths of one session's report, each with its pins in order; the
    capture side of a check is left out."""
    paths = []
    path = None
    state = None
    for number, line in enumerate(open(name), 1):
        line = line.rstrip("\n")
        where = f"{name}:{number}"
        if path is None:
            match = HEADER.match(line)
            if not match:
                raise Unread(f"{where}: no path header in {line!r}")
            path = Path(*match.groups(), source=where)
            state = "head"
            continue
        if line == "end path":
            if len(path.pins) < 2:
                raise Unread(f"{path.source}: path {path.kind} has fewer than two pins")
            paths.append(path)
            path = None
            continue
        if state == "required":
            continue
        match = EDGE.match(line)
        if match and state == "head":
            if match.group(3) != "clk_core":
                raise Unread(f"{where}: clock {match.group(3)}, not clk_core")
            path.origin = float(match.group(2))
            state = "clock"
            continue
        match = LATENCY.match(line)
        if match and state == "clock":
            if float(match.group(1)) != 0.0:
                raise Unread(f"{where}: a source latency, which no SDF holds")
            state = "pins"
            continue
        match = PIN.match(line)
        if match and state == "pins":
            path.pins.append(Pin(match.group(4), match.group(3), match.group(5), float(match.group(2))))
            continue
        match = ARRIVAL.match(line)
        if match and state == "pins":
            if abs(float(match.group(1)) - path.pins[-1].time) > 2 * TIMER_ROUNDING:
                raise Unread(f"{where}: data arrival {match.group(1)} differs from the last pin's time")
            state = "required"
            continue
        if FRAME.match(line) and state != "pins":
            continue
        if line == "" and state == "pins":
            continue
        raise Unread(f"{where}: unread line {line!r}")
    if path is not None:
        raise Unread(f"{name}: path {path.kind} has no end")
    return paths


def make_steps(path):
    """The path as SDF entries: a wire between two pins, or an arc through one
    instance. The first step starts at the clock edge, since the SDF's first
    INTERCONNECT holds the port's driving cell, which the timer puts ahead of
    the port."""
    if path.pins[0].cell != "in":
        raise Unread(f"{path.source}: path {path.kind} starts at {path.pins[0].name}, not at an input port")
    path.arrival = path.pins[-1].time - path.origin
    previous = path.origin
    for source, target in zip(path.pins, path.pins[1:]):
        source_instance, source_port = split_pin(source.name)
        target_instance, target_port = split_pin(target.name)
        if source_instance == target_instance and source_instance != "":
            key = (target_instance, source_port, target_port)
            kind = "IOPATH"
        else:
            key = (source.name, target.name)
            kind = "INTERCONNECT"
        path.steps.append(Step(kind, key, source, target, target.time - previous))
        previous = target.time


def read_sdf(name, instances, wires):
    """IOPATH entries of the wanted instances and the wanted INTERCONNECT
    entries, with names as the timer spells them; each IOPATH keeps its cell
    type and the condition written on the line before it, if any."""
    iopaths = {}
    found = {}
    instance = None
    condition = None
    try:
        for line in lines(name):
            if line.kind == "INTERCONNECT":
                key = (plain(line.pin), plain(line.target))
                if key in wires:
                    found.setdefault(key, []).append(line.values)
            elif line.kind == "INSTANCE":
                instance = plain(line.instance)
            elif line.kind == "IOPATH" and instance in instances:
                iopaths.setdefault(instance, []).append(
                    (line.edge, line.pin, line.target, line.values, condition, line.celltype))
            match = COND.match(line.text)
            condition = match.group(1) if match else None
    except SdfError as error:
        raise Unread(str(error))
    return iopaths, found


def read_functions(names):
    """The logic function of each output pin of the cells, by cell and pin."""
    functions = {}
    for name in names:
        cell = pin = None
        for text in open(name):
            match = re.match(r'\s*cell\s*\(\s*"?([\w]+)"?\s*\)', text)
            if match:
                cell = match.group(1)
                continue
            match = re.match(r'\s*pin\s*\(\s*"?([\w]+)"?\s*\)', text)
            if match:
                pin = match.group(1)
                continue
            match = re.match(r'\s*function\s*:\s*"([^"]*)"', text)
            if match and cell is not None and pin is not None:
                functions[(cell, pin)] = match.group(1)
    return functions


def evaluate(function, values):
    """The value of a Liberty function (! * + ^ and parentheses) for the
    given pin values, or None where a pin has none."""
    tokens = re.findall(r"[A-Za-z_]\w*|[!*+^()01]", function)
    position = 0

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def peek():
        return tokens[position] if position < len(tokens) else None

    def primary():
        token = take()
        if token == "!":
            value = primary()
            return None if value is None else 1 - value
        if token == "(":
            value = level(0)
            take()
            return value
        if token in ("0", "1"):
            return int(token)
        return values.get(token)

    def combine(first, second, operator):
        if first is None or second is None:
            return None
        return {"*": first & second, "^": first ^ second, "+": first | second}[operator]

    # operators from the loosest binding to the tightest
    levels = ("+", "^", "*")

    def level(depth):
        if depth == len(levels):
            return primary()
        value = level(depth + 1)
        while peek() == levels[depth]:
            take()
            value = combine(value, level(depth + 1), levels[depth])
        return value

    return level(0)


def sense(function, pin, condition):
    """+1 where the pin's rise makes the output rise under the condition, -1
    where it makes it fall, 0 where the output does not follow it, None where
    the condition leaves it open."""
    values = {}
    for name, value in re.findall(r"(\w+)\s*==\s*1'b([01])", condition):
        values[name] = int(value)
    low = evaluate(function, {**values, pin: 0})
    high = evaluate(function, {**values, pin: 1})
    if low is None or high is None:
        return None
    return high - low


def pick(values, rise, delay):
    """The min or max figure of the rising or falling entry of one SDF value
    list, or None where that entry is empty."""
    if len(values) == 1:
        entry = values[0]
    elif len(values) == 2:
        entry = values[0] if rise else values[1]
    else:
        raise Unread(f"{len(values)} delay entries, 1 or 2 expected: {values}")
    if entry == "":
        return None
    figures = entry.split(":")
    figure = figures[0] if delay == "min" else figures[-1]
    if figure == "":
        raise Unread(f"no {delay} figure in ({entry})")
    return float(figure)


def worst(figures, delay):
    figures = [figure for figure in figures if figure is not None]
    if not figures:
        return None
    return max(figures) if delay == "max" else min(figures)


def iopath_figure(entries, pin, output, rise_in, rise_out, delay):
    figures = []
    for qualifier, source, target, values, condition, celltype in entries:
        if source != pin or target != output:
            continue
        if qualifier and (qualifier == "posedge") != rise_in:
            continue
        # a conditional entry counts only where its condition lets this edge
        # of the input give this edge of the output, as the timer's arc does
        function = FUNCTIONS.get((celltype, output))
        if condition and function:
            direction = sense(function, pin, condition)
            if direction == 0 or (direction is not None and (direction > 0) != (rise_in == rise_out)):
                continue
        figures.append(pick(values, rise_out, delay))
    return worst(figures, delay)


def compare(path, iopaths, wires):
    for step in path.steps:
        rise_in = step.source.edge == "^"
        rise_out = step.target.edge == "^"
        if step.kind == "INTERCONNECT":
            step.sdf = worst([pick(values, rise_out, path.delay) for values in wires.get(step.key, [])], path.delay)
        else:
            instance, pin, output = step.key
            entries = iopaths.get(instance, [])
            # where several conditional entries join the two pins, the timer
            # takes the worst arc, and so does the sum
            step.sdf = iopath_figure(entries, pin, output, rise_in, rise_out, path.delay)
            # the BIST port's read arc must be the copy of this one
            if pin == "A_CLK":
                copy = iopath_figure(entries, "A_BIST_CLK", output, rise_in, rise_out, path.delay)
                if copy != step.sdf:
                    path.faults.append(f"A_BIST_CLK to {output} of {instance} is {copy}, A_CLK's is {step.sdf}")
        if step.sdf is None:
            path.faults.append(f"no {'rising' if rise_out else 'falling'} {step.kind} {' '.join(step.key)}")
    path.total = sum(step.sdf for step in path.steps if step.sdf is not None)
    path.limit = len(path.steps) * SDF_ROUNDING + 2 * TIMER_ROUNDING
    if abs(path.total - path.arrival) > path.limit:
        path.faults.append(f"SDF sum {path.total:.4f} ns against the timer's {path.arrival:.6f} ns")


def beyond(path):
    return [step for step in path.steps if step.sdf is not None and abs(step.sdf - step.timer) > STEP_LIMIT]


def write_steps(paths, name):
    with open(name, "w") as handle:
        for path in paths:
            handle.write(f"path {path.name}\n")
            handle.write(f"  timer {path.arrival:.6f} ns, SDF {path.total:.4f} ns, limit {path.limit * 1000:.2f} ps\n")
            for step in path.steps:
                sdf = "none" if step.sdf is None else f"{step.sdf:.4f}"
                difference = "" if step.sdf is None else f"{(step.sdf - step.timer) * 1000:+.3f} ps"
                handle.write(f"  {step.kind:12} {step.source.name} {step.source.edge} {step.target.name} {step.target.edge}"
                             f"  timer {step.timer:.6f} SDF {sdf} {difference}\n")


def ps(value):
    return f"{value * 1000:+.2f}"


INTRODUCTION = [
    "The timed simulations read one SDF a corner for the whole block. It is written from the "
    "routed netlists, with the partition's netlist inside each ``u_partN`` of the top, "
    "from sign-off's parasitics and with the on-chip variation derates at 1. This check times named "
    "paths in the same netlists and parasitics, with the same derates and propagated clocks, at the "
    "slow and the fast corner in each mode of the constraints. For each path it adds up the SDF's "
    "IOPATH and INTERCONNECT values along the path's pins and transitions, taking the maximum values "
    "at the slow corner and the minimum values at the fast corner, as the timed runs read them. Where "
    "conditional IOPATH entries join the same two pins, the largest (slow) or smallest (fast) is "
    "taken, which is the arc that the timer takes when no constant rules one out. A conditional "
    "entry counts only where the cell's function, with the condition's pin values, lets the input's "
    "edge give the output's edge, as at an exclusive-or whose other input decides the sense.",
    "Every path starts at the ``clk_core`` port with its clock path expanded, and its arrival is "
    "counted from the clock edge. The timer puts the delay of the port's driving cell ahead of the "
    "port, and the SDF puts it into the port's INTERCONNECT, so both sums start at the edge.",
    "A path agrees when its SDF sum is within 0.05 ps for each SDF value on it, plus 0.001 ps, of "
    "the timer's arrival, which is the most that the rounding of the SDF's 4 decimals of a "
    "nanosecond and of the report's 6 can add up to. A step that differs by more than one value's "
    "rounding is listed, whether its path agrees or not. A path with a pin pair that the SDF lacks "
    "fails, and so does a memory read arc whose copy on ``A_BIST_CLK`` differs from the ``A_CLK`` arc.",
    "The paths are found by query in each session. In every mode they are the clock paths to "
    "``u_part0``'s shape and state memories and to both edges of the lockup latch ahead of its "
    "``scan_out[0]``. In func and capture the worst ``clk_core`` register path of the mode is added "
    "(setup at the slow corner, hold at the fast one), and in func the worst from ``u_part0``'s "
    "registers to the top's. In shift, chain 0 is timed where it leaves and where it enters "
    "``u_part0``. In bist the reads of ``u_part0``'s shape memory and of the top's first model memory "
    "into their collars' read registers are timed, with the clock paths to the memories' "
    "``A_BIST_CLK``.",
]

LIMITS = [
    "Only these paths are compared. The timed runs' annotation check counts the SDF's entries "
    "against the netlist, not their values, so the rest of the SDF rests on its writer. The SDF "
    "holds one set of delays for every mode, written with the test controls free. Where a mode holds "
    "``test_mode`` or ``scan_en`` constant, the timer drops the arcs from that pin, so a slew after "
    "it, and a register's clock-to-output arc under its ``SCE`` condition, can differ from the SDF. "
    "The steps above show where that happens on these paths. The INTERCONNECT values are the "
    "timer's own reduction of sign-off's parasitics, so the comparison shows that the SDF holds what "
    "the timer computed, not that the wire delays are right. The typical corner, the minimum values "
    "at the slow corner, the maximum values at the fast corner and the timing checks' limits are not "
    "compared, nor how the simulator applies the entries. The memories' timing views have no read "
    "arc from ``A_BIST_CLK``, so that arc is compared only as the copy of the ``A_CLK`` arc.",
]


def paragraphs(texts):
    lines = []
    for text in texts:
        lines += textwrap.wrap(text, 78, break_on_hyphens=False) + [""]
    return lines


def write_table(paths, name, run, commit, folder):
    ids = {}
    for path in paths:
        ids.setdefault((path.kind, path.start, path.end), f"P{len(ids) + 1}")
    failed = [path for path in paths if path.faults]
    largest = max(paths, key=lambda path: abs(path.total - path.arrival) / path.limit)
    lines = [
        "..",
        "   generated by checks/sdf_paths.py (make check-sdf-paths SDF_PATHS_TABLE=runs/sdf_paths.rst)",
        f"   on commit {commit}, from the netlists and sign-off parasitics of run {run}; do not edit",
        "",
        "SDF against static timing",
        "=========================",
        "",
    ]
    lines += paragraphs(INTRODUCTION)
    lines += ["Paths", "-----", "", ".. list-table::", "   :header-rows: 1", "",
              "   * - path", "     - kind", "     - from", "     - to"]
    for (kind, start, end), number in ids.items():
        lines += [f"   * - {number}", f"     - {kind}", f"     - ``{start}``", f"     - ``{end}``"]
    lines += ["", "Results", "-------", ""]
    lines += paragraphs([
        f"{len(paths) - len(failed)} of {len(paths)} paths agree. The largest difference against its "
        f"limit is {ps(largest.total - largest.arrival)} ps of {largest.limit * 1000:.2f} ps, on "
        f"{ids[(largest.kind, largest.start, largest.end)]} in {largest.mode} mode at the "
        f"{largest.corner} corner."])
    rows = [("path", "mode", "corner", "timer (ns)", "SDF (ns)", "difference (ps)", "limit (ps)", "result")]
    for path in paths:
        rows.append((ids[(path.kind, path.start, path.end)], path.mode, path.corner, f"{path.arrival:.4f}",
                     f"{path.total:.4f}", ps(path.total - path.arrival), f"{path.limit * 1000:.2f}",
                     "fails" if path.faults else "agrees"))
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    rule = "  ".join("=" * width for width in widths)
    lines.append(rule)
    for index, row in enumerate(rows):
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
        if index == 0:
            lines.append(rule)
    lines += [rule, "", "Steps beyond rounding", "---------------------", ""]

    steps = [(path, step) for path in paths for step in beyond(path)]
    if not steps:
        lines += paragraphs(["Every step of every path agrees within the rounding of one SDF value."])
    else:
        lines += paragraphs(["These steps differ from the timer by more than one SDF value's rounding."])
        lines += [".. list-table::", "   :header-rows: 1", "",
                  "   * - path", "     - mode, corner", "     - step", "     - timer (ns)", "     - SDF (ns)"]
        for path, step in steps:
            lines += [f"   * - {ids[(path.kind, path.start, path.end)]}", f"     - {path.mode}, {path.corner}",
                      f"     - {step.kind} ``{step.source.name}`` {step.source.edge} to "
                      f"``{step.target.name}`` {step.target.edge}",
                      f"     - {step.timer:.6f}", f"     - {step.sdf:.4f}"]
        lines.append("")
    lines += ["Not covered", "-----------", ""]
    lines += paragraphs(LIMITS + [
        "The sessions' reports, with every pin of every path, and the step by step comparison are kept "
        f"in {folder}."])
    with open(name, "w") as handle:
        handle.write("\n".join(lines).rstrip("\n") + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sdf", action="append", required=True, help="corner=file")
    parser.add_argument("--liberty", action="append", default=[], help="the cells' Liberty, for their functions")
    parser.add_argument("--steps", required=True, help="the step by step comparison to write")
    parser.add_argument("--table", help="the reStructuredText record to write")
    parser.add_argument("--run", default="", help="the run that the netlists and parasitics come from")
    parser.add_argument("--commit", default="", help="the commit of the check")
    parser.add_argument("--folder", default="", help="where the reports are kept, for the record")
    parser.add_argument("reports", nargs="+")
    args = parser.parse_args()
    if not args.liberty:
        print("FAIL sdf paths: no Liberty for the cells' functions")
        sys.exit(1)
    FUNCTIONS.update(read_functions(args.liberty))

    sdfs = dict(entry.split("=", 1) for entry in args.sdf)
    try:
        paths = [path for report in args.reports for path in read_report(report)]
        for path in paths:
            make_steps(path)
    except (OSError, Unread) as error:
        print(f"FAIL sdf paths: {error}")
        return 1
    if not paths:
        print("FAIL sdf paths: no path in the reports")
        return 1

    for corner in sorted({path.corner for path in paths}):
        if corner not in sdfs:
            print(f"FAIL sdf paths: no SDF of the {corner} corner")
            return 1
        chosen = [path for path in paths if path.corner == corner]
        instances = {step.key[0] for path in chosen for step in path.steps if step.kind == "IOPATH"}
        wires = {step.key for path in chosen for step in path.steps if step.kind == "INTERCONNECT"}
        try:
            iopaths, found = read_sdf(sdfs[corner], instances, wires)
            for path in chosen:
                compare(path, iopaths, found)
        except (OSError, Unread) as error:
            print(f"FAIL sdf paths {corner}: {error}")
            return 1

    write_steps(paths, args.steps)
    failed = 0
    for path in paths:
        steps = beyond(path)
        figures = (f"timer {path.arrival:.4f} ns, SDF {path.total:.4f} ns, difference "
                   f"{ps(path.total - path.arrival)} ps, limit {path.limit * 1000:.2f} ps over {len(path.steps)} steps")
        if steps:
            step = max(steps, key=lambda step: abs(step.sdf - step.timer))
            figures += (f", {len(steps)} beyond rounding, the largest {ps(step.sdf - step.timer)} ps "
                        f"at {step.target.name}")
        if path.faults:
            failed += 1
            print(f"FAIL sdf path {path.name}: {figures}; {'; '.join(path.faults)}")
        else:
            print(f"PASS sdf path {path.name}: {figures}")
    if args.table:
        write_table(paths, args.table, args.run, args.commit, args.folder)
    print(f"{'FAIL' if failed else 'PASS'} sdf paths: {len(paths) - failed} of {len(paths)} paths agree; "
          f"steps in {args.steps}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
