# ==========================================================================
# layout_picture.py
# Floorplan picture of a database, drawn by KLayout
# ==========================================================================

# Usage: klayout -zz -r layout_picture.py -rd data=X.json -rd png_file=X.png [-rd title=TEXT]
# The data comes from layout_picture_data.py.
import json
import os

import pya

data = json.load(open(globals()["data"]))
title = globals().get("title", "")
width = 1400

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell(data["design"])


def shapes(layer):
    return top.shapes(layout.layer(layer, 0))


def rectangle(layer, x0, y0, x1, y1):
    shapes(layer).insert(pya.DBox(x0, y0, x1, y1))


# Text as polygons, so that it scales with the picture
font = pya.TextGenerator.default_generator()


def text(layer, string, x, y, height, anchor="left"):
    region = font.text(string, layout.dbu, height / font.dheight())
    box = region.bbox()
    if anchor == "centre":
        dx = x / layout.dbu - box.center().x
        dy = y / layout.dbu - box.center().y
    else:
        dx = x / layout.dbu - box.left
        dy = y / layout.dbu - box.bottom
    shapes(layer).insert(region.moved(int(round(dx)), int(round(dy))))
    return (box.width() * layout.dbu, box.height() * layout.dbu)


# --------------------------------------------------------------------------
# Layers
# --------------------------------------------------------------------------

DIE        = 1
CORE       = 2
MACRO      = 3
MACRO_TEXT = 4
TEXT       = 5
DENSITY    = 10
PINS       = 20
CLOCK      = 30

# Pin groups by name prefix, the last taking any other port
interfaces = [
    ("source", ("source_",), 0x1f77b4),
    ("base", ("base_",), 0x17becf),
    ("temporal in", ("temporal_in_",), 0x2ca02c),
    ("temporal out", ("temporal_out_",), 0x8c564b),
    ("L-1 coefficients", ("l1_",), 0xff7f0e),
    ("L-2 coefficients", ("l2_",), 0x9467bd),
    ("registers", ("reg_",), 0xe377c2),
    ("clock, reset, test", ("clk", "rst_n", "test_mode", "scan_"), 0x444444),
]
shades = [0xe9eef5, 0xd0dbea, 0xb4c6df, 0x95aed2, 0x7393c3, 0x4f75b1]
thresholds = [0.05, 0.20, 0.35, 0.50, 0.65, 0.80]

# Layer, fill, frame and frame width in pixels; a layer without a fill is
# drawn as its frame alone
styles = [(DIE, None, 0x000000, 2), (CORE, None, 0x888888, 1)]
styles += [(DENSITY + level, shade, shade, 0) for level, shade in enumerate(shades)]
styles += [(MACRO, 0xf6e7c1, 0x8a5a00, 2), (MACRO_TEXT, 0x5a3b00, 0x5a3b00, 0), (CLOCK, 0xd62728, 0xd62728, 0)]
styles += [(PINS + index, colour, colour, 0) for index, (name, prefixes, colour) in enumerate(interfaces)]
styles += [(TEXT, 0x000000, 0x000000, 0)]

# --------------------------------------------------------------------------
# Outline and cells
# --------------------------------------------------------------------------

die_x0, die_y0, die_x1, die_y1 = data["die"]
rectangle(DIE, *data["die"])
rectangle(CORE, *data["core"])

density = data["density"]
size = density["bin"]
for row in range(density["rows"]):
    for column in range(density["columns"]):
        value = density["values"][row * density["columns"] + column]
        level = sum(value >= threshold for threshold in thresholds) - 1
        if level < 0:
            continue
        x = die_x0 + column * size
        y = die_y0 + row * size
        rectangle(DENSITY + level, x, y, min(x + size, die_x1), min(y + size, die_y1))

# --------------------------------------------------------------------------
# Macros
# --------------------------------------------------------------------------

for macro in data["macros"]:
    x0, y0, x1, y1 = macro["box"]
    rectangle(MACRO, x0, y0, x1, y1)
    height = min(6.0, (x1 - x0) / max(3, len(macro["label"])) * 1.2)
    text(MACRO_TEXT, macro["label"], (x0 + x1) / 2, (y0 + y1) / 2, height, "centre")

# --------------------------------------------------------------------------
# Pins
# --------------------------------------------------------------------------

