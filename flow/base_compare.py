"""Compares two GDS files of the block on every layer that a metal-only ECO must leave as
it is: all but Metal1 to Metal5 and Via1 to Via4 (specification, section Spare cells). The cells that the top cell places, with their
transformations, must be the same, each such cell must hold the same shapes on those
layers, and so must the top cell itself. With --digest the same parts of one GDS are held
to a digest written from the released GDS. Exit 1 on any difference."""
import argparse
import hashlib
import sys

import klayout.db as kdb

# Layer numbers of the metal stack that a metal-only ECO may change, every datatype, fill
# included
ECO_LAYERS = {8: "Metal1", 19: "Via1", 10: "Metal2", 29: "Via2", 30: "Metal3", 49: "Via3",
              50: "Metal4", 66: "Via4", 67: "Metal5"}
ECO_PAIRS = {}


def kept(info):
    return info.layer not in ECO_LAYERS and (info.layer, info.datatype) not in ECO_PAIRS


def read(path):
    layout = kdb.Layout()
    layout.read(path)
    if len(layout.top_cells()) != 1:
        raise SystemExit(f"FAIL {path}: {len(layout.top_cells())} top cells, expected one")
    return layout


def kept_layers(layout):
    return {(layout.get_info(index).layer, layout.get_info(index).datatype): index
            for index in layout.layer_indexes() if kept(layout.get_info(index))}


def cell_region(layout, cell, index, recursive):
    if index is None:
        return kdb.Region()
    shapes = cell.begin_shapes_rec(index) if recursive else cell.shapes(index)
    region = kdb.Region(shapes)
    region.merge()
    return region


def routing_only(layout, cell, layers):
    """True when a cell holds nothing on a kept layer, such as a via of the metal stack."""
    return all(cell_region(layout, cell, index, True).is_empty() for index in layers.values())


def placements(layout, layers):
    """Top-cell instances of cells with shapes on kept layers, as sortable strings."""
    top = layout.top_cell()
    cache = {}
    found = []
    for instance in top.each_inst():
        cell = layout.cell(instance.cell_index)
        if cell.name not in cache:
            cache[cell.name] = routing_only(layout, cell, layers)
        if cache[cell.name]:
            continue
        found.append(f"{cell.name} {instance.cplx_trans} {instance.na} {instance.nb}")
    return sorted(found), {name for name, routing in cache.items() if not routing}


