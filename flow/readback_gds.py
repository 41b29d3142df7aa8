# ==============================================================
# readback_gds.py  Hand-off GDS read back in KLayout
# ==============================================================
#
# Run by KLayout: klayout -zz -r flow/readback_gds.py -rd gds_file=...
# -rd def_file=... -rd signoff_report=... -rd design=... -rd summary=...

import hashlib
import json
import re
import sys

import pya


def fail(line):
    with open(summary, "a") as stream:
        stream.write(f"{line}: FAIL\n")
    print(f"readback: {line}", file=sys.stderr)
    sys.exit(1)


# --------------------------------------------------------------
# Die and components of the final DEF
# --------------------------------------------------------------

units = die = components = None
with open(def_file) as stream:
    for line in stream:
        if match := re.match(r"UNITS DISTANCE MICRONS (\d+) ;", line):
            units = int(match.group(1))
        elif match := re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", line):
            die = [int(value) for value in match.groups()]
        elif match := re.match(r"COMPONENTS (\d+) ;", line):
            components = int(match.group(1))
            break
if units is None or die is None or components is None:
    fail("gds: the final DEF has no units, die area or component count")
die_um = [value / units for value in die]

# --------------------------------------------------------------
# Layout
# --------------------------------------------------------------

layout = pya.Layout()
try:
    layout.read(gds_file)
except RuntimeError as error:
    fail(f"gds: cannot read {gds_file}: {error}")

tops = [cell.name for cell in layout.top_cells()]
if tops != [design]:
    fail(f"gds: top cells {tops}, expected {design}")
top = layout.top_cell()

box = top.dbbox()
box_um = [round(value, 3) for value in (box.left, box.bottom, box.right, box.top)]
if box_um != die_um:
    fail(f"gds: box {box_um} um against the die {die_um} um")

# Every component of the DEF is placed, and only the SRAMs, which the
# kit ships without a layout, stay empty.
placed = 0
macros = 0
for instance in top.each_inst():
    name = instance.cell.name
    if name.startswith("VIA_"):
        continue
    placed += 1
    macros += bool(re.fullmatch(r"fake(ram|regfile).*", name))
if placed != components:
    fail(f"gds: {placed} instances against the DEF's {components} components")
empty = [cell.name for cell in layout.each_cell()
         if cell.is_empty() and not re.fullmatch(r"fake(ram|regfile).*", cell.name)]
if empty:
    fail(f"gds: cells without layout: {' '.join(empty[:5])}")

# --------------------------------------------------------------
# Stream judged by sign-off
# --------------------------------------------------------------

try:
    with open(signoff_report) as stream:
        inputs = json.load(stream)["inputs"]
except (OSError, ValueError, KeyError) as error:
    fail(f"gds: cannot read the inputs of {signoff_report}: {error}")
judged = [digest for path, digest in inputs.items() if path.endswith("/6_final.gds")]
if len(judged) != 1:
    fail(f"gds: {signoff_report} names {len(judged)} final streams")
digest = hashlib.sha256()
with open(gds_file, "rb") as stream:
    for block in iter(lambda: stream.read(1 << 20), b""):
        digest.update(block)
if digest.hexdigest() != judged[0]:
    fail(f"gds: {gds_file} is not the stream that sign-off judged")

with open(summary, "a") as stream:
    stream.write(f"gds: top cell {design}, box {' '.join(f'{value:.3f}' for value in box_um)} um as the die, "
                 f"{placed} instances as the DEF's components, {macros} SRAMs, {layout.cells()} cells, "
                 f"the stream that sign-off judged\n")
