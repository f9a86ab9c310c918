# ============================================================================
# layout_image.py: KLayout picture of a routed layout from its GDS
# ============================================================================

# Run as: klayout -b -r flow/layout_image.py -rd gds=X.gds -rd png=X.png
#         [-rd width=1200 -rd height=900]
# Every layer of the GDS is drawn in KLayout's default colours, all levels
# of the hierarchy, so that the SRAMs, the rows and the wires show.

import pya

width = int(globals().get("width", "1200"))
height = int(globals().get("height", "900"))

view = pya.LayoutView()
view.load_layout(gds, True)
view.max_hier()
view.zoom_fit()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.save_image(png, width, height)
print(f"layout_image: {png} ({width} x {height}) from {gds}")
