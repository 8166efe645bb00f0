# Layout picture
import sys

import klayout.db as db
import klayout.lay as lay

COLORS = {
    "die": 0x404040,
    "macro": 0x8040C0,
    "cell": 0x30A0FF,
    "flop": 0xFFA020,
    "tap": 0x606060,
    "blockage": 0x40FF40,
    "pin": 0xFF2020,
}

# Draw each shape on the layer of its kind
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("fhc_slice")
layers = {kind: layout.layer(number + 1, 0) for number, kind in enumerate(COLORS)}
with open(sys.argv[1]) as shapes:
    for line in shapes:
        kind, *corners = line.split()
        top.shapes(layers[kind]).insert(db.Box(*map(int, corners)))

# Colour the layers and save the picture
view = lay.LayoutView()
view.show_layout(layout, False)
view.clear_layers()
for number, (kind, color) in enumerate(COLORS.items()):
    properties = lay.LayerPropertiesNode()
    properties.source = f"{number + 1}/0"
    properties.fill_color = color
    properties.frame_color = color
    properties.dither_pattern = 0 if kind in ("macro", "pin", "flop") else (1 if kind != "die" else 5)
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(sys.argv[2], 900, 640)
print(f"Layout picture written to {sys.argv[2]}")
