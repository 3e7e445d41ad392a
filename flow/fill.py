"""Draws the block's own fill into the top cell of its GDS and measures the room for it."""
import argparse
import multiprocessing
import sys
import time

import klayout.db as kdb

import net_classes

# FILL RULES
# Spacings and sizes in um, from the kit's rules (specification, section Floorplan). Where the
# kit's decks and its rule table differ, the larger spacing is kept (MFil.b 0.42 against
# 0.6, AFil.b 0.42 against 1.0). Every fill layer keeps its spacing to other shapes also
# from the die edge, since the chip's wiring may come up to the outline.
METAL_FILL = {"size": 5.0, "width": 1.0, "space": 0.6, "to_metal": 0.42}
LAYERS = {
    "Metal1": dict(METAL_FILL, drawing=[(8, 0), (8, 2)], fill=(8, 22), sram_owned=True),
    "Metal2": dict(METAL_FILL, drawing=[(10, 0), (10, 2)], fill=(10, 22), sram_owned=True),
    "Metal3": dict(METAL_FILL, drawing=[(30, 0), (30, 2)], fill=(30, 22), sram_owned=True),
    "Metal4": dict(METAL_FILL, drawing=[(50, 0), (50, 2)], fill=(50, 22), sram_owned=True, packing="bands"),
    "Metal5": dict(METAL_FILL, drawing=[(67, 0), (67, 2)], fill=(67, 22), sram_owned=False),
    "TopMetal1": {"size": 10.0, "width": 5.0, "space": 3.0, "to_metal": 3.0,
                  "drawing": [(126, 0), (126, 2)], "fill": (126, 22), "sram_owned": False},
    "Activ": {"size": 5.0, "width": 1.0, "space": 1.0, "to_metal": 0.42,
              "drawing": [(1, 0), (1, 20)], "fill": (1, 22), "sram_owned": True},
    "GatPoly": {"size": 5.0, "width": 0.7, "space": 0.8, "to_metal": 1.1,
                "drawing": [(5, 0)], "fill": (5, 22), "sram_owned": True},
}

# Other layers that fill keeps away from. Front-end fill stays outside every placed cell,
# and the largest of its spacings to the layers inside a cell is kept from the cell's
# outline, which holds all of them (AFil.c, AFil.d, GFil.d, GFil.e).
TRANS = (26, 0)
CELL_SPACE = {"Activ": 1.1, "GatPoly": 1.1}
ACTIV_FILL_SPACE = 1.1                             # GFil.d, GatPoly fill to Activ fill
METAL_TRANS = {"TopMetal1": 4.9}                   # TM1Fil.d; Metal1 to Metal5 fill 1.0 (MFil.d)
EDGE = {"Activ": 1.1}                              # AFil.c, from a neighbour's Cont or GatPoly

MANUFACTURING_GRID = 0.005

# Grid of the fill shapes by layer (um), so that fill on neighbouring layers does not stack
OFFSETS = {"Metal1": 0.0, "Metal2": 2.8, "Metal3": 1.4, "Metal4": 4.2, "Metal5": 0.7,
           "TopMetal1": 0.0, "Activ": 0.0, "GatPoly": 3.0}

