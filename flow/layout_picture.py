# ====================================================================
# layout_picture.py   Routed layout image from the GDS
# ====================================================================

import sys

import klayout.lay as lay

gds_file, png_file = sys.argv[1:]

# Signal layers in solid colours, with the M8 and M9 straps as outlines
layers = [
    ("M2", 20, 0x4070ff),
    ("M3", 30, 0xff4040),
    ("M4", 40, 0x30b030),
    ("M5", 50, 0xe0a000),
    ("M6", 60, 0xa040e0),
    ("M7", 70, 0x00a0a0),
    ("M8", 80, 0x808080),
    ("M9", 90, 0x404040),
]

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.load_layout(gds_file, False)
view.clear_layers()

for name, number, color in layers:
    node = lay.LayerPropertiesNode()
    node.source = f"{number}/0@1"
    node.name = name
    node.fill_color = color
    node.frame_color = color
    node.dither_pattern = 0 if number < 80 else 1
    node.transparent = number >= 80
    view.insert_layer(view.end_layers(), node)

view.max_hier()
view.zoom_fit()
view.save_image(png_file, 1600, 1300)
