# ====================================================================
# picture.py   Floorplan picture of a database dump
# ====================================================================

import re
import sys
from collections import Counter, defaultdict

import klayout.db as db
import klayout.lay as lay

dump_file, png_file = sys.argv[1:]

# --------------------------------------------------------------------
# Units, pins and styles
# --------------------------------------------------------------------

# A cell belongs to the first unit whose pattern matches its instance path.
UNITS = [
    ("Input, loader, burst control",   0x4e79a7, r"u_front/u_(fft_in|tbl_in|loader|constants|control)/"),
    ("Equalizer lanes",                0x59a14f, r"u_front/u_lane"),
    ("Pilot estimator",                0xedc948, r"u_front/u_estimator/"),
    ("Table and symbol buffer ports",  0xb07aa1, r"u_front/u_(tables|writer)/|u_back/u_(sbuf|reader)/"),
    ("Rotator lanes",                  0xf28e2b, r"u_back/g_lane\[\d+\]\.u_rotator/"),
    ("Demapper lanes",                 0xe15759, r"u_back/g_lane\[\d+\]\.u_demapper/"),
    ("LLR packer and output queue",    0x76b7b2, r"u_back/u_(packer|output)"),
    ("APB slave and crossings",        0xff9da7, r"u_(apb|core_regs|rst_)"),
    ("Top level and inserted buffers", 0xbab0ac, r""),
]

PIN_GROUPS = [
    ("FFT input",            r"fft_"),
    ("Table stream",         r"tbl_"),
    ("LLR output",           r"llr_"),
    ("APB",                  r"p|irq"),
    ("Clocks, resets, scan", r""),
]

MACRO_LABELS = {"tbl": "T", "sbuf": "S"}

WIDTH         = 800
PIN_LENGTH    = 2.5
PIN_WIDTH     = 0.4
PIN_GAP       = 8.0
TEXT_HEIGHT   = 4.0
MACRO_TEXT    = 7.0
LEGEND_ROW    = 6.4
LEGEND_SWATCH = 3.6

# name: fill, frame, dither pattern
STYLES = {
    "die":      (0xffffff, 0x000000, 1),
    "macro":    (0x707070, 0x404040, 0),
    "soft":     (0x000000, 0x303030, 1),
    "keepout":  (0x000000, 0x000000, 8),
    "pin":      (0x000000, 0x000000, 0),
    "label":    (0x000000, 0x000000, 0),
    "macro_id": (0xffffff, 0xffffff, 0),
}

# --------------------------------------------------------------------
# Read the dump
# --------------------------------------------------------------------

records = defaultdict(list)
with open(dump_file) as dump:
    for line in dump:
        kind, name, *values = line.split()
        if kind == "dbu":
            micron = int(name)
        else:
            records[kind].append((name.replace("\\", ""), db.Box(*map(int, values))))

if not (records["die"] and records["cell"] and records["macro"] and records["pin"]):
    sys.exit(f"{dump_file}: no die, cells, macros or pins")

die_name, die = records["die"][0]

layout = db.Layout()
layout.dbu = 1.0 / micron
top = layout.create_cell(die_name)

def um(value):
    return round(value * micron)

# --------------------------------------------------------------------
# Cells by unit
# --------------------------------------------------------------------

unit_patterns = [re.compile(pattern) for _, _, pattern in UNITS]
unit_layers = [layout.layer(index + 1, 0) for index in range(len(UNITS))]
unit_counts = Counter()

for name, box in records["cell"]:
    unit = next(index for index, pattern in enumerate(unit_patterns) if pattern.match(name))
    top.shapes(unit_layers[unit]).insert(box)
    unit_counts[unit] += 1

# --------------------------------------------------------------------
# Outline, macros, blockages
# --------------------------------------------------------------------

style_layers = {name: layout.layer(100 + index, 0) for index, name in enumerate(STYLES)}
generator = db.TextGenerator.default_generator()

# Text is centred on the point, or starts at the anchor x when one is given.
def write_text(text, height, center, layer="label", rotate=False, anchor=None):
    region = generator.text(text, layout.dbu, height)
    if rotate:
        region.transform(db.Trans(db.Trans.R90, 0, 0))
    box = region.bbox()
    x = center.x - box.center().x if anchor is None else anchor - box.left
    region.move(x, center.y - box.center().y)
    top.shapes(style_layers[layer]).insert(region)
    return region.bbox()

top.shapes(style_layers["die"]).insert(die)

for name, box in records["macro"]:
    top.shapes(style_layers["macro"]).insert(box)
    match = re.search(r"(\w+)_ram(\d+)/", name)
    if match and match.group(1) in MACRO_LABELS:
        write_text(MACRO_LABELS[match.group(1)] + match.group(2), MACRO_TEXT, box.center(), "macro_id")

keepout = db.Region()
for kind, box in records["blockage"]:
    if kind == "soft":
        top.shapes(style_layers["soft"]).insert(box)
    else:
        keepout.insert(box)
for _, box in records["obstruction"]:
    keepout.insert(box)
