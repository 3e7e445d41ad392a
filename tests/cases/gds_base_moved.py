"""Writes a copy of a GDS with its first Activ fill shape moved by 0.1 um."""
import sys

import klayout.db as kdb

source, target = sys.argv[1:3]
layout = kdb.Layout()
layout.read(source)
layer = layout.find_layer(1, 22)
if layer is None:
    raise SystemExit(f"no Activ fill in {source}")
shapes = layout.top_cell().shapes(layer)
first = next(iter(shapes.each()), None)
if first is None:
    raise SystemExit(f"no Activ fill in {source}")
first.transform(kdb.Trans(int(round(0.1 / layout.dbu)), 0))
layout.write(target)
