#!/usr/bin/env python3
"""Compares the output words that a netlist run recorded with those of the
RTL run of the same bench and stimulus, one for one and in order: the NCO
words and estimates with the cycle of their transfer, counted from the
traffic's start, and the register reads with their address."""
import argparse
import re
import sys

LINE = re.compile(r"^(nco|est) (-?\d+) ([0-9a-fxzXZ]+)$|^(read) ([0-9a-f]{4}) ([0-9a-fxzXZ]{16})$")
KINDS = {"nco": "NCO words", "est": "estimates", "read": "register reads"}


def load(name, path):
    words = {kind: [] for kind in KINDS}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        print(f"FAIL {name}: cannot read {path}: {error.strerror}")
        sys.exit(1)
    for number, line in enumerate(lines, 1):
        match = LINE.match(line)
        if not match:
            print(f"FAIL {name}: line {number} of {path} is not understood: {line[:60]}")
            sys.exit(1)
        if match.group(1):
            words[match.group(1)].append((match.group(2), match.group(3)))
        else:
            words["read"].append((match.group(5), match.group(6)))
    return words


def antennas(words, kind):
    found = set()
    for _, word in words[kind]:
        if re.fullmatch(r"[0-9a-f]+", word):
            found.add(int(word, 16) >> (46 if kind == "nco" else 62))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--name", required=True)
    parser.add_argument("--reference", required=True, help="the RTL run's record")
    parser.add_argument("--run", required=True, help="the netlist run's record")
    parser.add_argument("--traffic", action="store_true", help="every antenna must give NCO words and estimates")
    args = parser.parse_args()

    reference = load(args.name, args.reference)
    run = load(args.name, args.run)
    failed = []
    counts = []
    for kind, label in KINDS.items():
        want, got = reference[kind], run[kind]
        if len(want) != len(got):
            failed.append(f"{len(got)} {label}, the RTL run has {len(want)}")
        misses = 0
        for index, (expected, seen) in enumerate(zip(want, got)):
            if expected != seen:
                misses += 1
                if misses <= 10:
                    where = "cycle" if kind != "read" else "address"
                    failed.append(f"{kind} word {index}: {where} {seen[0]}, {seen[1]}; the RTL run has {where} "
                                  f"{expected[0]}, {expected[1]}")
        if misses > 10:
            failed.append(f"{misses} {label} differ in all")
        counts.append(f"{len(got)} {label}")
    if args.traffic:
        for kind in ("nco", "est"):
            missing = sorted({0, 1, 2, 3} - antennas(run, kind))
            if missing:
                failed.append(f"no {KINDS[kind]} of antenna {', '.join(str(p) for p in missing)}")
    if not any(run[kind] for kind in KINDS):
        failed.append(f"{args.run} holds no word")

    for line in failed:
        print(f"FAIL {args.name} words: {line}")
    if failed:
        sys.exit(1)
    print(f"PASS {args.name} words: {', '.join(counts)}, each equal to the RTL run's in order "
          f"({args.reference})")


if __name__ == "__main__":
    main()
