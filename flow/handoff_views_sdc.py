#!/usr/bin/env python3
import re
import sys

USAGE = "usage: handoff_views_sdc.py CONSTRAINTS OUTPUT"

# the test controls that a timing view leaves free, so that it holds the
# arcs of every mode
CONTROLS = ("test_mode", "scan_en")
CASE = re.compile(r"^\s*set_case_analysis\s+\S+\s+\[get_ports\s+\{?\s*(\w+)\s*\}?\]\s*$")


def main():
    if len(sys.argv) != 3:
        sys.exit(USAGE)
    source, output = sys.argv[1:]
    lines = open(source).read().split("\n")

    kept = []
    dropped = []
    for number, line in enumerate(lines, 1):
        match = CASE.match(line)
        if match and match.group(1) in CONTROLS:
            dropped.append(number)
            continue
        kept.append(line)

    # a case analysis on a control in any other form would stay in the view
    left = [number for number, line in enumerate(kept, 1)
            if "set_case_analysis" in line and any(re.search(r"\b%s\b" % name, line) for name in CONTROLS)]
    if not dropped or left:
        sys.exit("handoff_views_sdc: %d case analyses of %s taken out of %s, %d left in another form"
                 % (len(dropped), " and ".join(CONTROLS), source, len(left)))

    header = "# written by flow/handoff_views_sdc.py from %s without its case analysis of %s (lines %s)" % (
        source, " and ".join(CONTROLS), " ".join(str(number) for number in dropped))
    open(output, "w").write("\n".join([header] + kept))
    print("views constraints: %s, %d case analyses taken out" % (output, len(dropped)))


if __name__ == "__main__":
    main()
