#!/usr/bin/env python3
"""Fit the flow's wire and via RC settings to sign-off's extraction of a routed layout."""

import argparse
import re
import sys
from pathlib import Path

import numpy

LAYERS = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1")
CUTS = ("Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2")
UNITS = {"FF": 1e-3, "PF": 1.0, "NF": 1e3, "OHM": 1.0, "KOHM": 1e3}
POINT = re.compile(r"\(\s*([-\d*]+)\s+([-\d*]+)(?:\s+[-\d]+)?\s*\)")


def plain(name):
    return name.replace("\\", "")


def read_tech_lef(path):
    """Resistance of each cut layer, and the cut layer of each via."""
    cut_ohms = {}
    vias = {}
    layer = None
    via = None
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if not fields:
            continue
        key = fields[0].upper()
        if key == "LAYER" and via is None and len(fields) == 2:
            layer = fields[1]
        elif key == "RESISTANCE" and layer in CUTS + ("Cont",) and via is None and len(fields) == 3:
            cut_ohms[layer] = float(fields[1])
        elif key == "END" and layer is not None and len(fields) == 2 and fields[1] == layer:
            layer = None
        elif key == "VIA" and len(fields) >= 2:
            via = fields[1]
            vias[via] = None
            layer = None
        elif via is not None and key == "LAYER":
            layer = fields[1]
        elif via is not None and key == "RECT" and layer in CUTS:
            vias[via] = layer
        elif via is not None and key == "END" and len(fields) == 2 and fields[1] == via:
            via = None
            layer = None
    return cut_ohms, {name: layer for name, layer in vias.items() if layer}


def read_def_vias(path, vias):
    """Vias generated in the DEF's own VIAS section."""
    with open(path) as handle:
        inside = False
        for line in handle:
            if line.startswith("VIAS "):
                inside = True
            elif line.startswith("END VIAS"):
                break
            elif inside and line.lstrip().startswith("- "):
                name = line.split()[1]
                layers = re.search(r"\+ LAYERS \S+ (\S+) \S+", line)
                if layers:
                    vias[name] = layers.group(1)


def read_def_nets(path, vias):
    """Routed length per layer (um), vias per cut layer and use of each net."""
    nets = {}
    units = 1000.0
    inside = False
    statement = []
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("NETS "):
                inside = True
            elif line.startswith("END NETS"):
                break
            elif inside:
                statement.append(line)
                if line.rstrip().endswith(";"):
                    name, net = parse_net(" ".join(statement), vias, units)
                    nets[name] = net
                    statement = []
    return nets


def parse_net(text, vias, units):
    name = plain(text.split()[1])
    use = re.search(r"\+ USE (\w+)", text)
    net = {"use": use.group(1) if use else "SIGNAL", "length": dict.fromkeys(LAYERS, 0.0),
           "vias": dict.fromkeys(CUTS, 0)}
    routing = re.split(r"\+ ROUTED|\bNEW\b", text)[1:]
    for piece in routing:
        piece = re.sub(r"\+ (USE|SOURCE|WEIGHT|PROPERTY)\b.*", "", piece)
        piece = re.sub(r"RECT\s*\([^)]*\)", "", piece)
        piece = re.sub(r"VIRTUAL\s*\([^)]*\)", "", piece)
        fields = piece.replace(";", " ").split()
        if not fields:
            continue
        layer = fields[0]
        points = []
        for x, y in POINT.findall(piece):
            last = points[-1] if points else (None, None)
            points.append((last[0] if x == "*" else float(x), last[1] if y == "*" else float(y)))
        if layer in net["length"]:
            for (x1, y1), (x2, y2) in zip(points, points[1:]):
                net["length"][layer] += (abs(x2 - x1) + abs(y2 - y1)) / units
        for token in fields[1:]:
            if token in vias:
                net["vias"][vias[token]] += 1
    return name, net


