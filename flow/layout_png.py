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
view.set_config("background-color", "#000000")
view.load_layout(gds_file, False)
view.load_layer_props(os.path.join(platform, "KLayout", "asap7.lyp"))
view.max_hier()
view.zoom_fit()

# Only the die outline and the routing layers M2 to M7 are shown. The
# cell layers and the M8 and M9 straps cover the whole block, while the
# macros, which block M1 to M4 and carry no layout, stand out dark.
shown = {20, 30, 40, 50, 60, 70, 235}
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
