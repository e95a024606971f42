# picture of a streamed layout: cells, macros and signal metal in the kit's
# colours, the supply straps on the top metals drawn faint over them
# klayout -zz -r flow/gds_picture.py -rd gds=FILE -rd png=FILE -rd lyp=FILE -rd width=PIXELS [-rd faint="126/0 134/0"]

import pya

gds = globals()["gds"]
png = globals()["png"]
lyp = globals()["lyp"]
width = int(globals().get("width", "1200"))
faint = globals().get("faint", "126/0 134/0").split()
shown = globals().get("shown", "8/0 10/0 30/0 50/0 126/0 134/0").split()
hidden = globals().get("hidden", "sg13g2_fill_* sg13g2_decap_*").split()

view = pya.LayoutView()
index = view.load_layout(gds, False)
view.max_hier()
view.load_layer_props(lyp)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")

layout = view.cellview(index).layout()
top = view.cellview(index).cell
if top is None:
    raise SystemExit(f"gds_picture: {gds} has no top cell")

# fill cells would cover the rows and hide where the logic stands
for cell in layout.each_cell():
    if any(pya.GlobPattern(pattern).match(cell.name) for pattern in hidden):
        view.hide_cell(cell.cell_index(), index)

iterator = view.begin_layers()
while not iterator.at_end():
    node = iterator.current()
    source = f"{node.source_layer}/{node.source_datatype}"
    props = node.dup()
    props.visible = source in shown
    if source in faint:
        props.dither_pattern = 1
        props.frame_color = 0xd0d0d0
        props.width = 1
    view.set_layer_properties(iterator, props)
    iterator.next()

box = top.dbbox()
height = int(width * box.height() / box.width())
view.zoom_box(box)
view.save_image(png, width, height)
print(f"gds_picture: {top.name} {box.width():.1f} x {box.height():.1f} um to {png} at {width} x {height}")
