"""Reading of the SDF that flow/sdf.tcl writes, for every script of the
project that reads or edits one.

The writer puts each entry on a line of its own, a CELL's CELLTYPE and
INSTANCE ahead of its delays and checks, and a COND on the line before the
delay that it qualifies. lines() goes through such a file line by line, and
cells() gives each CELL's lines together; read_sdf() reads any SDF as nested
entries and checks its form, for the hand-off read-back."""
import re
from dataclasses import dataclass, field


class SdfError(Exception):
    pass


CELLTYPE = re.compile(r'^\s*\(CELLTYPE "([^"]+)"\)')
INSTANCE = re.compile(r"^\s*\(INSTANCE\s*(.*?)\)\s*$")
INTERCONNECT = re.compile(r"^(\s*)\(INTERCONNECT\s+(\S+)\s+(\S+)\s+(.*)$")
IOPATH = re.compile(r"^(\s*)\(IOPATH\s+(?:\((posedge|negedge)\s+(\S+)\)|(\S+))\s+(\S+)\s+(.*)$")
CHECK = re.compile(r"^(\s*)\((SETUPHOLD|SETUP|HOLD|RECREM|RECOVERY|REMOVAL|WIDTH|PERIOD)\s+"
                   r"(?:\((posedge|negedge)\s+([^\s()]+)\)|([^\s()]+))\s+(.*)$")
REFERENCE = re.compile(r"^\((?:posedge|negedge)\s+[^\s()]+\)\s+|^[^\s()]+\s+")
KEYWORD = re.compile(r"^\s*\((CELLTYPE|INSTANCE|INTERCONNECT|IOPATH|SETUPHOLD|SETUP|HOLD|RECREM|RECOVERY|REMOVAL|WIDTH|PERIOD)\b")
VALUE = re.compile(r"\(([-0-9.:]*)\)")
CHECKS = ("SETUPHOLD", "SETUP", "HOLD", "RECREM", "RECOVERY", "REMOVAL", "WIDTH", "PERIOD")
TWO_PINS = ("SETUPHOLD", "SETUP", "HOLD", "RECREM", "RECOVERY", "REMOVAL")


def plain(name):
    return re.sub(r"\\(.)", r"\1", name)


def escaped(name):
    """A name of the netlist as the SDF writes it, with / [ ] and $ escaped."""
    return re.sub(r"([/\[\]$])", r"\\\1", name)


def numbers(values):
    """Every figure of a row's value lists, as floats."""
    return [float(part) for value in values for part in value.split(":") if part]


@dataclass
class Line:
    """One line of the file, with the CELL that it lies in. Kind is the
    entry's keyword (CELLTYPE, INSTANCE, INTERCONNECT, IOPATH or a timing
    check), or None for any other line. For a delay or check, pin is its
    input or checked pin, edge that pin's posedge or negedge, target the
    output or load pin, reference the clock pin of a check, and values the
    row's value lists, such as 0.0488::0.0488. Names are those of the file,
    with their escapes."""
    text: str
    number: int
    kind: str = None
    celltype: str = None
    instance: str = None
    indent: str = ""
    edge: str = None
    pin: str = None
    target: str = None
    reference: str = None
    rest: str = ""
    values: list = field(default_factory=list)

    def replace_values(self, change):
        """The line with each value list replaced by change(index, list)."""
        start = len(self.text) - len(self.rest) - (1 if self.text.endswith("\n") else 0)
        count = iter(range(len(self.values)))
        return self.text[:start] + VALUE.sub(lambda value: f"({change(next(count), value.group(1))})",
                                             self.text[start:])


def parse(text, number, celltype, instance, where):
    line = Line(text, number, celltype=celltype, instance=instance)
    keyword = KEYWORD.match(text)
    if not keyword:
        return line
    kind = keyword.group(1)
    if kind == "CELLTYPE":
        match = CELLTYPE.match(text)
        if match:
            line.kind, line.celltype, line.instance = kind, match.group(1), None
    elif kind == "INSTANCE":
        match = INSTANCE.match(text)
        if match:
            line.kind, line.instance = kind, match.group(1)
    elif kind == "INTERCONNECT":
        match = INTERCONNECT.match(text)
        if match:
            line.kind = kind
            line.indent, line.pin, line.target, line.rest = match.groups()
    elif kind == "IOPATH":
        match = IOPATH.match(text)
        if match:
            line.kind = kind
            line.indent, line.edge, qualified, pin, line.target, line.rest = match.groups()
            line.pin = qualified or pin
    else:
        match = CHECK.match(text)
        if match:
            line.kind = kind
            line.indent, _, line.edge, qualified, pin, line.rest = match.groups()
            line.pin = qualified or pin
            if kind in TWO_PINS:
                reference = REFERENCE.match(line.rest)
                if not reference:
                    raise SdfError(f"{where}:{number}: {kind} without a reference pin: {text.strip()[:200]}")
                line.reference = reference.group(0).strip()
                line.rest = line.rest[reference.end():]
    if line.kind is None:
        raise SdfError(f"{where}:{number}: unread {kind} entry: {text.strip()[:200]}")
    line.values = VALUE.findall(line.rest)
    return line


def lines(path):
    """Every line of the file with its CELL's CELLTYPE and INSTANCE; the
    instance is None until the INSTANCE line, and '' for the design's own."""
    celltype = None
    instance = None
    with open(path, errors="replace") as handle:
        for number, text in enumerate(handle, 1):
            line = parse(text, number, celltype, instance, path)
            celltype, instance = line.celltype, line.instance
            yield line


