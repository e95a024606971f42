#!/usr/bin/env python3
"""Write the table of cells and area by unit for doc/plan.rst from the
synthesis that keeps every module (units/unit_cells.txt of each level), with
the flat synthesis's totals beside it."""

import argparse
import re
import subprocess
import sys

MODULE = re.compile(r"^=== (\S+) ===$")
CELL = re.compile(r"^\s+(\d+)\s+([0-9.]+)\s+(\S+)$")
SUBMODULE = re.compile(r"^\s+(\d+)\s+-\s{3}(\S+)$")
REGISTER = re.compile(r"^sg13g2_s?dfr")
MACRO = re.compile(r"^RM_IHPSG13_")


def base_name(module):
    return re.sub(r"(__[0-9a-f]{8})?(\$\d+)?$", "", module)


def parse(path):
    modules = {}
    current = None
    with open(path) as report:
        for line in report:
            if line.startswith("=== design hierarchy ==="):
                break
            match = MODULE.match(line.rstrip())
            if match:
                current = {"cells": {}, "subs": {}}
                modules[match.group(1)] = current
                continue
            if current is None:
                continue
            match = SUBMODULE.match(line.rstrip())
            if match:
                current["subs"][match.group(2)] = int(match.group(1))
                continue
            match = CELL.match(line.rstrip())
            if match and match.group(3) != "cells":
                current["cells"][match.group(3)] = (int(match.group(1)), float(match.group(2)))
    if not modules:
        sys.exit(f"unit_doc: no module in {path}")
    return modules


def totals(modules, name, boxes):
    """Standard cells, their area, registers and macros of one instance."""
    module = modules[name]
    cells = area = registers = macros = 0
    for cell, (count, cell_area) in module["cells"].items():
        if MACRO.match(cell):
            macros += count
        elif cell in boxes:
            continue
        else:
            cells += count
            area += cell_area
            if REGISTER.match(cell):
                registers += count
    for sub, count in module["subs"].items():
        if sub not in modules:
            sys.exit(f"unit_doc: {name} holds {sub}, which the report does not list")
        sub_cells, sub_area, sub_registers, sub_macros = totals(modules, sub, boxes)
        cells += count * sub_cells
        area += count * sub_area
        registers += count * sub_registers
        macros += count * sub_macros
    return cells, area, registers, macros


def children(modules, name):
    """Submodules by display name, with clock gates left in their parent."""
    grouped = {}
    for sub, count in modules[name]["subs"].items():
        if base_name(sub) in ("mpc_cg", "mpc_lockup"):
            continue
        grouped.setdefault(base_name(sub), []).extend([sub] * count)
    return grouped


def rows(modules, name, boxes, depth, expand):
    result = []
    grouped = children(modules, name)
    inner = 0, 0.0, 0, 0
    for display in sorted(grouped, key=lambda key: -sum(totals(modules, sub, boxes)[1] for sub in grouped[key])):
        instances = grouped[display]
        figures = [0, 0.0, 0, 0]
        for sub in instances:
            for index, value in enumerate(totals(modules, sub, boxes)):
                figures[index] += value
        inner = tuple(a + b for a, b in zip(inner, figures))
        result.append((depth, display, len(instances), *figures))
        if display in expand:
            result.extend(rows(modules, instances[0], boxes, depth + 1, expand) if len(instances) == 1 else [])
    own = tuple(a - b for a, b in zip(totals(modules, name, boxes), inner))
    if own[0] > 0:
        result.append((depth, "own logic", 1, *own))
    return result


def macro_area(modules, name):
    """Area of the SRAMs in one instance."""
    area = 0.0
    for cell, (count, cell_area) in modules[name]["cells"].items():
        if MACRO.match(cell):
            area += cell_area
    for sub, count in modules[name]["subs"].items():
        area += count * macro_area(modules, sub)
    return area


def flat_counts(path):
    counts = {}
    with open(path) as report:
        for line in report:
            fields = line.split()
            if len(fields) == 2:
                counts[fields[0]] = fields[1]
    return counts


def table(title, top, modules, boxes, expand, flat, sram_area):
    cells, area, registers, macros = totals(modules, top, boxes)
    lines = [
        f".. list-table:: {title}",
        "   :header-rows: 1",
        "   :widths: 40 10 14 14 12",
        "",
        "   * - unit",
        "     - instances",
        "     - cells",
        "     - area (um2)",
        "     - registers",
    ]
    for depth, display, count, unit_cells, unit_area, unit_registers, unit_macros in rows(modules, top, boxes, 0, expand):
        label = ("\u00a0\u00a0\u00a0\u00a0" * depth) + display
        if unit_macros:
            label += f" ({unit_macros} SRAM{'s' if unit_macros > 1 else ''}, not counted)"
        lines += [
            f"   * - {label}",
            f"     - {count}",
            f"     - {unit_cells:,}",
            f"     - {unit_area:,.0f}",
            f"     - {unit_registers:,}",
        ]
    lines += [
        f"   * - {top}, kept modules",
        "     - 1",
        f"     - {cells:,}",
        f"     - {area:,.0f}",
        f"     - {registers:,}",
        f"   * - {top}, flat synthesis",
        "     - 1",
        f"     - {int(flat['all_cells']) - int(flat['macros']) - int(flat['blocks']):,}",
        f"     - {float(flat['area_um2']) - sram_area:,.0f}",
        f"     - {int(flat['registers']):,}",
        "",
    ]
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--part", required=True, help="the partition's build folder")
    parser.add_argument("--top", required=True, help="the top's build folder")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    commit = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True).stdout.strip()
    dirty = subprocess.run(["git", "status", "--porcelain", "rtl"], capture_output=True, text=True).stdout.strip()
    source = f"commit {commit}" + (" with rtl/ changed" if dirty else "")

    part = parse(f"{arguments.part}/units/unit_cells.txt")
    top = parse(f"{arguments.top}/units/unit_cells.txt")
    lines = [
        ".. generated by flow/unit_doc.py (make unit-doc) from the synthesis that keeps",
        f".. every module, RTL of {source}; do not edit",
        "",
    ]
    lines += table("Partition by unit (mpc_part, LANES = 2)", "mpc_part", part, set(),
                   {"mpc_front", "mpc_back", "mpc_post"}, flat_counts(f"{arguments.part}/synth/cell_count.txt"), macro_area(part, "mpc_part"))
    lines += table("Top by unit, partitions left out (muang_mpc)", "muang_mpc", top, {"mpc_part"},
                   {"mpc_ctrl", "mpc_model_lookup"}, flat_counts(f"{arguments.top}/synth/cell_count.txt"), macro_area(top, "muang_mpc"))
    with open(arguments.output, "w") as output:
        output.write("\n".join(lines))


if __name__ == "__main__":
    main()