def read_spef(path):
    """Total capacitance (in the file's C_UNIT as 1 PF) and total resistance (ohm) of each net."""
    names = {}
    nets = {}
    capacitance_unit = 1.0
    resistance_unit = 1.0
    section = None
    total = None
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            key = fields[0]
            if key == "*C_UNIT":
                capacitance_unit = UNITS[fields[2].upper()]
            elif key == "*R_UNIT":
                resistance_unit = float(fields[1]) * UNITS[fields[2].upper()]
            elif key == "*NAME_MAP":
                section = "names"
            elif key == "*PORTS":
                section = None
            elif key == "*D_NET":
                total = [float(fields[2]) * capacitance_unit, 0.0]
                nets[plain(names.get(fields[1], fields[1]))] = total
                section = "net"
            elif key == "*RES":
                section = "res"
            elif key in ("*CONN", "*CAP", "*END"):
                section = "net"
            elif section == "names" and key.startswith("*"):
                names[key] = fields[1]
            elif section == "res":
                total[1] += float(fields[3]) * resistance_unit
    return nets


def capacitance_scale(path):
    """Sign-off scales a corner's capacitance by its C_UNIT, whose number the raw values share."""
    with open(path) as handle:
        for line in handle:
            if line.startswith("*C_UNIT"):
                fields = line.split()
                return float(fields[1]) * UNITS[fields[2].upper()]
    raise ValueError(f"{path}: no *C_UNIT")


def fit(matrix, target, fixed=0.0):
    """Least squares through the origin of the target less a fixed part, with the fitted
    totals' spread against the target."""
    solution = numpy.linalg.lstsq(matrix, target - fixed, rcond=None)[0]
    predicted = matrix @ solution + fixed
    residual = target - predicted
    determination = 1.0 - float(residual @ residual) / float(((target - target.mean()) ** 2).sum())
    relative = numpy.abs(residual) / numpy.maximum(numpy.abs(target), 1e-30)
    quality = {"r2": determination, "median": float(numpy.median(relative)),
               "p90": float(numpy.percentile(relative, 90)),
               "sum": float(predicted.sum() / target.sum())}
    return solution, quality


