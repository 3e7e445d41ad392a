"""Measures what grounded fill costs the neighbouring nets, by layer and gap beside a wire
and above or below it, with the extractor and rules of sign-off."""
import argparse
import multiprocessing
import os
import pathlib
import subprocess
import sys

import klayout.db as kdb

import net_classes

METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
DRAWING = {"Metal1": [(8, 0), (8, 2)], "Metal2": [(10, 0), (10, 2)], "Metal3": [(30, 0), (30, 2)],
           "Metal4": [(50, 0), (50, 2)], "Metal5": [(67, 0), (67, 2)], "TopMetal1": [(126, 0), (126, 2)]}
GAPS = [0.42, 0.8, 1.2, 2.0, 3.0]
SQUARE = 5.0
FILL_SPACE = 0.6
LEAST_WIDTH = 1.0
CLEAR = 0.3                          # beside trials keep this far off the wires above and below
STRIP = 0.5                          # strips of the stacked trials reach this far past the wire
STACK_GAP = 2.0                      # stacked trials keep this far from wires on their own layer


def trials():
    """Name, fill layer, wire layer, kind and gap of each trial."""
    result = []
    for layer in METALS:
        for gap in GAPS:
            result.append((f"beside_{layer}_{gap:.2f}", layer, layer, "beside", gap))
    for index, layer in enumerate(METALS):
        upper = METALS[index + 1] if index + 1 < len(METALS) else "TopMetal1"
        result.append((f"above_{layer}", upper, layer, "above", STACK_GAP))
        if index > 0:
            result.append((f"below_{layer}", METALS[index - 1], layer, "below", STACK_GAP))
    return result


def region(layout, top, layers):
    result = kdb.Region()
    for layer, datatype in layers:
        index = layout.find_layer(layer, datatype)
        if index is not None:
            result += kdb.Region(top.begin_shapes_rec(index))
    return result.merged()


def boxes_region(boxes, dbu):
    result = kdb.Region()
    for left, bottom, right, top in boxes:
        result.insert(kdb.Box(round(left / dbu), round(bottom / dbu), round(right / dbu), round(top / dbu)))
    return result.merged()


def squares(room, die, dbu):
    """The room cut into squares on a grid and opened to the least fill width."""
    grid = kdb.Region()
    pitch, side = round((SQUARE + FILL_SPACE) / dbu), round(SQUARE / dbu)
    for x in range(die.left, die.right, pitch):
        for y in range(die.bottom, die.top, pitch):
            grid.insert(kdb.Box(x, y, x + side, y + side))
    half = round(LEAST_WIDTH / 2 / dbu)
    return (room & grid).sized(-half).sized(half).merged()


def build(job):
    """Fills of the trials on one layer and their geometry against the signal wires."""
    fill_layer, layer_trials, gds, def_file, work = job
    layout = kdb.Layout()
    layout.read(gds)
    top = layout.top_cell()
    dbu = layout.dbu
    die = top.bbox()
    srams = kdb.Region()
    for instance in top.each_inst():
        if layout.cell(instance.cell_index).name.startswith("RM_IHPSG13"):
            srams.insert(instance.bbox())
    design = net_classes.Design(def_file)
    signals = [net for net, value in design.nets.items() if value["use"] not in ("POWER", "GROUND")]
    wires = {layer: boxes_region(boxes, dbu) for layer, boxes in net_classes.net_boxes(design, signals).items()}
    drawing = region(layout, top, DRAWING[fill_layer])
    layers = METALS + ["TopMetal1"]
    index = layers.index(fill_layer)

    results = []
    for name, wire_layer, kind, gap in layer_trials:
        keepout = drawing.sized(round(gap / dbu))
        if fill_layer not in ("Metal5", "TopMetal1"):
            keepout += srams
        inset = round(1.0 / dbu)
        keepout += kdb.Region(die) - kdb.Region(die.enlarged(-inset, -inset))
        room = kdb.Region(die) - keepout
        if kind == "beside":
            for neighbour in layers[max(index - 1, 0):index + 2]:
                if neighbour != fill_layer and neighbour in wires:
                    room -= wires[neighbour].sized(round(CLEAR / dbu))
        else:
            room &= wires[wire_layer].sized(round(STRIP / dbu))
        fill = squares(room, die, dbu)

        # Parallel run: wire edges that see fill within the gap, both sides of a wire counted
        run, covered = 0.0, 0.0
        if kind == "beside":
            pairs = wires[wire_layer].separation_check(fill, round((gap + 0.15) / dbu), False, kdb.Metrics.Projection)
            run = sum(pair.first.length() for pair in pairs.each()) * dbu
        else:
            covered = (wires[wire_layer] & fill).area() * dbu * dbu / 0.2

        folder = pathlib.Path(work) / name
        folder.mkdir(parents=True, exist_ok=True)
        with open(folder / "shapes.txt", "w") as listing:
            for polygon in fill.each():
                for piece in ([polygon] if polygon.is_box() else polygon.decompose_trapezoids(kdb.Polygon.TD_htrapezoids)):
                    box = piece.bbox()
                    listing.write(f"{fill_layer} {box.left * dbu:.3f} {box.bottom * dbu:.3f} "
                                  f"{box.right * dbu:.3f} {box.top * dbu:.3f}\n")
        results.append((name, {"fill": fill_layer, "wire": wire_layer, "kind": kind, "gap": gap,
                               "density": fill.area() / die.area(), "run": run, "covered": covered}))
        print(f"fill_cost: {name} drawn", flush=True)
    return results


