# ====================================================================
# clock_picture_draw.py   Clock structure picture of a clock dump
# ====================================================================

import math
import re
import sys
from collections import Counter
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

dump_file, png_file = sys.argv[1:]
if not Path(dump_file).is_file():
    sys.exit(f"clock picture: no dump at {dump_file}")

# --------------------------------------------------------------------
# Sizes and colours
# --------------------------------------------------------------------

WIDTH         = 1600
LINE_WIDTH    = 3
TEXT_FONT     = 3
TEXT_HEIGHT   = 2.8
TITLE_HEIGHT  = 3.0
MACRO_TEXT    = 8.0
LEGEND_TEXT   = 2.4
LEGEND_ROW    = 3.8
LEGEND_SWATCH = 2.2
LEGEND_SCALE  = 1.4
DEPTH_PITCH   = 8.0
LEAF_WIRE     = 0.18
TRUNK_WIRE    = 0.6
REGISTER_DOT  = 0.45
LOAD_DOT      = 0.6
UNLOADED_RING = 4.0
PIN_LENGTH    = 2.5
PIN_WIDTH     = 0.8

# Mean width of a character of the view's stroke font, as a share of the
# text height. The view reports no text extents, so the legend is laid out
# with this figure.
CHARACTER_WIDTH = 0.82

# Depth colours are spread over these stops, from the port to the deepest
# leaf. They are dark enough to read as thin lines on white.
DEPTH_STOPS = [0x23238e, 0x1f5fd6, 0x1a9bc9, 0x1f9e5a, 0x8aa31a, 0xe0a010, 0xe8601c, 0xb3001e]

PORT_WIRE   = 0x000000
PCLK        = 0xd21fc8
MARKER_EDGE = 0x000000
NEUTRAL     = 0x9a9a9a
REGISTER    = 0xd4d4d4
LOAD        = 0x7a7a7a
UNLOADED    = 0xff0000
MACRO       = 0x505050
MACRO_LABEL = 0xb8b8b8
KEEPOUT     = 0x808080
BACKGROUND  = 0xffffff

MACRO_LABELS = {"tbl": "T", "sbuf": "S"}

# kind: legend text, shape, size in um
MARKERS = {
    "clkbuf": ("Buffer clkbuf",             "square",   1.5),
    "delay":  ("Buffer delaybuf",           "circle",   1.6),
    "split":  ("Buffer clock_split_buffer", "diamond",  2.0),
    "sram":   ("Buffer sram_clock_buffer",  "hexagon",  2.2),
    "port":   ("Buffer port_clock_buffer",  "cross",    2.2),
    "eco":    ("Buffer eco_clock_buffer",   "pentagon", 2.0),
    "ICGx4":  ("Clock gate ICGx4",          "triangle", 2.6),
    "ICGx1":  ("Clock gate ICGx1",          "triangle", 1.8),
}


def hex_mix(low, high, weight):
    channels = [((low >> shift) & 0xff) * (1 - weight) + ((high >> shift) & 0xff) * weight for shift in (16, 8, 0)]
    return (round(channels[0]) << 16) | (round(channels[1]) << 8) | round(channels[2])


def depth_colours(count):
    colours = []
    for depth in range(count):
        position = depth / max(count - 1, 1) * (len(DEPTH_STOPS) - 1)
        index = min(int(position), len(DEPTH_STOPS) - 2)
        colours.append(hex_mix(DEPTH_STOPS[index], DEPTH_STOPS[index + 1], position - index))
    return colours


# --------------------------------------------------------------------
# Read the dump
# --------------------------------------------------------------------

database_name = None
micron = None
die = None
macros = []
keepouts = []
ports = []
cells = []
wires = []
unloaded = set()

with open(dump_file) as dump:
    for line in dump:
        kind, *values = line.split()
        if kind == "database":
            database_name = values[0]
        elif kind == "dbu":
            micron = int(values[0])
        elif kind == "die":
            die = db.Box(*map(int, values))
        elif kind == "macro":
            macros.append((values[0], db.Box(*map(int, values[1:]))))
        elif kind == "keepout":
            keepouts.append(db.Box(*map(int, values)))
        elif kind == "port":
            ports.append((values[0], db.Point(int(values[1]), int(values[2]))))
        elif kind == "cell":
            clock, cell_kind, depth, master, name, x, y = values
            cells.append((clock, cell_kind, int(depth), master, name.replace("\\", ""), db.Point(int(x), int(y))))
        elif kind == "wire":
            clock, depth, role, *points = values
            wires.append((clock, int(depth), role, *map(int, points)))
        elif kind == "unloaded":
            unloaded.add(values[1].replace("\\", ""))

