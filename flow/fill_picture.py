"""Draws Metal2 and Metal3 with their fill over an 80 x 50 um part of the block's GDS."""
import sys

import klayout.db as kdb
import klayout.lay as klay

gds, output = sys.argv[1:3]
view = klay.LayoutView()
view.load_layout(gds, True)
view.max_hier()
view.clear_layers()

# Drawn metal in full colour, fill in the pale one
colours = {(10, 0): 0x3050ff, (10, 22): 0x90a8ff, (30, 0): 0xff3050, (30, 22): 0xffa0b0}
for (layer, datatype), colour in colours.items():
    properties = klay.LayerPropertiesNode()
    properties.source = f"{layer}/{datatype}@1"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0 if datatype == 22 else 1
    view.insert_layer(view.end_layers(), properties)

view.zoom_box(kdb.DBox(900, 600, 980, 650))
view.save_image(output, 800, 500)
