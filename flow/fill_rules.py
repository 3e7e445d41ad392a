"""Writes fill rules with the shapes and spacings of the kit's own metal fill generator."""
import argparse
import json
import os
import pathlib

# Shapes (um, largest first), spacing between fill shapes and spacing to other metal, as
# the kit's KLayout fill macros use them. The macros keep 0.42 um (MFil.c) from every
# Metal1 to Metal5 shape and 3.0 um (TM1Fil.c) from TopMetal1. Their TopMetal1 spacing is
# 3.05 um because fill at exactly 3.0 um gave stray spacing markers.
KIT_FILL = {
    "Metal1": ([3.5, 1.0], [3.5, 1.0], 1.5, 0.42),
    "Metal2": ([3.5, 1.0], [3.5, 1.0], 1.5, 0.42),
    "Metal3": ([4.0, 1.0], [4.0, 1.0], 2.0, 0.42),
    "Metal4": ([4.0, 1.0], [4.0, 1.0], 2.0, 0.42),
    "Metal5": ([4.0, 1.0], [4.0, 1.0], 2.0, 0.42),
    "TopMetal1": ([5.0], [10.0], 3.05, 3.0),
}

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--platform", default=os.path.join(os.environ["FLOW_HOME"], "platforms/ihp-sg13g2/fill.json"))
parser.add_argument("--output", required=True)
arguments = parser.parse_args()

rules = json.loads(pathlib.Path(arguments.platform).read_text())
for name, (widths, heights, to_fill, to_other) in KIT_FILL.items():
    shape = rules["layers"][name]["non-opc"]
    shape["width"] = widths
    shape["height"] = heights
    shape["space_to_fill"] = to_fill
    shape["space_to_non_fill"] = to_other
pathlib.Path(arguments.output).write_text(json.dumps(rules, indent=4) + "\n")