def cells(path):
    """The file's lines in groups: each CELL from its "(CELL" line to the
    line that closes it, and every other line alone."""
    group = []
    depth = 0
    for line in lines(path):
        if not group and line.text.strip() != "(CELL":
            yield [line]
            continue
        group.append(line)
        depth += line.text.count("(") - line.text.count(")")
        if depth == 0:
            yield group
            group = []
    if group:
        raise SdfError(f"{path}: a CELL that does not close")


# the whole file as nested entries

SDF_TOKEN = re.compile(r'\s*(?:(\()|(\))|("[^"]*")|((?:\\.|[^\s()"\\])+)|(\S))')


def sdf_plain(name):
    return name.replace("\\", "")


def sdf_number(value):
    try:
        return max(float(part) for part in value.split(":") if part)
    except (AttributeError, ValueError):
        return None


# rise and fall of a delay row, each a (min:typ:max) triple, by edge and side
def sdf_values(entries):
    values = {}
    for edge, entry in zip(("rise", "fall"), entries):
        if not isinstance(entry, list) or not entry:
            continue
        parts = entry[0].split(":")
        if len(parts) == 1:
            parts = parts * 3
        if len(parts) != 3:
            raise SdfError("delay value %s" % entry[0])
        try:
            values[(edge, "min")] = float(parts[0])
            values[(edge, "max")] = float(parts[2])
        except ValueError:
            raise SdfError("delay value %s" % entry[0])
    return values


def sdf_merge(table, key, values):
    known = table.setdefault(key, {})
    for (edge, side), value in values.items():
        if (edge, side) not in known:
            known[(edge, side)] = value
        else:
            known[(edge, side)] = (min if side == "min" else max)(known[(edge, side)], value)


def sdf_port(spec):
    return spec[-1] if isinstance(spec, list) else spec


# the whole file is tokenized and checked for balance; a CELL entry is read
# and dropped as soon as it closes, and only the delays asked for are kept
def read_sdf(path, cells, wires):
    text = open(path).read()
    stack = [[]]
    result = {"header": {}, "instances": {}, "iopaths": {}, "interconnects": {},
              "counts": {"IOPATH": 0, "INTERCONNECT": 0, "TIMINGCHECK": 0}}
    for match in SDF_TOKEN.finditer(text):
        opening, closing, string, word, bad = match.groups()
        if bad is not None:
            raise SdfError("unexpected %r at offset %d" % (bad, match.start(5)))
        if opening:
            entry = []
            stack[-1].append(entry)
            stack.append(entry)
        elif closing:
            if len(stack) == 1:
                raise SdfError("unbalanced ) at offset %d" % match.start(2))
            entry = stack.pop()
            if len(stack) == 2 and stack[1] and stack[1][0] == "DELAYFILE":
                if entry and entry[0] == "CELL":
                    sdf_cell(entry, result, cells, wires)
                    stack[-1].pop()
                elif len(entry) >= 2 and isinstance(entry[1], str):
                    result["header"][entry[0]] = entry[1].strip('"') + "".join(
                        part for part in entry[2:] if isinstance(part, str))
        elif string is not None:
            stack[-1].append(string)
        elif word is not None:
            stack[-1].append(word)
    if len(stack) != 1:
        raise SdfError("%d entries left open at the end" % (len(stack) - 1))
    if len(stack[0]) != 1 or not stack[0][0] or stack[0][0][0] != "DELAYFILE":
        raise SdfError("the file is not one DELAYFILE entry")
    if not result["instances"]:
        raise SdfError("no CELL entry of an instance")
    return result


def sdf_cell(entry, result, cells, wires):
    celltype = instance = None
    for part in entry[1:]:
        if not isinstance(part, list) or not part:
            raise SdfError("CELL entry with %r" % (part,))
        if part[0] == "CELLTYPE":
            celltype = part[1].strip('"') if len(part) > 1 else None
        elif part[0] == "INSTANCE":
            instance = sdf_plain(" ".join(part[1:]))
    if celltype is None or instance is None:
        raise SdfError("CELL entry without CELLTYPE or INSTANCE")
    if instance:
        if instance in result["instances"]:
            raise SdfError("instance %s twice" % instance)
        result["instances"][instance] = celltype

    def rows(items):
        for item in items:
            if not isinstance(item, list) or not item:
                continue
            if item[0] == "COND" or item[0] == "CONDELSE":
                yield from rows(item[1:])
            else:
                yield item

    for part in entry[1:]:
        if part[0] == "DELAY":
            for block in part[1:]:
                if not isinstance(block, list) or not block or block[0] not in ("ABSOLUTE", "INCREMENT"):
                    raise SdfError("DELAY of %s holds %r" % (instance, block[:1]))
                for row in rows(block[1:]):
                    if row[0] == "IOPATH":
                        result["counts"]["IOPATH"] += 1
                        key = (instance, sdf_port(row[1]), sdf_port(row[2]))
                        if key in cells:
                            sdf_merge(result["iopaths"], key, sdf_values(row[3:]))
                    elif row[0] == "INTERCONNECT":
                        result["counts"]["INTERCONNECT"] += 1
                        prefix = instance + "/" if instance else ""
                        key = (prefix + sdf_plain(row[1]), prefix + sdf_plain(row[2]))
                        if key in wires:
                            sdf_merge(result["interconnects"], key, sdf_values(row[3:]))
        elif part[0] == "TIMINGCHECK":
            result["counts"]["TIMINGCHECK"] += sum(1 for row in rows(part[1:]))
