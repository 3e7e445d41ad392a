"""Adds the fill rectangles of the layout flow to a copy of the block's GDS."""
import argparse
import json
import os
import pathlib
import sys

import klayout.db as kdb

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--gds", required=True, help="block GDS without fill")
parser.add_argument("--fills", required=True, help="one rectangle a line: layer x1 y1 x2 y2 (um)")
parser.add_argument("--output", required=True)
parser.add_argument("--rules", default=os.path.join(os.environ["FLOW_HOME"], "platforms/ihp-sg13g2/fill.json"))
arguments = parser.parse_args()

# Fill layers and datatypes as the fill rules give them
rules = json.loads(pathlib.Path(arguments.rules).read_text())["layers"]
layout = kdb.Layout()
layout.read(arguments.gds)
tops = layout.top_cells()
if len(tops) != 1:
    sys.exit(f"{arguments.gds}: {len(tops)} top cells, expected one")
top = tops[0]
targets = {}
for name, rule in rules.items():
    targets[name] = layout.layer(rule["layer"], rule["non-opc"]["datatype"])

counts = {}
with open(arguments.fills) as fills:
    for number, line in enumerate(fills, 1):
        fields = line.split()
        if len(fields) != 5 or fields[0] not in targets:
            sys.exit(f"{arguments.fills}:{number}: cannot read '{line.strip()}'")
        box = kdb.DBox(*(float(value) for value in fields[1:]))
        top.shapes(targets[fields[0]]).insert(box)
        counts[fields[0]] = counts.get(fields[0], 0) + 1
if not counts:
    sys.exit(f"{arguments.fills}: no fill")

layout.write(arguments.output)

# Global density of drawing and fill together, over the die (the layout's extent)
die = top.dbbox()
die_area = die.width() * die.height()
print(f"{'layer':10s} {'fill shapes':>11s} {'drawing':>8s} {'with fill':>9s}")
for name, rule in rules.items():
    if name not in counts:
        continue
    drawing = kdb.Region(top.begin_shapes_rec(layout.layer(rule["layer"], rule["datatype"])))
    filled = drawing + kdb.Region(top.begin_shapes_rec(targets[name]))
    shares = [region.merged().area() * layout.dbu ** 2 / die_area for region in (drawing, filled)]
    print(f"{name:10s} {counts[name]:11d} {100 * shares[0]:7.1f}% {100 * shares[1]:8.1f}%")
