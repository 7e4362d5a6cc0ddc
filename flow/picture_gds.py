#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# picture_gds.py
# Picture of the routed layout from its GDS
# ----------------------------------------------------------------------------

# The signal layers M3 to M7 alone, in the platform's colors: the rails and
# the M8 and M9 strap pairs would cover the floorplan. The kit's macros have
# no drawn content, so they show by their M4 pins and the M5 and M6 straps
# over them.
import sys

import klayout.lay as lay

if len(sys.argv) != 4:
    sys.exit("usage: picture_gds.py GDS LAYER_PROPERTIES PNG")
gds, layer_properties, picture = sys.argv[1:]

view = lay.LayoutView()
view.load_layout(gds, True)
view.load_layer_props(layer_properties)
view.max_hier()
view.set_config("background-color", "#000000")

shown = {"M3", "M4", "M5", "M6", "M7"}
for properties in view.each_layer():
    words = properties.name.split()
    properties.visible = len(words) >= 3 and words[-2] in shown and words[-1] == "drawing"

view.zoom_fit()
view.save_image(picture, 1200, 930)
