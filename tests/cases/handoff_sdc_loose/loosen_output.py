#!/usr/bin/env python3
import fnmatch
import re
import sys

USAGE = "usage: loosen_output.py SDC PORT NANOSECONDS OUTPUT"


def main():
    if len(sys.argv) != 5:
        sys.exit(USAGE)
    source, port, shift, output = sys.argv[1], sys.argv[2], float(sys.argv[3]), sys.argv[4]
    lines = open(source).read().split("\n")

    # the first maximum output delay whose port list holds the port
    pattern = re.compile(r"^(set_output_delay -max -clock \S+ )(-?[0-9.]+)( \[get_ports (\{[^}]*\}|\S+)\])$")
    for index, line in enumerate(lines):
        match = pattern.match(line)
        if match and any(fnmatch.fnmatchcase(port, name) for name in match.group(4).strip("{}").split()):
            value = float(match.group(2))
            lines[index] = "%s%.4f%s" % (match.group(1), value - shift, match.group(3))
            break
    else:
        sys.exit("loosen_output: no maximum output delay on %s in %s" % (port, source))
    open(output, "w").write("\n".join(lines))
    print("loosen_output: line %d of %s, %.4f ns to %.4f ns" % (index + 1, output, value, value - shift))


if __name__ == "__main__":
    main()
