# ==============================================================
# layout_picture.py  Layout picture of units, SRAMs and pins
# ==============================================================
#
# Usage: klayout -zz -r flow/layout_picture.py -rd units=FILE -rd out=PNG [-rd width=800]

import re
import klayout.db as db
import klayout.lay as lay

units_file = units
picture    = out
width      = int(globals().get("width", "800"))

# --------------------------------------------------------------
# Units, SRAMs and pins
# --------------------------------------------------------------

die    = None
srams  = []
cells  = []
pins   = []
with open(units_file) as source:
    for line in source:
        kind, *fields = line.split()
        if kind == "die":
            die = db.DBox(*map(float, fields))
        elif kind == "sram":
            role, unit = fields[:2]
            srams.append((role, unit, db.DBox(*map(float, fields[2:]))))
        elif kind == "cell":
            cells.append((fields[0], db.DBox(*map(float, fields[1:]))))
        elif kind == "pin":
            pins.append((fields[0], db.DBox(*map(float, fields[1:]))))

# --------------------------------------------------------------
# Colours
# --------------------------------------------------------------

# Lane 0 dark, lane 1 light
lane_units = [
    ("bit reader",  ".u_bitrd", 0x1f6fb4, 0x8cbde6),
    ("rANS",        ".u_rans",  0xc62828, 0xf29a9a),
    ("context",     ".u_ctx",   0x2e8b2e, 0x9bd69b),
    ("coefficient", ".u_coef",  0x7b4fb0, 0xc8b3e3),
    ("scheduler",   "",         0x8a5a2b, 0xd4b08c),
]
block_units = [
    ("input unit",      "u_in",     0xf08c00),
    ("APB",             "u_apb",    0xd9489e),
    ("CDC",             "u_cdc",    0x00a0b0),
    ("clock and reset", "u_clkrst", 0x9a9a00),
    ("other",           "other",    0xb4b4b4),
]

unit_colour = {}
for text, name, shade0, shade1 in lane_units:
    unit_colour[f"u_lane0{name}"] = shade0
    unit_colour[f"u_lane1{name}"] = shade1
for text, name, shade in block_units:
    unit_colour[name] = shade

# Pin groups with their label row, so that the short groups' labels
# clear their neighbours
pin_groups = [
    ("lane 0 coefficients", r"coef0_",                 0),
    ("section stream",      r"sec_(valid|ready|data)", 0),
    ("chunk request",       r"sec_req_",               1),
    ("clock, reset",        r"(clk|rst_n)$",           2),
    ("lane 1 coefficients", r"coef1_",                 0),
    ("APB",                 r"apb_",                   0),
    ("test and scan",       r"(test_|scan_)",          0),
]

# Neighbouring groups alternate in shade
pin_colours = [0x303030, 0x707070]

role_names = {
    "distribution": "distribution",
    "context_map":  "context map",
    "orders":       "orders",
    "top_row":      "top row",
    "assembly":     "assembly",
    "input_buffer": "input buffer",
}
lane_names = {"u_lane0": "lane 0", "u_lane1": "lane 1", "u_in": ""}

# --------------------------------------------------------------
# Layout
# --------------------------------------------------------------

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
view = lay.LayoutView()
view.show_layout(layout, False)

def add_layer(number, fill, frame, dither, line_width=1):
    props = lay.LayerProperties()
    props.source = f"{number}/0"
    props.fill_color = fill
    props.frame_color = frame
    props.dither_pattern = dither
    props.width = line_width
    view.insert_layer(view.end_layers(), props)
    return top.shapes(layout.layer(number, 0))

# Dither patterns
solid  = 0
hollow = 1

unit_shapes = {}
for number, (unit, colour) in enumerate(unit_colour.items()):
    unit_shapes[unit] = add_layer(10 + number, colour, colour, solid)
sram_shapes = add_layer(40, 0xf4f4f4, 0x202020, solid, 2)
die_shapes  = add_layer(41, 0xffffff, 0x202020, hollow, 1)
pin_shapes  = [add_layer(42 + i, colour, colour, solid) for i, colour in enumerate(pin_colours)]

# Text takes the view's text colour. The layer's own colour marks
# each text origin with a dot, so it is the background colour.
text_shapes = add_layer(50, 0xffffff, 0xffffff, hollow, 0)

