# ==============================================================
# layout_png.py  Picture of the final layout from its GDS
# ==============================================================
#
# Run by KLayout: klayout -zz -r flow/layout_png.py -rd gds_file=...
# -rd png_file=... -rd platform=...

import os

import pya

width_px = 800

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.load_layout(gds_file, False)
view.load_layer_props(os.path.join(platform, "KLayout", "asap7.lyp"))
view.max_hier()
view.zoom_fit()

# Only the die outline and the signal layers M3 and M4 are shown. The
# cell layers, the rails and the straps of M5 to M9 cover the rows
# evenly and would hide the macros and the routing between them.
shown = {30, 40, 235}
layers = view.begin_layers()
while not layers.at_end():
    node = layers.current()
    node.visible = node.source_layer in shown
    if node.source_layer == 235:
        node.dither_pattern = 1
    layers.next()

box = view.active_cellview().layout().top_cell().dbbox()
height_px = int(round(width_px * box.height() / box.width()))
view.zoom_box(box)
view.save_image(png_file, width_px, height_px)
print(f"picture: {png_file}, {width_px} x {height_px} pixels")
