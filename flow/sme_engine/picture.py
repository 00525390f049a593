# sme_engine layout picture

import sys

import klayout.db as db
import klayout.lay as lay

boxes_file, image = sys.argv[1:]

# fill and frame colours by kind
colours = {
    "die": (0xffffff, 0x000000),
    "tile": (0xc8c8c8, 0x606060),
    "logic": (0x2e8b57, 0x2e8b57),
    "flop": (0x1f4fbf, 0x1f4fbf),
    "buffer": (0xe08000, 0xe08000),
    "clock": (0xd01010, 0xd01010),
    "spare": (0xc000c0, 0xc000c0),
}

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("sme_engine")
layers = {kind: layout.layer(index, 0) for index, kind in enumerate(colours)}

# Read one box a line: kind and corners in microns
with open(boxes_file) as boxes:
    for line in boxes:
        kind, *corners = line.split()
        x0, y0, x1, y1 = (float(value) for value in corners)
        top.shapes(layers[kind]).insert(db.DBox(x0, y0, x1, y1))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, True)
view.clear_layers()
for kind, (fill, frame) in colours.items():
    properties = lay.LayerPropertiesNode()
    properties.source_layer_index = layers[kind]
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(image, 1600, 440)
print(f"picture: wrote {image}")
