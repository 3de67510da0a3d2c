# ====================================================================
# picture.py   Layout image drawn by KLayout
# ====================================================================

import sys

import klayout.db as db
import klayout.lay as lay

boxes_file, png_file = sys.argv[1:]

styles = {
    "die": (0x000000, 1, False),
    "cell": (0x3060c0, 0, False),
    "macro": (0x808080, 0, False),
    "blockage": (0xe08000, 5, True),
    "keepout": (0xc00000, 3, True),
    "pin": (0x00a000, 0, False),
}

layout = db.Layout()
top = layout.create_cell("feq")
layers = {kind: layout.layer(number + 1, 0) for number, kind in enumerate(styles)}

with open(boxes_file) as boxes:
    for line in boxes:
        kind, *values = line.split()
        if kind == "dbu":
            layout.dbu = 1.0 / int(values[0])
        else:
            top.shapes(layers[kind]).insert(db.Box(*map(int, values)))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
view.add_missing_layers()

for node in view.each_layer():
    color, pattern, transparent = styles[list(styles)[node.source_layer - 1]]
    node.fill_color = color
    node.frame_color = color
    node.dither_pattern = pattern
    node.transparent = transparent

view.max_hier()
view.zoom_fit()
view.save_image(png_file, 1600, 1300)