# DESIGNED FILL
# Gaps in um, from the fill cost measurement (specification, section Floorplan). Fill keeps
# the kit's spacing from the supply and a wider gap from signal wires: the widest of the
# tiers at which a 100 um tile still reaches the layer's target. Clock wires keep wider
# gaps beside the fill and above and below it, and memory-test wires beside it, and above
# and below it only on the layers with room to spare. Those layers also keep off the clock
# wires of every layer below them. A tile takes only the fill that the
# target needs, the pieces of least cost first.
METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
SIGNAL_GAPS = {layer: [2.0, 1.2, 0.8, 0.42] for layer in METALS[:5]}
SIGNAL_GAPS["TopMetal1"] = [3.0]
CLOCK_GAP = {"Metal1": 2.0, "Metal2": 1.2, "Metal3": 1.2, "Metal4": 2.0, "Metal5": 2.0, "TopMetal1": 3.0}
CLOCK_STACK = {"Metal1": 1.5, "Metal2": 1.5, "Metal3": 1.0, "Metal4": 1.5, "Metal5": 1.5, "TopMetal1": 1.5}
# Metal4's room is broken up by the gated clock trees and the memory-test buses, so it keeps
# less beside memory-test wires and nothing above and below them.
TEST_GAP = {"Metal1": 1.2, "Metal2": 0.8, "Metal3": 0.8, "Metal4": 0.8, "Metal5": 0.8, "TopMetal1": 1.2}
TEST_STACK = {"Metal4": 0.0, "Metal5": 0.5, "TopMetal1": 0.0}     # off memory-test wires above and below
CLOCK_BELOW = {"Metal4": 1.5, "Metal5": 1.5, "TopMetal1": 0.5}   # off clock wires on every layer below
TARGET = {"Metal1": 0.36, "Metal2": 0.36, "Metal3": 0.36, "Metal4": 0.36, "Metal5": 0.36, "TopMetal1": 0.27}
TILE = 100.0
TILE_CEILING = 0.55                                # highest tile target, under the 60% maximum
BESIDE_WEIGHT = 1.0                                # per um2 of fill within 1 um beyond the gap
STACK_WEIGHT = 4.0                                 # per um2 of fill over or under a signal wire

# Density rules: global minimum and maximum, and the 800 um window's (Mn.j, Mn.k, MFil.h,
# MFil.k, TM1.c, TM1.d, AFil.g to AFil.g3, GFil.g)
DENSITY = {
    "Metal1": (0.35, 0.60, 0.25, 0.75), "Metal2": (0.35, 0.60, 0.25, 0.75),
    "Metal3": (0.35, 0.60, 0.25, 0.75), "Metal4": (0.35, 0.60, 0.25, 0.75),
    "Metal5": (0.35, 0.60, 0.25, 0.75), "TopMetal1": (0.25, 0.70, 0.0, 1.0),
    "Activ": (0.35, 0.55, 0.25, 0.65), "GatPoly": (0.15, 1.0, 0.0, 1.0),
}
WINDOW = 800.0
WINDOW_STEP = 400.0
WINDOW_FLOOR = 0.26                                # one point over the window minimum


def region(layout, top, layers):
    result = kdb.Region()
    for layer, datatype in layers:
        index = layout.find_layer(layer, datatype)
        if index is not None:
            result += kdb.Region(top.begin_shapes_rec(index))
    return result.merged()


def um(value, dbu):
    return int(round(value / dbu))


def grid_cells(die, pitch, size, offset, dbu):
    """Squares of the fill size on a grid whose gaps are the fill spacing."""
    cells = kdb.Region()
    x = die.left + um(offset, dbu)
    step = um(pitch, dbu)
    side = um(size, dbu)
    columns = []
    while x < die.right:
        columns.append(x)
        x += step
    y = die.bottom + um(offset, dbu)
    while y < die.top:
        for x in columns:
            cells.insert(kdb.Box(x, y, x + side, y + side))
        y += step
    return cells


def windows(die, dbu):
    """800 um windows at a 400 um step, with the last row and column on the die's edge."""
    size, step = um(WINDOW, dbu), um(WINDOW_STEP, dbu)

    def starts(low, high):
        values = list(range(low, max(high - size, low) + 1, step))
        if values[-1] + size < high:
            values.append(high - size)
        return values

    return [kdb.Box(x, y, min(x + size, die.right), min(y + size, die.top))
            for y in starts(die.bottom, die.top) for x in starts(die.left, die.right)]