keepout.merge()
top.shapes(style_layers["keepout"]).insert(keepout)

# --------------------------------------------------------------------
# Pins and their edges
# --------------------------------------------------------------------

# Each pin is drawn as a tick outside its die edge, and every run of pins
# on one edge gets the name of the interface that most of them belong to.
group_patterns = [re.compile(pattern) for _, pattern in PIN_GROUPS]
edge_pins = defaultdict(list)

for name, box in records["pin"]:
    center = box.center()
    distances = {
        "west":  center.x - die.left,
        "east":  die.right - center.x,
        "south": center.y - die.bottom,
        "north": die.top - center.y,
    }
    edge = min(distances, key=distances.get)
    along = center.y if edge in ("west", "east") else center.x
    group = next(index for index, pattern in enumerate(group_patterns) if pattern.match(name))
    edge_pins[edge].append((along, group))

    half = max(um(PIN_WIDTH), box.width() if edge in ("north", "south") else box.height()) // 2
    if edge == "west":
        tick = db.Box(die.left - um(PIN_LENGTH), center.y - half, die.left, center.y + half)
    elif edge == "east":
        tick = db.Box(die.right, center.y - half, die.right + um(PIN_LENGTH), center.y + half)
    elif edge == "south":
        tick = db.Box(center.x - half, die.bottom - um(PIN_LENGTH), center.x + half, die.bottom)
    else:
        tick = db.Box(center.x - half, die.top, center.x + half, die.top + um(PIN_LENGTH))
    top.shapes(style_layers["pin"]).insert(tick)

label_offset = um(PIN_LENGTH + 0.8 * TEXT_HEIGHT)
label_bottom = die.bottom
for edge, pins in edge_pins.items():
    pins.sort()
    runs = [[pins[0]]]
    for pin in pins[1:]:
        if pin[0] - runs[-1][-1][0] > um(PIN_GAP):
            runs.append([])
        runs[-1].append(pin)

    for run in runs:
        middle = (run[0][0] + run[-1][0]) // 2
        group = Counter(group for _, group in run).most_common(1)[0][0]
        text = PIN_GROUPS[group][0]
        if edge == "west":
            bbox = write_text(text, TEXT_HEIGHT, db.Point(die.left - label_offset, middle), rotate=True)
        elif edge == "east":
            bbox = write_text(text, TEXT_HEIGHT, db.Point(die.right + label_offset, middle), rotate=True)
        elif edge == "south":
            bbox = write_text(text, TEXT_HEIGHT, db.Point(middle, die.bottom - label_offset))
        else:
            bbox = write_text(text, TEXT_HEIGHT, db.Point(middle, die.top + label_offset))
        label_bottom = min(label_bottom, bbox.bottom)

# --------------------------------------------------------------------
# Legend
# --------------------------------------------------------------------

entries = [(unit_layers[index], f"{label} ({unit_counts[index]:,})") for index, (label, _, _) in enumerate(UNITS)]
entries.append((style_layers["macro"], "SRAM (T table, S symbol buffer)"))
keepout_box = keepout.bbox()
entries.append((style_layers["keepout"], f"Keep-out {keepout_box.width() / micron:g} x {keepout_box.height() / micron:g} um"))
entries.append((style_layers["soft"], "Soft placement blockage"))
entries.append((style_layers["pin"], "Signal pins"))

rows = (len(entries) + 1) // 2
legend_top = label_bottom - um(2 * TEXT_HEIGHT)
swatch = um(LEGEND_SWATCH)
x = die.left

for column in range(2):
    right = x
    for row, (layer, text) in enumerate(entries[column * rows:(column + 1) * rows]):
        y = legend_top - row * um(LEGEND_ROW)
        top.shapes(layer).insert(db.Box(x, y - swatch, x + swatch, y))
        right = max(right, write_text(text, TEXT_HEIGHT, db.Point(0, y - swatch // 2), anchor=x + 2 * swatch).right)
    x = right + 4 * swatch

# --------------------------------------------------------------------
# Render
# --------------------------------------------------------------------

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
view.clear_layers()

# Layers listed last are drawn on top.
nodes = [(style_layers[name],) + STYLES[name] for name in ("die", "soft")]
nodes += [(layer, color, color, 0) for layer, (_, color, _) in zip(unit_layers, UNITS)]
nodes += [(style_layers[name],) + STYLES[name] for name in ("macro", "keepout", "pin", "macro_id", "label")]

for layer, fill, frame, pattern in nodes:
    info = layout.get_info(layer)
    node = lay.LayerPropertiesNode()
    node.source = f"{info.layer}/{info.datatype}@1"
    node.fill_color = fill
    node.frame_color = frame
    node.dither_pattern = pattern
    view.insert_layer(view.end_layers(), node)

view.max_hier()
picture = top.bbox().enlarged(um(2), um(2))
height = round(WIDTH * picture.height() / picture.width())
view.save_image_with_options(png_file, WIDTH, height, 0, 2, 0, picture.to_dtype(layout.dbu), False)