def extract(job):
    folder, def_file, build_dir = job
    environment = dict(os.environ, COST_DEF=def_file, COST_SHAPES=f"{folder}/shapes.txt",
                       COST_SPEF=f"{folder}/fill.spef", BUILD=build_dir)
    with open(f"{folder}/extract.log", "w") as log:
        status = subprocess.call(["openroad", "-no_splash", "-no_init", "-threads", "1", "-exit", "flow/fill_cost.tcl"],
                                 stdout=log, stderr=subprocess.STDOUT, env=environment)
    if status != 0 or not os.path.getsize(f"{folder}/fill.spef"):
        sys.exit(f"fill_cost: extraction failed, see {folder}/extract.log")
    return folder


def net_totals(path):
    names, totals, scale = {}, {}, None
    with open(path) as spef:
        for line in spef:
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                scale = float(value) * {"PF": 1e3, "FF": 1.0}[unit.upper()]
            elif line.startswith("*D_NET"):
                fields = line.split()
                totals[net_classes.plain(names.get(fields[1], fields[1]))] = float(fields[2])
            elif line.startswith("*") and len(line.split()) == 2 and line[1].isdigit():
                key, value = line.split()
                names[key] = value
    if scale is None or not totals:
        sys.exit(f"fill_cost: cannot read {path}")
    return {name: total * scale for name, total in totals.items()}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True, help="block GDS without fill")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF of the same layout")
    parser.add_argument("--work", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--jobs", type=int, default=4)
    arguments = parser.parse_args()
    work = pathlib.Path(arguments.work)
    build_dir = os.environ.get("BUILD", "build")

    # Trial fills, then one extraction each and one without fill
    by_layer = {}
    for name, fill, wire, kind, gap in trials():
        by_layer.setdefault(fill, []).append((name, wire, kind, gap))
    jobs = [(fill, listed, arguments.gds, arguments.def_file, str(work)) for fill, listed in by_layer.items()]
    with multiprocessing.get_context("spawn").Pool(arguments.jobs) as pool:
        geometry = {}
        for results in pool.map(build, jobs):
            geometry.update(results)
        geometry = {name: geometry[name] for name, *_ in trials()}
        (work / "unfilled").mkdir(parents=True, exist_ok=True)
        (work / "unfilled" / "shapes.txt").write_text("")
        folders = [str(work / "unfilled")] + [str(work / name) for name in geometry]
        pool.map(extract, [(folder, arguments.def_file, build_dir) for folder in folders])

    classes = net_classes.classify(net_classes.Design(arguments.def_file))
    before = net_totals(work / "unfilled" / "fill.spef")
    base = {kind: sum(value for net, value in before.items() if classes.get(net) == kind) for kind in net_classes.CLASSES}
    lines = ["Trial fill as grounded metal against the unfilled layout. Capacitance before the corner scale.",
             "beside: fill on the wire's own layer at the gap, kept 0.3 um off the wires above and below;",
             "run is the length of wire edge that sees fill within the gap. above, below: fill strips on the",
             "layer above or below over the wires, 2.0 um from wires of their own layer; covered is the wire",
             "length under or over fill.",
             "",
             f"{'trial':22s} {'fill':9s} {'density':>7s} {'run mm':>8s} {'cover mm':>8s} {'added pF':>8s} "
             f"{'fF/um':>7s} {'total':>7s} {'clock':>7s} {'memtest':>7s} {'other':>7s}"]
    for name, figures in geometry.items():
        after = net_totals(work / name / "fill.spef")
        if set(after) != set(before):
            sys.exit(f"fill_cost: {name} extracted other nets than the unfilled layout")
        added = {kind: sum(after[net] - before[net] for net in before if classes.get(net) == kind)
                 for kind in net_classes.CLASSES}
        total = sum(added.values())
        length = figures["run"] if figures["kind"] == "beside" else figures["covered"]
        per_um = total / length if length > 0 else 0.0
        shares = [100 * added[kind] / base[kind] for kind in net_classes.CLASSES]
        lines.append(f"{name:22s} {figures['fill']:9s} {100 * figures['density']:6.1f}% {figures['run'] / 1e3:8.1f} "
                     f"{figures['covered'] / 1e3:8.1f} {total / 1e3:8.2f} {per_um:7.4f} "
                     f"{100 * total / sum(base.values()):+6.2f}% " + " ".join(f"{share:+6.2f}%" for share in shares))
    lines.append("")
    lines.append("unfilled: " + ", ".join(f"{kind} {base[kind] / 1e3:.1f} pF" for kind in net_classes.CLASSES))
    text = "\n".join(lines) + "\n"
    pathlib.Path(arguments.report).write_text(text)
    print(text)


if __name__ == "__main__":
    sys.exit(main())
