"""Draws two metal layers with their fill over an 80 x 50 um part of the block's GDS."""
import argparse

import klayout.db as kdb
import klayout.lay as klay

LAYERS = {"Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67}

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("gds")
parser.add_argument("output")
parser.add_argument("--layers", default="Metal2,Metal3", help="lower and upper layer")
parser.add_argument("--origin", type=float, nargs=2, default=[900, 600], help="lower left corner (um)")
arguments = parser.parse_args()

view = klay.LayoutView()
view.load_layout(arguments.gds, True)
view.max_hier()
view.clear_layers()

# Drawn metal in full colour, fill in the pale one
lower, upper = (LAYERS[name] for name in arguments.layers.split(","))
colours = {(lower, 0): 0x3050ff, (lower, 22): 0x90a8ff, (upper, 0): 0xff3050, (upper, 22): 0xffa0b0}
for (layer, datatype), colour in colours.items():
    properties = klay.LayerPropertiesNode()
    properties.source = f"{layer}/{datatype}@1"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0 if datatype == 22 else 1
    view.insert_layer(view.end_layers(), properties)

left, bottom = arguments.origin
view.zoom_box(kdb.DBox(left, bottom, left + 80, bottom + 50))
view.save_image(arguments.output, 800, 500)