# Pins are drawn as marks outside the die, far wider than the shapes
mark_length = 5.0
mark_width = 0.8
for pin in data["pins"]:
    group = next((index for index, (name, prefixes, colour) in enumerate(interfaces)
                  if pin["name"].startswith(prefixes)), len(interfaces) - 1)
    x0, y0, x1, y1 = pin["box"]
    x = (x0 + x1) / 2
    y = (y0 + y1) / 2
    half = mark_width / 2
    if pin["side"] == "north":
        rectangle(PINS + group, x - half, die_y1, x + half, die_y1 + mark_length)
    elif pin["side"] == "south":
        rectangle(PINS + group, x - half, die_y0 - mark_length, x + half, die_y0)
    elif pin["side"] == "west":
        rectangle(PINS + group, die_x0 - mark_length, y - half, die_x0, y + half)
    else:
        rectangle(PINS + group, die_x1, y - half, die_x1 + mark_length, y + half)

# --------------------------------------------------------------------------
# Clock tree
# --------------------------------------------------------------------------

levels = 0
for net in data["clock"]:
    levels = max(levels, net["level"])
    start = pya.DPoint(*net["from"])
    for target in net["to"]:
        end = pya.DPoint(*target)
        shapes(CLOCK).insert(pya.DPath([start, end], 0.6))
        rectangle(CLOCK, end.x - 1.0, end.y - 1.0, end.x + 1.0, end.y + 1.0)

# --------------------------------------------------------------------------
# Title and legend
# --------------------------------------------------------------------------

heading = f"{data['design']}   {os.path.basename(data['database'])}"
if title:
    heading += f"   {title}"
text(TEXT, heading, die_x0, die_y1 + mark_length + 3.0, 6.0)

# Three rows under the die: pin interfaces, cells and clock, macros
swatch = 4.0
row = die_y0 - mark_length - 4.0 - swatch
x = die_x0
text_width, text_height = text(TEXT, "pins:", x, row + 0.5, swatch - 0.5)
x += text_width + 4.0
for index, (name, prefixes, colour) in enumerate(interfaces):
    rectangle(PINS + index, x, row, x + swatch, row + swatch)
    text_width, text_height = text(TEXT, name, x + swatch + 1.5, row + 0.5, swatch - 0.5)
    x += swatch + 1.5 + text_width + 8.0

row -= swatch + 3.0
x = die_x0
for level, shade in enumerate(shades):
    rectangle(DENSITY + level, x, row, x + swatch, row + swatch)
    x += swatch
text_width, text_height = text(TEXT, f"standard cell area in {density['bin']:g} um bins, "
                               f"{thresholds[0]:.0%} to over {thresholds[-1]:.0%} ({data['cells']:,} cells)",
                               x + 1.5, row + 0.5, swatch - 0.5)
x += 1.5 + text_width + 12.0
if levels:
    shapes(CLOCK).insert(pya.DPath([pya.DPoint(x, row + swatch / 2), pya.DPoint(x + 2 * swatch, row + swatch / 2)], 0.6))
    reach = "1 level" if levels == 1 else f"{levels} levels"
    text(TEXT, f"clock nets between ports, buffers and gates, {reach} from the ports", x + 2 * swatch + 1.5,
         row + 0.5, swatch - 0.5)

row -= swatch + 3.0
x = die_x0
rectangle(MACRO, x, row, x + 2 * swatch, row + swatch)
text(TEXT, "SRAM macros: lb line buffer, src source delay, base base FIFO, tin temporal staging, "
     "tout temporal out, cand candidates", x + 2 * swatch + 1.5, row + 0.5, swatch - 0.5)

# --------------------------------------------------------------------------
# Picture
# --------------------------------------------------------------------------

view = pya.LayoutView()
view.show_layout(layout, False)
view.clear_layers()
for layer, fill, frame, line in styles:
    properties = pya.LayerProperties()
    properties.source = f"{layer}/0@1"
    properties.frame_color = frame
    properties.width = line
    if fill is None:
        properties.dither_pattern = 1
    else:
        properties.fill_color = fill
        properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)

view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.max_hier()
box = top.dbbox().enlarged(4.0, 4.0)
height = int(width * box.height() / box.width()) + 1
view.save_image_with_options(globals()["png_file"], width, height, 0, 2, 0, box, False)
print(f"picture: {globals()['png_file']}, {width} by {height} px")
