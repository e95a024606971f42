import re
import sys

import pya

failed = False


def result(rule, ok, detail):
    global failed
    print("%s %s: %s" % ("PASS" if ok else "FAIL", rule, detail))
    failed = failed or not ok


layout = pya.Layout()
layout.read(gds)
tops = [cell.name for cell in layout.top_cells()]
result("top cell %s" % design, tops == [design], "top cells %s in %s" % (", ".join(tops), gds))

# outline on the boundary layer, against the LEF's size
cell = layout.cell(design)
sizes = {}
for entry in blocks.split() + ["%s=%s" % (design, size)]:
    name, value = entry.split("=")
    sizes[name] = [float(number) for number in value.split("x")]
boundary = layout.find_layer(189, 4)
for name, (width, height) in sizes.items():
    block = layout.cell(name)
    if block is None:
        result("outline %s" % name, False, "no cell %s" % name)
        continue
    box = block.dbbox_per_layer(boundary) if boundary is not None else pya.DBox()
    drawn = [round(box.width(), 3), round(box.height(), 3)]
    result("outline %s" % name, drawn == [width, height] and box.left == 0 and box.bottom == 0,
           "boundary %s um, LEF %s x %s um" % (box, width, height))
    result("content %s" % name, not block.is_empty() and block.child_cells() > 0,
           "%d child cells" % block.child_cells())

# every cell has a layout, but the kit memory's empty sub-cells
ghosts = [each.name for each in layout.each_cell() if each.is_ghost_cell()]
result("missing cells %s" % design, not ghosts, "%d cells referenced without a layout %s" % (len(ghosts), " ".join(ghosts[:5])))
empty = [each.name for each in layout.each_cell()
         if each.is_empty() and not re.match(allow_empty, each.name)]
allowed = [each.name for each in layout.each_cell() if each.is_empty() and re.match(allow_empty, each.name)]
result("empty cells %s" % design, not empty,
       "%d empty cells outside the allowed list %s, %d allowed" % (len(empty), " ".join(empty[:5]), len(allowed)))
sys.exit(1 if failed else 0)