if database_name is None or micron is None or die is None or not (macros and keepouts and ports and cells and wires):
    sys.exit(f"{dump_file}: no database, die, macros, keep-out, ports, cells or wires")

tree_depths = [depth for clock, kind, depth, *_ in cells if clock == "clk" and kind not in ("register", "load")]
colours = depth_colours(max(tree_depths) + 1)

layout = db.Layout()
layout.dbu = 1.0 / micron
top = layout.create_cell("clock_structure")


def um(value):
    return round(value * micron)


# --------------------------------------------------------------------
# Layers
# --------------------------------------------------------------------

# Every style gets its own layer, and a layer with a higher rank is drawn
# over a lower one.
styles = {}


def layer(key, rank, fill, frame=None, pattern=0, line=1):
    if key not in styles:
        styles[key] = (layout.layer(len(styles) + 1, 0), rank, fill, fill if frame is None else frame, pattern, line)
    return styles[key][0]


def wire_layer(clock, depth, role):
    rank = (10 if role == "leaf" else 30) - depth * 0.01
    colour = PCLK if clock == "pclk" else PORT_WIRE if depth < 0 else colours[depth]
    return layer(("wire", clock, depth, role), rank, colour)


def marker_layer(clock, kind, depth):
    colour = PCLK if clock == "pclk" else colours[depth]
    rank = 60 if kind.startswith("ICG") else 50
    return layer(("marker", clock, kind, depth), rank, colour, MARKER_EDGE)


# --------------------------------------------------------------------
# Shapes
# --------------------------------------------------------------------

def regular(centre, size, corners, turn):
    radius = um(size) / 2
    return db.Polygon([db.Point(round(centre.x + radius * math.cos(turn + 2 * math.pi * index / corners)),
                                round(centre.y + radius * math.sin(turn + 2 * math.pi * index / corners)))
                       for index in range(corners)])


def marker(shape, centre, size):
    half = um(size) // 2
    if shape == "square":
        return db.Polygon(db.Box(centre.x - half, centre.y - half, centre.x + half, centre.y + half))
    if shape == "circle":
        return regular(centre, size, 16, 0)
    if shape == "diamond":
        return regular(centre, size, 4, 0)
    if shape == "hexagon":
        return regular(centre, size, 6, 0)
    if shape == "pentagon":
        return regular(centre, size, 5, math.pi / 2)
    if shape == "triangle":
        return regular(centre, size * 1.15, 3, math.pi / 2)
    arm = half // 3
    cross = db.Region(db.Box(centre.x - half, centre.y - arm, centre.x + half, centre.y + arm))
    cross.insert(db.Box(centre.x - arm, centre.y - half, centre.x + arm, centre.y + half))
    cross.merge()
    return next(iter(cross.each()))


def ring(centre, size):
    outer = db.Region(regular(centre, size, 24, 0))
    return outer - db.Region(regular(centre, size * 0.72, 24, 0))


# Macro names are upper case, so they are drawn as shapes in the generator's
# font, which has no lower case, and take the colour of their layer.
generator = db.TextGenerator.default_generator()
text_extent = db.Box()


