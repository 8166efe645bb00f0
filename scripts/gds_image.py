# Routed layout picture
import sys

import klayout.db as db
import klayout.lay as lay

gds, picture = sys.argv[1], sys.argv[2]
width = int(sys.argv[3]) if len(sys.argv) > 3 else 1400

# Load the GDS and show every layer
view = lay.LayoutView()
view.load_layout(gds, False)
view.max_hier()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()

# Count the layers drawn
shown = sum(1 for _ in view.each_layer())
if shown == 0:
    raise SystemExit(f"FAIL: no layers in {gds}")

# Save the picture at the die's aspect
box = view.box()
height = int(width * box.height() / box.width())
view.save_image(picture, width, height)
print(f"Layout picture: {picture}, {width} x {height} pixels, {shown} layers")
