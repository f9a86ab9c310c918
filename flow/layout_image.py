# ============================================================================
# layout_image.py: README picture of a routed level from its GDS
# ============================================================================

# Run as: klayout -b -r flow/layout_image.py -rd gds=X.gds -rd png=X.png
#         -rd width=W -rd height=H -rd grid=126/0[,134/0] [-rd pin_mark=8.0]
# Drawn from the signed-off GDS, but only the macros, the standard cells,
# the supply straps of the upper layers and the pins, so that the picture
# reads at the README's size. Fill cells and metal fill are left out.

import pya

width = int(globals().get("width", "1200"))
height = int(globals().get("height", "900"))
pin_mark = float(globals().get("pin_mark", "8.0"))
grid_layers = [tuple(int(part) for part in entry.split("/")) for entry in globals().get("grid", "126/0").split(",")]

# Signal pins, on Metal2 to Metal5; the TopMetal pins are supply straps
PIN_LAYERS = [(10, 2), (30, 2), (50, 2), (67, 2)]
STYLE = [
    ("block",   0xe8e8f4, 0x404080),
    ("cells",   0x6fa8dc, 0x6fa8dc),
    ("macro",   0x6a6a6a, 0x303030),
    ("grid",    0xf1a340, 0xf1a340),
    ("pin",     0xd00000, 0xd00000),
    ("outline", 0xffffff, 0x202020),
]

source = pya.Layout()
source.read(gds)
top = source.top_cell()

picture = pya.Layout()
picture.dbu = source.dbu
canvas = picture.create_cell(top.name)
layers = {name: picture.layer(index + 1, 0, name) for index, (name, _, _) in enumerate(STYLE)}


def is_drawn_cell(name):
    return name.startswith("sg13g2_") and not name.startswith(("sg13g2_fill", "sg13g2_decap"))


# Instances, one level down, and the partitions' own macros inside the top
def draw_instances(cell, trans):
    for inst in cell.each_inst():
        name = inst.cell.name
        box = inst.cell.bbox().transformed(trans * inst.cplx_trans)
        if name.startswith("RM_IHPSG13"):
            canvas.shapes(layers["macro"]).insert(box)
        elif is_drawn_cell(name):
            canvas.shapes(layers["cells"]).insert(box)
        elif not name.startswith("VIA") and inst.cell.bbox().width() > 50.0 / source.dbu:
            canvas.shapes(layers["block"]).insert(box)
            draw_instances(inst.cell, trans * inst.cplx_trans)


draw_instances(top, pya.ICplxTrans())

# Supply straps and pins of the level itself
for layer, datatype in grid_layers:
    index = source.find_layer(layer, datatype)
    if index is not None:
        for shape in top.shapes(index).each():
            canvas.shapes(layers["grid"]).insert(shape.bbox())
for layer, datatype in PIN_LAYERS:
    index = source.find_layer(layer, datatype)
    if index is not None:
        for shape in top.shapes(index).each():
            canvas.shapes(layers["pin"]).insert(shape.bbox().enlarged(int(pin_mark / source.dbu)))
canvas.shapes(layers["outline"]).insert(top.bbox())

view = pya.LayoutView()
view.show_layout(picture, True)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.max_hier()

styles = {name: (fill, frame) for name, fill, frame in STYLE}
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    name = picture.get_info(properties.layer_index()).name
    properties.fill_color, properties.frame_color = styles[name]
    properties.dither_pattern = 1 if name == "outline" else 0
    properties.width = 2 if name in ("outline", "block") else 0
    layer.next()

view.zoom_fit()
view.save_image(png, width, height)
print(f"layout_image: {png} ({width} x {height}) from {gds}")
