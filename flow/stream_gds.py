# ==============================================================
# stream_gds.py  Final DEF and cell layouts merged into GDS
# ==============================================================
#
# Run by KLayout: klayout -zz -r flow/stream_gds.py -rd def_file=...
# -rd gds_file=... -rd design=... -rd platform=... -rd macro_lef_dir=...

import os
import re
import sys

import pya

# --------------------------------------------------------------
# Technology
# --------------------------------------------------------------

# The platform's technology file holds the layer map. Its LEF paths
# would count from the DEF's folder, so the LEFs are given here with
# absolute paths, or the GDS silently loses its vias.
tech = pya.Technology()
tech.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = tech.load_layout_options

lef_dir = os.path.join(platform, "lef")
lefs = [os.path.join(lef_dir, "asap7_tech_1x_201209.lef")]
for vt in ("L", "R", "SL"):
    lefs.append(os.path.join(lef_dir, f"asap7sc7p5t_28_{vt}_1x_220121a.lef"))
# The SRAMs that lie on their side were placed from the flow's copies
# of their LEFs, whose M4 pins reach out to a whole via, and are read
# from those.
for macro in ("fakeregfile_128x64", "fakeram7_2048x39", "fakeram_256x128", "fakeram_256x64"):
    copy = os.path.abspath(os.path.join(macro_lef_dir, macro + ".lef"))
    lefs.append(copy if os.path.exists(copy) else os.path.join(lef_dir, macro + ".lef"))
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False

gds_dir = os.path.join(platform, "gds")
cell_gds = [os.path.join(gds_dir, f"asap7sc7p5t_28_{vt}_220121a.gds") for vt in ("L", "R", "SL")]

# The fakeram views have no layout, so their cells stay empty and the
# sign-off decks take them as black boxes.
allow_empty = re.compile(r"fake(ram|regfile).*")

# --------------------------------------------------------------
# Merge
# --------------------------------------------------------------

layout = pya.Layout()
layout.read(def_file, options)
top_index = layout.cell(design).cell_index()

# Cells from LEF are cleared and filled from the cell library GDS.
# KLayout names the DEF's vias VIA_*, and those stay.
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for path in cell_gds:
    layout.read(path)

merged = pya.Layout()
merged.dbu = layout.dbu
top = merged.create_cell(design)
top.copy_tree(layout.cell(design))

errors = 0
for cell in merged.each_cell():
    if cell.is_empty() and not allow_empty.fullmatch(cell.name):
        print(f"stream: cell {cell.name} has no layout")
        errors += 1
    if cell.name != design and cell.parent_cells() == 0:
        print(f"stream: cell {cell.name} is not placed in {design}")
        errors += 1

if errors:
    sys.exit(1)

merged.write(gds_file)
print(f"stream: {gds_file} written, {merged.cells()} cells")
