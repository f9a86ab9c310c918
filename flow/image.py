# ============================================================================
# image.py: KLayout picture of a placed design from its DEF
# ============================================================================

# Run as: klayout -b -r flow/image.py -rd def_file=X.def -rd png=X.png -rd lefs=A.lef,B.lef
# OpenROAD's own save_image writes nothing on this machine, so the picture
# is drawn here from the instances' outlines, one colour per cell class.

import re

import pya

CLASSES = [
    ("macro",   0x9a9a9a),
    ("flop",    0x2f6fdf),
    ("buffer",  0xdf8f1f),
    ("tie",     0x3faf3f),
    ("logic",   0xc03fa0),
    ("pin",     0xe01010),
    ("outline", 0x202020),
]


def cell_class(name, is_macro):
    if is_macro:
        return "macro"
    if name.startswith("sg13g2_sdf") or name.startswith("sg13g2_df"):
        return "flop"
    if name.startswith("sg13g2_buf") or name.startswith("sg13g2_inv") or name.startswith("sg13g2_dlygate"):
        return "buffer"
    if name.startswith("sg13g2_tie"):
        return "tie"
    return "logic"


# Outlines from each LEF macro's SIZE, since the reader leaves the cells empty
sizes = {}
for path in lefs.split(","):
    text = open(path).read()
    for name, x, y in re.findall(r"^MACRO\s+(\S+).*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S | re.M):
        sizes[name] = (float(x), float(y))

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs.split(",")
options.lefdef_config.read_lef_with_def = False
source = pya.Layout()
source.read(def_file, options)
top = source.top_cell()

picture = pya.Layout()
picture.dbu = source.dbu
canvas = picture.create_cell(top.name)
layers = {name: picture.layer(index + 1, 0, name) for index, (name, _) in enumerate(CLASSES)}

# Die outline, instances and top-level pins
canvas.shapes(layers["outline"]).insert(top.bbox())
for inst in top.each_inst():
    name = inst.cell.name
    if name not in sizes:
        continue
    cell_width, cell_height = sizes[name]
    box = pya.DBox(0, 0, cell_width, cell_height).transformed(inst.dcplx_trans)
    is_macro = cell_width > 50.0 and cell_height > 50.0
    canvas.shapes(layers[cell_class(name, is_macro)]).insert(box.to_itype(picture.dbu))
edge = top.bbox().enlarged(-int(1.0 / source.dbu))
for index in source.layer_indexes():
    if source.get_info(index).name.endswith(".PIN"):
        for shape in top.shapes(index).each():
            if not edge.contains(shape.bbox().center()):
                canvas.shapes(layers["pin"]).insert(shape.bbox().enlarged(int(3.0 / source.dbu)))

view = pya.LayoutView()
view.show_layout(picture, True)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.max_hier()

colours = dict(CLASSES)
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    name = picture.get_info(properties.layer_index()).name
    properties.fill_color = colours[name]
    properties.frame_color = colours[name]
    properties.dither_pattern = 0 if name != "outline" else 1
    layer.next()

view.zoom_fit()
view.save_image(png, int(width), int(height))