def label(text, x, y, size, rotated=False, halign=1, valign=1):
    item = db.DText(text, db.DTrans(1 if rotated else 0, False, x, y))
    item.size = size
    item.font = 2
    item.halign = halign
    item.valign = valign
    text_shapes.insert(item)

# --------------------------------------------------------------
# Cells by unit
# --------------------------------------------------------------

# Each bin of the grid takes the unit with the most cell area in it.
bin_size = 1.08
bins = {}
for unit, box in cells:
    centre = box.center()
    key = (int(centre.x // bin_size), int(centre.y // bin_size))
    areas = bins.setdefault(key, {})
    areas[unit] = areas.get(unit, 0.0) + box.area()

regions = {unit: db.Region() for unit in unit_shapes}
step = round(bin_size / layout.dbu)
for (i, j), areas in bins.items():
    unit = max(areas, key=areas.get)
    regions[unit].insert(db.Box(i * step, j * step, (i + 1) * step, (j + 1) * step))
for unit, region in regions.items():
    unit_shapes[unit].insert(region.merged())

# --------------------------------------------------------------
# SRAMs
# --------------------------------------------------------------

text_size = 3.2
for role, unit, box in srams:
    sram_shapes.insert(box)
    centre = box.center()
    lane = lane_names[unit]

    # Upright macros turned, in two lines
    if box.width() > box.height():
        label(f"{lane} {role_names[role]}".strip(), centre.x, centre.y, text_size * 1.2)
    elif lane:
        label(lane, centre.x - 0.6 * text_size, centre.y, text_size, rotated=True)
        label(role_names[role], centre.x + 0.6 * text_size, centre.y, text_size, rotated=True)
    else:
        label(role_names[role], centre.x, centre.y, text_size, rotated=True)

# --------------------------------------------------------------
# Die and pins
# --------------------------------------------------------------

die_shapes.insert(die)

tick = 2.5
for index, (name, pattern, row) in enumerate(pin_groups):
    group = [box for pin, box in pins if re.match(pattern, pin)]
    span = db.DBox()
    for box in group:
        span += box
    shapes = pin_shapes[index % 2]

    if span.bottom <= die.bottom:
        for box in group:
            x = box.center().x
            shapes.insert(db.DBox(x - 0.2, die.bottom - tick, x + 0.2, die.bottom))
        label(name, span.center().x, die.bottom - tick - 1.0 - row * 4.0, text_size, valign=0)
    else:
        for box in group:
            y = box.center().y
            shapes.insert(db.DBox(die.left - tick, y - 0.2, die.left, y + 0.2))
        label(name, die.left - tick - 1.0, span.center().y, text_size, rotated=True, valign=2)

# --------------------------------------------------------------
# Legend
# --------------------------------------------------------------

swatch = 4.0
column = 44.0
legend_top = die.bottom - 18.0
for number, (text, name, shade0, shade1) in enumerate(lane_units):
    x = die.left + 28.0 + number * column
    label(text, x + swatch / 2, legend_top, text_size, valign=0)
    for lane in range(2):
        unit = f"u_lane{lane}{name}"
        y = legend_top - 6.0 - lane * 6.0
        unit_shapes[unit].insert(db.DBox(x, y - swatch, x + swatch, y))

for lane in range(2):
    label(f"lane {lane}", die.left, legend_top - 8.0 - lane * 6.0, text_size, halign=0)

for number, (text, name, shade) in enumerate(block_units):
    x = die.left + number * 52.0
    y = legend_top - 20.0
    unit_shapes[name].insert(db.DBox(x, y - swatch, x + swatch, y))
    label(text, x + swatch + 1.5, y - swatch / 2, text_size, halign=0)

# --------------------------------------------------------------
# Picture
# --------------------------------------------------------------

view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("grid-show-ruler", "false")
view.set_config("text-visible", "true")
view.set_config("apply-text-trans", "true")
view.set_config("text-color", "#000000")
view.max_hier()

frame = db.DBox(die.left - 10.0, legend_top - 28.0, die.right + 2.0, die.top + 2.0)
height = int(width * frame.height() / frame.width())
view.save_image_with_options(picture, width, height, 0, 2, 0, frame, False)
print(f"layout_picture: {picture} {width} x {height}")