def write_text(text, height, point, text_layer, align="left"):
    global text_extent
    label = db.Text(text, db.Trans(point.x, point.y))
    label.size = um(height)
    label.halign = {"left": db.HAlign.HAlignLeft, "centre": db.HAlign.HAlignCenter,
                    "right": db.HAlign.HAlignRight}[align]
    label.valign = db.VAlign.VAlignCenter
    top.shapes(text_layer).insert(label)
    length = um(CHARACTER_WIDTH * height * len(text))
    left = {"left": point.x, "centre": point.x - length // 2, "right": point.x - length}[align]
    box = db.Box(left, point.y - um(height) * 3 // 4, left + length, point.y + um(height) * 3 // 4)
    text_extent += box
    return box


def kind_key(kind, master):
    if kind != "gate":
        return kind
    match = re.match(r"(ICGx\d+)_", master)
    if not match or match.group(1) not in MARKERS:
        sys.exit(f"clock picture: no marker for the clock gate {master}")
    return match.group(1)


# --------------------------------------------------------------------
# Outline, macros, keep-out
# --------------------------------------------------------------------

# The view marks the origin of every text with a dot in the frame colour of
# its layer. That frame is the background colour, and the text colour is
# set in the view.
text_layer = layer("text", 90, 0x000000, BACKGROUND)
top.shapes(layer("die", 1, 0xffffff, 0x000000, 1, 2)).insert(die)

macro_layer = layer("macro", 40, MACRO, MACRO, 1, 3)
macro_text = layer("macro_text", 41, MACRO_LABEL)
for name, box in macros:
    top.shapes(macro_layer).insert(box)
    match = re.search(r"(\w+)_ram(\d+)/", name)
    if match and match.group(1) in MACRO_LABELS:
        label = generator.text(MACRO_LABELS[match.group(1)] + match.group(2), layout.dbu, MACRO_TEXT)
        label.move(box.center() - label.bbox().center())
        top.shapes(macro_text).insert(label)

keepout_layer = layer("keepout", 2, KEEPOUT, KEEPOUT, 8, 2)
for box in keepouts:
    top.shapes(keepout_layer).insert(box)

# --------------------------------------------------------------------
# Wires
# --------------------------------------------------------------------

for clock, depth, role, x0, y0, x1, y1 in wires:
    width = um(LEAF_WIRE if role == "leaf" else TRUNK_WIRE)
    path = db.Path([db.Point(x0, y0), db.Point(x1, y1)], width, width // 2, width // 2)
    top.shapes(wire_layer(clock, depth, role)).insert(path)

# --------------------------------------------------------------------
# Cells
# --------------------------------------------------------------------

counts = Counter()
register_layer = layer("register", 5, REGISTER)
load_layer = layer("load", 45, LOAD)
unloaded_layer = layer("unloaded", 70, UNLOADED)

for clock, kind, depth, master, name, centre in cells:
    key = kind_key(kind, master)
    counts[(clock, key)] += 1
    if kind == "register":
        half = um(REGISTER_DOT) // 2
        top.shapes(register_layer).insert(db.Box(centre.x - half, centre.y - half, centre.x + half, centre.y + half))
    elif kind == "load":
        top.shapes(load_layer).insert(marker("square", centre, LOAD_DOT))
    else:
        _, shape, size = MARKERS[key]
        top.shapes(marker_layer(clock, key, depth)).insert(marker(shape, centre, size))
        if name in unloaded:
            top.shapes(unloaded_layer).insert(ring(centre, UNLOADED_RING))

# --------------------------------------------------------------------
# Clock ports
# --------------------------------------------------------------------

# clk and pclk lie only a few microns apart on the south edge, so the name
# of the western port is written to the west of its tick and the others to
# the east.
port_layer = layer("port", 80, 0x000000)
label_bottom = die.bottom
for index, (name, centre) in enumerate(sorted(ports, key=lambda port: port[1].x)):
    half = um(PIN_WIDTH) // 2
    top.shapes(port_layer).insert(db.Box(centre.x - half, die.bottom - um(PIN_LENGTH), centre.x + half, die.bottom))
    gap = um(PIN_WIDTH)
    anchor = db.Point(centre.x + (gap if index else -gap), die.bottom - um(PIN_LENGTH))
    box = write_text(name, TEXT_HEIGHT, anchor, text_layer, "left" if index else "right")
    label_bottom = min(label_bottom, box.bottom)

# --------------------------------------------------------------------
# Title
# --------------------------------------------------------------------

write_text(f"Clock structure of {database_name}", TITLE_HEIGHT,
           db.Point(die.left, die.top + um(2 * TITLE_HEIGHT)), text_layer)

# --------------------------------------------------------------------
# Legend
# --------------------------------------------------------------------

swatch = um(LEGEND_SWATCH)
row = um(LEGEND_ROW)
y = label_bottom - um(2 * TEXT_HEIGHT)
write_text("Depth of clk cells and of the wires that they drive, counting buffers and gates from the port",
           TEXT_HEIGHT, db.Point(die.left, y), text_layer)

# Depth bar
y -= row * 3 // 2
pitch = um(DEPTH_PITCH)
x = die.left
port_net = layer(("wire", "clk", -1, "trunk"), 30, PORT_WIRE)
width = um(TRUNK_WIRE)
top.shapes(port_net).insert(db.Box(x, y - width // 2, x + swatch, y + width // 2))
write_text("port", LEGEND_TEXT, db.Point(x + swatch // 2, y - row), text_layer, "centre")
for depth in range(len(colours)):
    x += pitch
    top.shapes(marker_layer("clk", "clkbuf", depth)).insert(marker("square", db.Point(x + swatch // 2, y), LEGEND_SWATCH))
    write_text(str(depth), LEGEND_TEXT, db.Point(x + swatch // 2, y - row), text_layer, "centre")
y -= row * 5 // 2

# Each entry is a layer and a shape centred on the swatch. Counts carry no
# thousands separator, because the comma of the stroke font reads as a
# point.
cell_entries = []
for key, (text, shape, size) in MARKERS.items():
    if counts[("clk", key)]:
        cell_entries.append((layer(("legend", key), 50, NEUTRAL, MARKER_EDGE), (shape, size),
                             f"{text} ({counts[('clk', key)]})"))

other_entries = [
    (load_layer, ("square", LOAD_DOT), f"Dummy load clkload ({counts[('clk', 'load')]})"),
    (register_layer, ("square", 1.0), f"Register ({counts[('clk', 'register')]})"),
]
if unloaded:
    other_entries.append((unloaded_layer, "ring", f"Buffer without a load ({len(unloaded)})"))
pclk_cells = sum(count for (clock, kind), count in counts.items() if clock == "pclk" and kind not in ("register", "load"))
other_entries.append((layer(("legend", "pclk"), 50, PCLK, MARKER_EDGE), ("square", LEGEND_SWATCH),
                      f"pclk tree ({pclk_cells} cells, {counts[('pclk', 'register')]} registers)"))

keepout_box = keepouts[0]
floor_entries = [
    (layer(("legend", "trunk"), 0, NEUTRAL), "trunk", "Wire to buffers and gates"),
    (layer(("legend", "leaf"), 0, NEUTRAL), "leaf", "Wire to registers and SRAMs"),
    (macro_layer, "box", "SRAM macro"),
    (keepout_layer, "box", f"Keep-out {keepout_box.width() / micron:g} x {keepout_box.height() / micron:g} um"),
]

x = die.left
for column in (cell_entries, other_entries + floor_entries):
    right = x
    for index, (entry_layer, shape, text) in enumerate(column):
        middle = db.Point(x + swatch // 2, y - index * row)
        if shape in ("trunk", "leaf"):
            width = um(TRUNK_WIRE if shape == "trunk" else LEAF_WIRE)
            top.shapes(entry_layer).insert(db.Box(x, middle.y - width // 2, x + swatch, middle.y + width // 2))
        elif shape == "box":
            top.shapes(entry_layer).insert(db.Box(x, middle.y - swatch // 2, x + swatch, middle.y + swatch // 2))
        elif shape == "ring":
            top.shapes(entry_layer).insert(ring(middle, LEGEND_SWATCH * 1.3))
        else:
            top.shapes(entry_layer).insert(marker(shape[0], middle, shape[1] * LEGEND_SCALE))
        text_box = write_text(text, LEGEND_TEXT, db.Point(x + 2 * swatch, middle.y), text_layer)
        right = max(right, text_box.right)
    x = right + 3 * swatch

# --------------------------------------------------------------------
# Render
# --------------------------------------------------------------------

view = lay.LayoutView()
view.set_config("background-color", f"#{BACKGROUND:06x}")
view.set_config("grid-visible", "false")
view.set_config("text-font", str(TEXT_FONT))
view.set_config("apply-text-trans", "true")
view.set_config("text-color", "#000000")
view.show_layout(layout, False)
view.clear_layers()

# The view draws the last layer on top.
for key, (index, rank, fill, frame, pattern, line) in sorted(styles.items(), key=lambda item: item[1][1]):
    info = layout.get_info(index)
    node = lay.LayerPropertiesNode()
    node.source = f"{info.layer}/{info.datatype}@1"
    node.fill_color = fill
    node.frame_color = frame
    node.dither_pattern = pattern
    node.width = line
    view.insert_layer(view.end_layers(), node)

view.max_hier()
picture = (top.bbox() + text_extent).enlarged(um(3), um(3))
height = round(WIDTH * picture.height() / picture.width())
view.save_image_with_options(png_file, WIDTH, height, LINE_WIDTH, 2, 0, picture.to_dtype(layout.dbu), False)
print(f"picture {png_file} {WIDTH} x {height}")
