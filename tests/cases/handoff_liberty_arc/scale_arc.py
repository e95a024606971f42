#!/usr/bin/env python3
import re
import sys

USAGE = "usage: scale_arc.py LIBERTY PIN FACTOR OUTPUT"


def scale(match, factor):
    values = re.sub(r"-?\d+\.?\d*(e-?\d+)?", lambda number: "%.5f" % (float(number.group(0)) * factor), match.group(2))
    return match.group(1) + values + ")"


def main():
    if len(sys.argv) != 5:
        sys.exit(USAGE)
    source, pin, factor, output = sys.argv[1], sys.argv[2], float(sys.argv[3]), sys.argv[4]
    text = open(source).read()

    # the delay tables of the pin's arcs, up to the next pin
    start = text.find('pin("%s")' % pin)
    if start < 0:
        sys.exit("scale_arc: no pin %s in %s" % (pin, source))
    end = text.find("pin(", start + 1)
    block = text[start:end]
    tables = re.compile(r'((?:cell_rise|cell_fall)\(\w+\) \{\s*values\()([^)]*)\)', re.S)
    count = len(tables.findall(block))
    if count == 0:
        sys.exit("scale_arc: pin %s has no delay table" % pin)
    block = tables.sub(lambda match: scale(match, factor), block)
    open(output, "w").write(text[:start] + block + text[end:])
    print("scale_arc: %d delay tables of %s scaled by %s" % (count, pin, factor))


if __name__ == "__main__":
    main()
