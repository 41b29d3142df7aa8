# ==============================================================
# layout_picture.py  Small PNG of a placed or routed layout
# ==============================================================
#
# Usage: klayout -zz -r flow/layout_picture.py -rd layout=FILE -rd out=PNG
#        [-rd lefs="a.lef b.lef"] [-rd width=800]
# FILE is a DEF (with the LEFs given) or a GDS.

import os
import klayout.db as db
import klayout.lay as lay

layout_file = layout
picture     = out
size        = int(globals().get("width", "800"))
lef_files   = globals().get("lefs", "").split()

# Load
view = lay.LayoutView()
options = db.LoadLayoutOptions()
if lef_files:
    options.lefdef_config.macro_resolution_mode = 1
    options.lefdef_config.lef_files = lef_files
    options.lefdef_config.read_lef_with_def = False
view.load_layout(layout_file, options, True)

# Draw
view.max_hier()
view.zoom_fit()

# Only the routing layers M3 to M6 are shown. The cell layers and the
# M8 and M9 straps cover the whole block and would hide the macros and
# the routing between them.
shown = {30, 40, 50, 60}
layers = view.begin_layers()
while not layers.at_end():
    node = layers.current()
    node.visible = node.source_layer in shown
    layers.next()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.save_image(picture, size, int(size * 0.65))
print(f"layout_picture: {picture}")
