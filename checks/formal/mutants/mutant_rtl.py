#!/usr/bin/env python3
# writes a copy of the RTL with one mutant of mutants.tsv applied
import argparse
import csv
import re
import shutil
import sys
from pathlib import Path

TABLE = Path(__file__).with_name("mutants.tsv")


def read_table(path):
    with open(path, newline="") as handle:
        return list(csv.DictReader(handle, delimiter="\t", quoting=csv.QUOTE_NONE))


def mutants(rows):
    named = {}
    for row in rows:
        named.setdefault(row["name"], []).append(row)
    return named


def apply_edit(lines, row):
    number = int(row["line"])
    line = lines[number - 1]
    if line.count(row["original"]) != 1:
        raise SystemExit(f"{row['name']}: {row['file']}:{number} does not hold '{row['original']}' once: {line.rstrip()}")
    lines[number - 1] = line.replace(row["original"], row["mutated"])


def renamed_module(lines, module):
    # the mutated copy of the file's one module under a new name, so that
    # only the instances that name it take the change
    text = "".join(lines)
    found = re.findall(r"^module\s+(\w+)", text, re.M)
    if len(found) != 1:
        raise SystemExit(f"a renamed copy needs exactly one module, found {found}")
    return re.sub(r"^module\s+\w+", f"module {module}", text, count=1, flags=re.M)


def write_mutant(rows, rtl, out):
    if out.exists():
        shutil.rmtree(out)
    shutil.copytree(rtl, out)

    by_file = {}
    for row in rows:
        by_file.setdefault(row["file"], []).append(row)

    for name, edits in by_file.items():
        path = out / name
        original = path.read_text().splitlines(keepends=True)
        lines = list(original)
        for row in edits:
            apply_edit(lines, row)
        modules = {row["module"] for row in edits}
        if len(modules) != 1:
            raise SystemExit(f"{name}: edits both in place and in a renamed copy")
        module = modules.pop()
        if module:
            path.write_text("".join(original) + "\n" + renamed_module(lines, module))
        else:
            path.write_text("".join(lines))
        print(f"{rows[0]['name']}: {name} changed at line "
              + ", ".join(row["line"] for row in edits) + (f" (as module {module})" if module else ""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--table", type=Path, default=TABLE)
    parser.add_argument("--list", choices=["equal", "different", "open", "all"])
    parser.add_argument("--role", choices=["survivor", "control"])
    parser.add_argument("--long", action="store_true", help="name:level:expect:role")
    parser.add_argument("--name")
    parser.add_argument("--rtl", type=Path, default=Path("rtl"))
    parser.add_argument("--out", type=Path)
    args = parser.parse_args()

    named = mutants(read_table(args.table))

    if args.list:
        for name, rows in named.items():
            if args.list in ("all", rows[0]["expect"]) and args.role in (None, rows[0]["role"]):
                print(f"{name}:{rows[0]['level']}:{rows[0]['expect']}:{rows[0]['role']}" if args.long else name)
        return 0

    if args.name not in named:
        raise SystemExit(f"no mutant {args.name} in {args.table}")
    rows = named[args.name]
    if args.out is None:
        print(rows[0]["level"], rows[0]["expect"])
        return 0
    write_mutant(rows, args.rtl, args.out)
    return 0


if __name__ == "__main__":
    sys.exit(main())
