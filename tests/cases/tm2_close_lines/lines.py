import pya

# a 6 um line and a 2 um line 1 um apart over 60 um, which breaks the rule, and
# a 6 um line 5.5 um from the first, which keeps it
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("tm2_close_lines")
topmetal2 = layout.layer(134, 0)
topmetal1 = layout.layer(126, 0)
for x0, x1 in ((0.0, 6.0), (7.0, 9.0), (-11.5, -5.5)):
    top.shapes(topmetal2).insert(pya.DBox(x0, 0.0, x1, 60.0))
top.shapes(topmetal1).insert(pya.DBox(0.0, 0.0, 4.0, 60.0))
layout.write(output)