def describe(quality):
    return (f"R2 {quality['r2']:.4f}, median error {quality['median']:.1%}, 90th percentile "
            f"{quality['p90']:.1%}, sum {quality['sum']:.4f} of sign-off's")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", type=Path, default=Path("build/eco/bdet.def"))
    parser.add_argument("--signoff", type=Path, default=Path("build/signoff/bdet"))
    parser.add_argument("--tech-lef", type=Path, required=True)
    parser.add_argument("--corner", action="append", default=[],
                        help="FLOW_CORNER=SIGNOFF_CORNER, default slow and fast")
    parser.add_argument("--output", type=Path, default=Path("flow/rc.tcl"))
    arguments = parser.parse_args()
    corners = dict(item.split("=", 1) for item in arguments.corner) or {
        "slow": "slow_1p08V_125C", "fast": "fast_1p32V_m40C"}

    cut_ohms, vias = read_tech_lef(arguments.tech_lef)
    read_def_vias(arguments.def_file, vias)
    layout = read_def_nets(arguments.def_file, vias)
    extracted = read_spef(arguments.signoff / "parasitics" / f"{corners['slow']}.spef")
    scales = {corner: capacitance_scale(arguments.signoff / "parasitics" / f"{name}.spef")
              for corner, name in corners.items()}

    # NETS IN BOTH
    used = [layer for layer in LAYERS if any(net["length"][layer] > 0 for net in layout.values())]
    cuts = [cut for cut in CUTS if any(net["vias"][cut] for net in layout.values())]
    kinds = {"signal": [], "clock": []}
    for name, net in layout.items():
        if name not in extracted or sum(net["length"].values()) <= 0 or net["use"] in ("POWER", "GROUND"):
            continue
        kinds["clock" if net["use"] == "CLOCK" else "signal"].append(name)
    missing = sum(1 for name in layout if name not in extracted)
    print(f"nets: {len(kinds['signal'])} signal and {len(kinds['clock'])} clock fitted, "
          f"{missing} of the DEF's {len(layout)} not in sign-off's SPEF")
    print("cut resistances of the technology LEF: " + ", ".join(f"{cut} {cut_ohms[cut]:g}" for cut in cuts))
    print("capacitance scale of sign-off: " + ", ".join(f"{corner} {scale:g}" for corner, scale in scales.items()))

    def columns(names):
        lengths = numpy.array([[layout[name]["length"][layer] for layer in used] for name in names])
        via_counts = numpy.array([[layout[name]["vias"][cut] for cut in cuts] for name in names])
        via_ohms = via_counts @ numpy.array([cut_ohms[cut] for cut in cuts])
        capacitance = numpy.array([extracted[name][0] for name in names])
        resistance = numpy.array([extracted[name][1] for name in names])
        return lengths, via_counts, via_ohms, capacitance, resistance

    # LAYER FIT
    # Wire resistance is fitted after the LEF's cut resistances are taken off, so that the
    # vias keep the kit's values. The extraction charges a via of several cuts as one cut.
    # A fit with free cut resistances checks them.
    results = {}
    for kind, names in kinds.items():
        lengths, via_counts, via_ohms, capacitance, resistance = columns(names)
        layer_ohms, quality_r = fit(lengths, resistance, via_ohms)
        free, quality_free = fit(numpy.hstack([lengths, via_counts]), resistance)
        layer_farads, quality_c = fit(lengths, capacitance)
        total_length = lengths.sum(axis=1)
        wire_ohms, quality_wire_r = fit(total_length[:, None], resistance)
        wire_farads, quality_wire_c = fit(total_length[:, None], capacitance)
        results[kind] = {"r": dict(zip(used, layer_ohms)), "c": dict(zip(used, layer_farads)),
                         "wire_r": float(wire_ohms[0]), "wire_c": float(wire_farads[0])}
        print(f"{kind}: {len(names)} nets, {total_length.sum():.0f} um routed, "
              f"{int(via_counts.sum())} vias")
        print(f"  layer R (LEF cuts): {describe(quality_r)}")
        print(f"  layer R (free cuts): {describe(quality_free)}; cuts " +
              ", ".join(f"{cut} {ohms:.2f}" for cut, ohms in zip(cuts, free[len(used):])))
        print(f"  layer C: {describe(quality_c)}")
        print(f"  wire R per um: {describe(quality_wire_r)}")
        print(f"  wire C per um: {describe(quality_wire_c)}")
        for layer in used:
            share = lengths[:, used.index(layer)].sum() / total_length.sum()
            print(f"  {layer:9s} {share:6.1%} of length  R {results[kind]['r'][layer]:.4f} ohm/um  "
                  f"C {results[kind]['c'][layer] * 1e3:.4f} fF/um")
        print(f"  wire     R {results[kind]['wire_r']:.4f} ohm/um  C {results[kind]['wire_c'] * 1e3:.4f} fF/um")

    for kind in results:
        for key in ("r", "c"):
            for layer, value in results[kind][key].items():
                if value <= 0:
                    print(f"ERROR: {kind} {layer} fitted {key.upper()} {value:g} is not positive")
                    return 1

    # SETTINGS
    # Layers take the signal fit, which covers nearly all of their length. Clock wires get
    # their own per-length values for the placement estimates.
    signal = results["signal"]
    clock = results["clock"]
    lines = [f"# Generated by flow/derive_rc.py from {arguments.signoff / 'parasitics'} "
             f"and {arguments.def_file}. Do not edit.",
             "# Units: kohm and pF per um, kohm per cut."]
    for corner, scale in scales.items():
        lines.append("")
        lines.append(f"# {corner.upper()} CORNER (capacitance times {scale:g})")
        for layer in used:
            lines.append(f"set_layer_rc -corner {corner} -layer {layer} -resistance {signal['r'][layer] * 1e-3:.5E} "
                         f"-capacitance {signal['c'][layer] * scale:.5E}")
        lines.append(f"set_wire_rc -corner {corner} -signal -resistance {signal['wire_r'] * 1e-3:.5E} "
                     f"-capacitance {signal['wire_c'] * scale:.5E}")
        lines.append(f"set_wire_rc -corner {corner} -clock -resistance {clock['wire_r'] * 1e-3:.5E} "
                     f"-capacitance {clock['wire_c'] * scale:.5E}")
    lines.append("")
    lines.append("# CUTS")
    for cut in cuts + [cut for cut in CUTS if cut not in cuts and cut in cut_ohms]:
        lines.append(f"set_layer_rc -via {cut} -resistance {cut_ohms[cut] * 1e-3:.5E}")
    lines.append("")
    lines.append("# Capacitance scale of each corner, for the stages' own extraction")
    lines.append("set capacitance_scale {" + " ".join(f"{corner} {scale:g}" for corner, scale in scales.items()) + "}")
    arguments.output.write_text("\n".join(lines) + "\n")
    print(f"wrote {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
