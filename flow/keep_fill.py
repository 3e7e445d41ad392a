"""Copies the block's fill on the given layers from the released GDS into a changed one,
shape for shape, with its rectangles for the timing of the filled layout, so that a
metal-only ECO redraws only the fill of the layers that it changes."""
import argparse
import sys

import klayout.db as kdb

FILL = {"Activ": (1, 22), "GatPoly": (5, 22), "TopMetal1": (126, 22)}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--released", required=True, help="released GDS with its fill")
    parser.add_argument("--released-shapes", required=True, help="its fill rectangles")
    parser.add_argument("--gds", required=True, help="changed GDS with the redrawn fill")
    parser.add_argument("--shapes", required=True, help="its fill rectangles, to which the kept ones are added")
    parser.add_argument("--output", required=True)
    parser.add_argument("--layers", default=",".join(FILL))
    args = parser.parse_args()
    names = args.layers.split(",")

    released = kdb.Layout()
    released.read(args.released)
    changed = kdb.Layout()
    changed.read(args.gds)
    if abs(released.dbu - changed.dbu) > 1e-12:
        print("FAIL database units differ")
        return 1
    top = changed.top_cell()
    for name in names:
        pair = FILL[name]
        source = released.find_layer(*pair)
        if source is None:
            print(f"FAIL no {name} fill in {args.released}")
            return 1
        target = changed.layer(*pair)
        if not top.shapes(target).is_empty():
            print(f"FAIL {args.gds} already holds {name} fill")
            return 1
        count = 0
        for shape in released.top_cell().shapes(source).each():
            top.shapes(target).insert(shape)
            count += 1
        print(f"keep: {count} {name} fill shapes")
    options = kdb.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    changed.write(args.output, options)

    kept = 0
    with open(args.released_shapes) as source, open(args.shapes, "a") as listing:
        for line in source:
            if line.split(" ", 1)[0] in names:
                listing.write(line)
                kept += 1
    print(f"keep: {kept} rectangles added to {args.shapes}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
