#!/usr/bin/env python3
import re
import sys

USAGE = "usage: drop_pin_arcs.py LIBERTY PIN OUTPUT"


# the end of the group whose opening brace stands at start
def group_end(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    sys.exit("drop_pin_arcs: unbalanced group at offset %d" % start)


def main():
    if len(sys.argv) != 4:
        sys.exit(USAGE)
    source, pin, output = sys.argv[1:]
    text = open(source).read()

    match = re.search(r'\bpin\s*\(\s*"?%s"?\s*\)\s*\{' % re.escape(pin), text)
    if not match:
        sys.exit("drop_pin_arcs: no pin %s in %s" % (pin, source))
    start = match.end() - 1
    end = group_end(text, start)
    body = text[start:end]

    kept = []
    dropped = 0
    position = 0
    for timing in re.finditer(r"\btiming\s*\(\s*\)\s*\{", body):
        if timing.start() < position:
            continue
        close = group_end(body, timing.end() - 1)
        kept.append(body[position:timing.start()])
        position = close
        dropped += 1
    kept.append(body[position:])
    if not dropped:
        sys.exit("drop_pin_arcs: pin %s of %s has no timing group" % (pin, source))
    open(output, "w").write(text[:start] + "".join(kept) + text[end:])
    print("drop_pin_arcs: %d timing groups of pin %s left out of %s" % (dropped, pin, output))


if __name__ == "__main__":
    main()
