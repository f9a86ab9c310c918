# ============================================================================
# stream.py: routed DEF to GDS with the kit's cell layouts
# ============================================================================

# Run as: klayout -b -r flow/stream.py -rd def_file=X.def -rd gds=X.gds
#         -rd tech=sg13g2.lyt -rd lefs=A.lef,B.lef -rd layouts=A.gds,B.gds

import os
import sys

import pya

# ----------------------------------------------------------------------------
# Routed design
# ----------------------------------------------------------------------------

# The technology's layer map and LEF list are given as absolute paths,
# because the reader resolves relative ones from the DEF's folder and then
# drops the signal vias with only a warning.
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.map_file = os.path.join(technology.base_path(), options.lefdef_config.map_file)
options.lefdef_config.lef_files = [os.path.abspath(path) for path in lefs.split(",")]
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# ----------------------------------------------------------------------------
# Cell layouts
# ----------------------------------------------------------------------------

# The reader builds every cell from its LEF abstract. Those cells are
# emptied and the kit's layouts are read into the same layout, where they
# merge by name. Vias and fill made from the DEF stay as they are.
abstracts = set()
for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index() or cell.name.startswith("VIA_"):
        continue
    cell.clear()
    abstracts.add(cell.name)

for path in layouts.split(","):
    layout.read(path)

missing = sorted(name for name in abstracts if layout.cell(name).is_empty())
if missing:
    print("stream: no layout for " + " ".join(missing))
    sys.exit(1)

# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------

# Reading the libraries adds every cell they hold as a new top cell; only
# the design's own tree is kept.
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()

layout.write(gds)
print(f"stream: wrote {gds} with {layout.cells()} cells")