def cut_fill(name, layout, top, cells, srams, drawing=None, extra=None):
    """Room for fill on one layer and the fill cut from it."""
    rule = LAYERS[name]
    dbu = layout.dbu
    die = top.bbox()

    # Keep-out
    if name in CELL_SPACE:
        keepout = (cells + srams).sized(um(CELL_SPACE[name], dbu))
        keepout += region(layout, top, [TRANS]).sized(um(1.1, dbu))
    else:
        keepout = drawing.sized(um(rule["to_metal"], dbu))
        keepout += region(layout, top, [TRANS]).sized(um(METAL_TRANS.get(name, 1.0), dbu))
    if extra is not None:
        keepout += extra
    if rule["sram_owned"]:
        keepout += srams
    inset = um(EDGE.get(name, rule["to_metal"]), dbu)
    keepout += kdb.Region(die) - kdb.Region(die.enlarged(-inset, -inset))
    keepout.merge()

    # Room for fill: what is left after the keep-out, less what is narrower than a fill shape
    half_width = um(rule["width"] / 2, dbu)
    room = (kdb.Region(die) - keepout).sized(-half_width).sized(half_width)

    # Fill: the room cut into squares of the largest fill size at the fill spacing, each
    # opened again to the minimum width. Pieces that the opening left too close, or with
    # a corner touching another, are dropped.
    space = rule["space"]
    if rule.get("packing") == "bands":
        return room, band_pieces(room, die, rule, OFFSETS[name], dbu)
    pieces = room & grid_cells(die, rule["size"] + space, rule["size"], OFFSETS[name], dbu)
    pieces = pieces.sized(-half_width).sized(half_width).merged()
    bad = fill_faults(pieces, rule, dbu)
    if not bad.is_empty():
        pieces -= pieces.interacting(bad)
    return room, pieces


def fill_faults(pieces, rule, dbu):
    bad = pieces.width_check(um(rule["width"], dbu)).polygons(1)
    bad += pieces.space_check(um(rule["space"], dbu)).polygons(1)
    return bad