def digest(path):
    """SHA-256 of each part that the comparison reads, by name."""
    layout = read(path)
    layers = kept_layers(layout)
    placed, cells = placements(layout, layers)
    parts = {"placed": hashlib.sha256("\n".join(placed).encode()).hexdigest()}
    for name in sorted(cells):
        cell = layout.cell(name)
        text = []
        for key in sorted(layers):
            region = cell_region(layout, cell, layers[key], True)
            text.append(f"{key} " + " ".join(sorted(str(polygon) for polygon in region.each())))
        parts[f"cell {name}"] = hashlib.sha256("\n".join(text).encode()).hexdigest()
    for key in sorted(layers):
        region = cell_region(layout, layout.top_cell(), layers[key], False)
        parts[f"top {key[0]}/{key[1]}"] = hashlib.sha256(
            " ".join(sorted(str(polygon) for polygon in region.each())).encode()).hexdigest()
    return parts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("released", help="released GDS, or with --digest the GDS to digest")
    parser.add_argument("changed", nargs="?", help="changed GDS")
    parser.add_argument("--digest", help="with one GDS: write its digest here, or compare it with this file")
    parser.add_argument("--write", action="store_true", help="write the digest instead of comparing")
    args = parser.parse_args()

    if args.digest:
        parts = digest(args.released)
        if args.write:
            with open(args.digest, "w") as out:
                out.write("# Written by flow/base_compare.py --write (make base-digest) from the released GDS.\n")
                for key, value in parts.items():
                    out.write(f"{value} {key}\n")
            print(f"BASE DIGEST WRITTEN, {len(parts)} parts")
            return 0
        expected = {}
        with open(args.digest) as source:
            for number, line in enumerate(source, 1):
                if line.startswith("#") or not line.strip():
                    continue
                value, _, key = line.rstrip("\n").partition(" ")
                if len(value) != 64 or not key:
                    print(f"FAIL {args.digest}:{number}: unparsed line")
                    return 1
                expected[key] = value
        failures = [key for key in sorted(set(expected) | set(parts)) if expected.get(key) != parts.get(key)]
        for key in failures[:10]:
            print(f"FAIL {key}: {'missing in the GDS' if key not in parts else 'not in the digest' if key not in expected else 'differs'}")
        if failures:
            print(f"BASE DIFFERS FROM ITS DIGEST in {len(failures)} of {len(expected)} parts")
            return 1
        print(f"BASE EQUALS ITS DIGEST, {len(parts)} parts")
        return 0
    if not args.changed:
        parser.error("give two GDS files, or one with --digest")

    released = read(args.released)
    changed = read(args.changed)
    if abs(released.dbu - changed.dbu) > 1e-12:
        print(f"FAIL database units differ: {released.dbu} and {changed.dbu}")
        return 1
    layers_released = kept_layers(released)
    layers_changed = kept_layers(changed)
    keys = sorted(set(layers_released) | set(layers_changed))
    if not keys:
        print("FAIL no layer to compare")
        return 1
    failures = 0

    # PLACED CELLS
    placed_released, cells_released = placements(released, layers_released)
    placed_changed, cells_changed = placements(changed, layers_changed)
    if placed_released != placed_changed:
        gone = sorted(set(placed_released) - set(placed_changed))
        new = sorted(set(placed_changed) - set(placed_released))
        print(f"FAIL placed cells differ: {len(gone)} gone, {len(new)} new")
        for line in (gone[:5] + new[:5]):
            print(f"  {line}")
        failures += 1
    else:
        print(f"placed cells: {len(placed_released)} instances with base-layer shapes, the same")

    # CELL CONTENTS
    differing = []
    for name in sorted(cells_released & cells_changed):
        before_cell = released.cell(name)
        after_cell = changed.cell(name)
        for key in keys:
            before = cell_region(released, before_cell, layers_released.get(key), True)
            after = cell_region(changed, after_cell, layers_changed.get(key), True)
            if not (before ^ after).is_empty():
                differing.append(f"{name} on {key[0]}/{key[1]}")
    if differing:
        print(f"FAIL {len(differing)} cell layers differ, first {differing[0]}")
        failures += 1
    else:
        print(f"cell contents: {len(cells_released & cells_changed)} cells, the same on every kept layer")

    # TOP CELL SHAPES
    for key in keys:
        before = cell_region(released, released.top_cell(), layers_released.get(key), False)
        after = cell_region(changed, changed.top_cell(), layers_changed.get(key), False)
        difference = before ^ after
        if difference.is_empty():
            print(f"{key[0]}/{key[1]}: {before.count()} top-cell polygons, the same")
        else:
            box = difference.bbox()
            print(f"FAIL layer {key[0]}/{key[1]}: {before.count()} and {after.count()} top-cell polygons, "
                  f"{difference.area() * released.dbu ** 2:.4f} um2 differ, first at "
                  f"({box.left * released.dbu:.3f}, {box.bottom * released.dbu:.3f}) um")
            failures += 1

    skipped = sorted({f"{layout.get_info(index).layer}/{layout.get_info(index).datatype}"
                      for layout in (released, changed) for index in layout.layer_indexes()
                      if not kept(layout.get_info(index))})
    print(f"left out, as a metal-only ECO may change them: {', '.join(skipped)}")
    if failures:
        print(f"BASE LAYERS DIFFER in {failures} parts")
        return 1
    print(f"BASE LAYERS EQUAL on {len(keys)} layers")
    return 0


if __name__ == "__main__":
    sys.exit(main())