def band_pieces(room, die, rule, offset, dbu):
    """Room cut into rows of the fill size across the layer's vertical wires. A piece of a
    row wider than the fill size is split into equal columns at the fill spacing."""
    size, space = um(rule["size"], dbu), um(rule["space"], dbu)
    half_width = um(rule["width"] / 2, dbu)
    grid = um(MANUFACTURING_GRID, dbu)

    # Rows stop at the fill spacing short of each tile's right edge, so that no piece spans
    # two tiles, which may take their fill at different gaps.
    tile = (size + space) * tile_squares(rule)
    edges = list(range(die.left + um(offset, dbu) + tile, die.right, tile))
    spans = list(zip([die.left] + edges, [edge - space for edge in edges] + [die.right]))
    rows = kdb.Region()
    y = die.bottom + um(offset, dbu)
    while y < die.top:
        for left, right in spans:
            rows.insert(kdb.Box(left, y, right, y + size))
        y += size + space
    slices = (room & rows).merged()

    pieces = kdb.Region()
    for polygon in slices.each():
        box = polygon.bbox()
        if box.width() <= size:
            pieces.insert(polygon)
            continue
        count = -(-(box.width() + space) // (size + space))
        column = (box.width() - (count - 1) * space) // count // grid * grid
        columns = kdb.Region()
        for index in range(count):
            left = box.left + index * (column + space)
            columns.insert(kdb.Box(left, box.bottom, left + column, box.top))
        pieces += kdb.Region(polygon) & columns
    pieces = pieces.sized(-half_width).sized(half_width).merged()

    # A piece with a notch or a neighbour under the spacing loses the box around the fault,
    # on the grid, and is opened again, up to three times, and is dropped if it still has one.
    bad = fill_faults(pieces, rule, dbu)
    faulty = pieces.interacting(bad)
    pieces -= faulty
    for _ in range(3):
        if faulty.is_empty():
            break
        cut = kdb.Region()
        for marker in bad.each():
            box = marker.bbox().enlarged(space, space)
            cut.insert(kdb.Box(box.left // grid * grid, box.bottom // grid * grid,
                               -(-box.right // grid) * grid, -(-box.top // grid) * grid))
        trimmed = (faulty - cut).sized(-half_width).sized(half_width).merged()
        bad = fill_faults(trimmed + pieces, rule, dbu)
        faulty = trimmed.interacting(bad)
        pieces += trimmed - faulty
    return pieces.merged()


def boxes_region(boxes, dbu):
    result = kdb.Region()
    for left, bottom, right, top in boxes:
        result.insert(kdb.Box(um(left, dbu), um(bottom, dbu), um(right, dbu), um(top, dbu)))
    return result.merged()


def block_nets(def_file, dbu, critical=()):
    """Clock, memory-test and supply wires of the routed layout, by layer. The nets of the
    worst setup paths (critical) keep the clock nets' gaps."""
    design = net_classes.Design(def_file)
    classes = net_classes.classify(design)
    missing = [name for name in critical if name not in classes]
    if missing:
        raise SystemExit(f"fill: {len(missing)} critical nets not in {def_file}, first {missing[0]}")
    for name in critical:
        classes[name] = net_classes.CLOCK
    wires = {}
    for kind in (net_classes.CLOCK, net_classes.MEMORY_TEST):
        members = sorted(name for name, value in classes.items() if value == kind)
        wires[kind] = {layer: boxes_region(boxes, dbu) for layer, boxes in net_classes.net_boxes(design, members).items()}
    wires["supply"] = {layer: boxes_region(boxes, dbu) for layer, boxes in net_classes.power_boxes(design).items()}
    return wires


def designed_keepout(name, wires, dbu):
    """Keep-out of the designed fill around clock and memory-test wires, beside the fill and
    on the layers above and below."""
    empty = kdb.Region()
    keepout = wires[net_classes.CLOCK].get(name, empty).sized(um(CLOCK_GAP[name], dbu))
    keepout += wires[net_classes.MEMORY_TEST].get(name, empty).sized(um(TEST_GAP[name], dbu))
    index = METALS.index(name)
    for neighbour in METALS[max(index - 1, 0):index + 2]:
        if neighbour != name:
            keepout += wires[net_classes.CLOCK].get(neighbour, empty).sized(um(CLOCK_STACK[name], dbu))
            if name in TEST_STACK:
                keepout += wires[net_classes.MEMORY_TEST].get(neighbour, empty).sized(um(TEST_STACK[name], dbu))

    # Fill on the upper layers still couples to clock wires two and more layers down.
    if name in CLOCK_BELOW:
        for lower in METALS[:index]:
            keepout += wires[net_classes.CLOCK].get(lower, empty).sized(um(CLOCK_BELOW[name], dbu))
    return keepout.merged()


def tile_squares(rule):
    return max(1, round(TILE / (rule["size"] + rule["space"])))


def choose(name, tiers, drawing, signals, die, dbu):
    """Fills each tile to the layer's target: from the widest gap whose pieces reach it,
    and there with the pieces of least cost per area."""
    rule = LAYERS[name]
    pitch = um(rule["size"] + rule["space"], dbu)
    per_tile = tile_squares(rule)
    origin_x, origin_y = die.left + um(OFFSETS[name], dbu), die.bottom + um(OFFSETS[name], dbu)
    columns = (die.right - origin_x) // (pitch * per_tile) + 1
    rows = (die.top - origin_y) // (pitch * per_tile) + 1

    def tile_of(box):
        center = box.center()
        row = max(0, (center.y - origin_y) // pitch // per_tile)
        return row * columns + max(0, (center.x - origin_x) // pitch // per_tile)

    # Drawn area and need of each tile; tiles follow the grid, so a square lies in one tile
    tiles = kdb.Region()
    for row in range(rows):
        for column in range(columns):
            left = die.left if column == 0 else origin_x + column * per_tile * pitch
            bottom = die.bottom if row == 0 else origin_y + row * per_tile * pitch
            box = kdb.Box(left, bottom, min(origin_x + (column + 1) * per_tile * pitch, die.right),
                          min(origin_y + (row + 1) * per_tile * pitch, die.top))
            tiles.insert(kdb.BoxWithProperties(box, {1: row * columns + column}))
    need = {tile.properties()[1]: TARGET[name] * tile.area() for tile in tiles.each()}
    for part in tiles.and_(drawing, kdb.Region.NoPropertyConstraint).each():
        need[part.properties()[1]] -= part.area()

    # Cost of each piece: area close beside a signal wire, and area over or under one
    stacked = kdb.Region()
    for layer, signal in signals.items():
        if layer != name:
            stacked += signal
    stacked.merge()
    offers = []
    for gap, pieces in tiers:
        polygons = list(pieces.each())
        indexed = kdb.Region()
        for number, polygon in enumerate(polygons):
            indexed.insert(kdb.PolygonWithProperties(polygon, {1: number}))
        cost = [0.0] * len(polygons)
        near = signals[name].sized(um(gap + 1.0, dbu))
        for weight, area in ((BESIDE_WEIGHT, near), (STACK_WEIGHT, stacked)):
            # Clipped first: a boolean that keeps properties is slow on the whole layer
            for part in indexed.and_(area & pieces, kdb.Region.NoPropertyConstraint).each():
                cost[part.properties()[1]] += weight * part.area()
        members = {}
        for number, polygon in enumerate(polygons):
            members.setdefault(tile_of(polygon.bbox()), []).append(
                (cost[number] / polygon.area(), polygon.bbox().left, polygon.bbox().bottom, polygon))
        offers.append((gap, members))

    # Tiles short of room fall under the target, so the others are filled above it until
    # the layer as a whole reaches it.
    area = {tile.properties()[1]: tile.area() for tile in tiles.each()}
    drawn = {tile: TARGET[name] * area[tile] - need[tile] for tile in need}
    most = {tile: sum(polygon.area() for *_, polygon in members) for tile, members in offers[-1][1].items()}

    def reached(level):
        return sum(max(drawn[tile], min(level * area[tile], drawn[tile] + most.get(tile, 0))) for tile in need)

    level = TARGET[name]
    if reached(level) < TARGET[name] * die.area():
        low, high = level, TILE_CEILING
        for _ in range(30):
            middle = (low + high) / 2
            low, high = (middle, high) if reached(middle) < TARGET[name] * die.area() else (low, middle)
        level = high
        need = {tile: level * area[tile] - drawn[tile] for tile in need}

    # A window that the level leaves under WINDOW_FLOOR takes all the room of its tiles.
    centers = {tile.properties()[1]: tile.bbox().center() for tile in tiles.each()}
    for window in windows(die, dbu):
        inside = [tile for tile, center in centers.items() if window.contains(center)]
        projected = sum(drawn[tile] + min(max(need[tile], 0), most.get(tile, 0)) for tile in inside)
        if inside and projected < WINDOW_FLOOR * window.area():
            for tile in inside:
                need[tile] = max(need[tile], most.get(tile, 0))

    chosen = kdb.Region()
    gaps = {}
    for tile in sorted(need):
        if need[tile] <= 0:
            continue
        candidates = []
        for gap, members in offers:
            candidates = members.get(tile, [])
            if sum(polygon.area() for *_, polygon in candidates) >= need[tile]:
                break
        gaps[tile] = gap
        taken = 0
        for *_, polygon in sorted(candidates, key=lambda entry: entry[:3]):
            if taken >= need[tile]:
                break
            chosen.insert(polygon)
            taken += polygon.area()
    return chosen, gaps, level


def fill_layer(job):
    """Returns the fill of one layer and its measurement; runs in a process of its own."""
    name, gds, def_file, core, critical, started = job
    rule = LAYERS[name]
    layout = kdb.Layout()
    layout.read(gds)
    top = layout.top_cell()
    dbu = layout.dbu
    die = top.bbox()
    log = lambda text: print(f"fill: {name}: {text} ({time.time() - started:.0f} s)", flush=True)

    # Placed cells, by kind
    srams, cells = kdb.Region(), kdb.Region()
    for instance in top.each_inst():
        child = layout.cell(instance.cell_index)
        if child.name.startswith("VIA"):
            continue
        (srams if child.name.startswith("RM_IHPSG13") else cells).insert(instance.bbox())
    srams.merge()
    cells.merge()

    drawing = region(layout, top, rule["drawing"])
    log(f"{drawing.count()} drawn polygons")
    extra = kdb.Region()
    if name == "GatPoly":
        extra = cut_fill("Activ", layout, top, cells, srams)[1].sized(um(ACTIV_FILL_SPACE, dbu))
    if name in METALS:
        wires = block_nets(def_file, dbu, critical)
        signals = {}
        for layer in METALS[max(METALS.index(name) - 1, 0):METALS.index(name) + 2]:
            signals[layer] = region(layout, top, LAYERS[layer]["drawing"]) - wires["supply"].get(layer, kdb.Region())
        tiers = []
        classes = designed_keepout(name, wires, dbu)
        for gap in SIGNAL_GAPS[name]:
            extra = classes + signals[name].sized(um(gap, dbu))
            tiers.append((gap,) + cut_fill(name, layout, top, cells, srams, drawing, extra))
            log(f"room at {gap} um from signal wires")
        room, limit = tiers[-1][1:]
        pieces, gaps, level = choose(name, [(gap, fill) for gap, _, fill in tiers], drawing, signals, die, dbu)
        spread = ", ".join(f"{gap} um {sum(1 for value in gaps.values() if value == gap)}" for gap in SIGNAL_GAPS[name])
        log(f"tile target {100 * level:.1f}%, tiles by gap: {spread}")
    else:
        room, limit = cut_fill(name, layout, top, cells, srams, drawing, extra)
        pieces = limit
    log(f"{pieces.count()} fill shapes of {limit.count()} that the room takes")

    # Measurement by region and window
    core_box = kdb.Box(*(um(value, dbu) for value in core))
    parts = {"srams": srams, "rows": cells & kdb.Region(core_box),
             "channels": kdb.Region(core_box) - srams - cells, "margin": kdb.Region(die) - kdb.Region(core_box)}
    scale = dbu * dbu
    table = {"layer": name, "die": die.area() * scale, "parts": {}, "windows": []}
    for part, area in parts.items():
        table["parts"][part] = {
            "area": area.area() * scale,
            "drawn": (drawing & area).area() * scale,
            "room": (room & area).area() * scale,
            "fill": (pieces & area).area() * scale,
            "limit": (limit & area).area() * scale,
        }
    for window in windows(die, dbu):
        box = kdb.Region(window)
        table["windows"].append({
            "box": [value * dbu for value in (window.left, window.bottom, window.right, window.top)],
            "area": window.area() * scale,
            "drawn": (drawing & box).area() * scale,
            "room": (room & box).area() * scale,
            "fill": (pieces & box).area() * scale,
            "limit": (limit & box).area() * scale,
        })
    log("measured")
    shapes = []
    grid = um(MANUFACTURING_GRID, dbu)
    for polygon in pieces.each():
        for piece in ([polygon] if polygon.is_box() else polygon.decompose_trapezoids(kdb.Polygon.TD_htrapezoids)):
            box = piece.bbox()
            if not piece.is_box() or any(value % grid for value in (box.left, box.bottom, box.right, box.top)):
                raise ValueError(f"{name} fill shape {piece} is not a rectangle on the {MANUFACTURING_GRID} um grid")
            shapes.append((box.left, box.bottom, box.right, box.top))
    return table, shapes


def report(tables, output):
    lines = []
    lines.append("Global density by layer (% of the die): drawn, room for fill at the designed gaps, drawn")
    lines.append("with all the fill that the room takes, drawn with the delivered fill, and the target")
    lines.append(f"{'layer':10s} {'drawn':>7s} {'room':>7s} {'limit':>7s} {'filled':>7s} {'target':>7s} {'minimum':>8s} {'maximum':>8s}")
    for table in tables:
        die = table["die"]
        total = {key: sum(part[key] for part in table["parts"].values()) for key in ("drawn", "room", "limit", "fill")}
        low, high = DENSITY[table["layer"]][:2]
        target = f"{100 * TARGET[table['layer']]:.1f}%" if table["layer"] in TARGET else "room"
        lines.append(f"{table['layer']:10s} {100 * total['drawn'] / die:6.1f}% {100 * total['room'] / die:6.1f}% "
                     f"{100 * (total['drawn'] + total['limit']) / die:6.1f}% {100 * (total['drawn'] + total['fill']) / die:6.1f}% "
                     f"{target:>7s} {100 * low:7.0f}% {100 * high:7.0f}%")
    lines.append("")
    lines.append("By region (% of the region's area): drawn, room, fill that the room takes, delivered fill")
    lines.append(f"{'layer':10s} {'region':9s} {'area mm2':>9s} {'drawn':>7s} {'room':>7s} {'limit':>7s} {'fill':>7s}")
    for table in tables:
        for part, figures in table["parts"].items():
            area = figures["area"]
            if area <= 0:
                continue
            lines.append(f"{table['layer']:10s} {part:9s} {area / 1e6:9.3f} {100 * figures['drawn'] / area:6.1f}% "
                         f"{100 * figures['room'] / area:6.1f}% {100 * figures['limit'] / area:6.1f}% "
                         f"{100 * figures['fill'] / area:6.1f}%")
    lines.append("")
    lines.append("800 um windows (% of the window): lowest drawn, lowest and highest with the delivered fill")
    lines.append(f"{'layer':10s} {'windows':>7s} {'lowest drawn':>13s} {'lowest filled':>14s} {'highest filled':>15s} {'under min':>9s}")
    for table in tables:
        low = DENSITY[table["layer"]][2]
        drawn = [window["drawn"] / window["area"] for window in table["windows"]]
        filled = [(window["drawn"] + window["fill"]) / window["area"] for window in table["windows"]]
        under = sum(1 for value in filled if value < low)
        lines.append(f"{table['layer']:10s} {len(filled):7d} {100 * min(drawn):12.1f}% {100 * min(filled):13.1f}% "
                     f"{100 * max(filled):14.1f}% {under:9d}")
    lines.append("")
    lines.append("Every 800 um window (% of the window): drawn, room, delivered fill, drawn with fill")
    lines.append(f"{'layer':10s} {'window (um)':>27s} {'drawn':>7s} {'room':>7s} {'fill':>7s} {'filled':>7s}")
    for table in tables:
        for window in table["windows"]:
            area = window["area"]
            corner = "{:.0f},{:.0f} {:.0f},{:.0f}".format(*window["box"])
            lines.append(f"{table['layer']:10s} {corner:>27s} {100 * window['drawn'] / area:6.1f}% "
                         f"{100 * window['room'] / area:6.1f}% {100 * window['fill'] / area:6.1f}% "
                         f"{100 * (window['drawn'] + window['fill']) / area:6.1f}%")
    text = "\n".join(lines) + "\n"
    with open(output, "w") as handle:
        handle.write(text)
    print(text)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True, help="block GDS without fill")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF of the same layout, for the nets' classes")
    parser.add_argument("--output", required=True, help="block GDS with fill in its top cell")
    parser.add_argument("--shapes", required=True, help="fill rectangles, one a line: layer x1 y1 x2 y2 (um)")
    parser.add_argument("--report", required=True)
    parser.add_argument("--core", required=True, type=float, nargs=4, help="core box (um)")
    parser.add_argument("--layers", default=",".join(LAYERS))
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--critical", help="nets of the worst setup paths, one a line, kept at the clock gaps")
    arguments = parser.parse_args()
    critical = []
    if arguments.critical:
        with open(arguments.critical) as handle:
            critical = [line.strip() for line in handle if line.strip()]

    started = time.time()
    names = arguments.layers.split(",")
    # GatPoly fill keeps clear of Activ fill, which its process cuts again.
    with multiprocessing.get_context("spawn").Pool(arguments.jobs) as pool:
        results = dict(zip(names, pool.map(fill_layer, [(name, arguments.gds, arguments.def_file, arguments.core, critical, started)
                                                 for name in names])))

    layout = kdb.Layout()
    layout.read(arguments.gds)
    top = layout.top_cell()
    for name, (table, shapes) in results.items():
        target = top.shapes(layout.layer(*LAYERS[name]["fill"]))
        for shape in shapes:
            target.insert(kdb.Box(*shape))
    # No time stamps, so that the same fill gives the same file
    options = kdb.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    layout.write(arguments.output, options)

    # Rectangles for the timing of the filled layout
    dbu = layout.dbu
    with open(arguments.shapes, "w") as listing:
        for name in names:
            for left, bottom, right, top_edge in results[name][1]:
                listing.write(f"{name} {left * dbu:.3f} {bottom * dbu:.3f} {right * dbu:.3f} {top_edge * dbu:.3f}\n")
    report([results[name][0] for name in names], arguments.report)
    print(f"fill: wrote {arguments.output} in {time.time() - started:.0f} s")


if __name__ == "__main__":
    sys.exit(main())
