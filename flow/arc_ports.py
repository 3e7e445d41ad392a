#!/usr/bin/env python3
"""Set the layout's own clock-to-output, setup and hold at a few ports beside the delivered
timing model's arc at the same clock slew, data slew and load."""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).parent))
from arc_compare import LOAD, LibertyError, arcs, lookup  # noqa: E402

POINT = re.compile(r"^\s*(?:([\d.]+)\s+)?([\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+[\^v] (\S+) \((in|out)\)$")
EDGE = re.compile(r"^\s*([-\d.]+)\s+([-\d.]+)\s+clock (\w+) \((rise|fall) edge\)$")
UNCERTAINTY = re.compile(r"^\s*([-\d.]+)\s+([-\d.]+)\s+clock uncertainty$")
SLACK = re.compile(r"^\s*([-\d.]+)\s+slack \((MET|VIOLATED)\)$")
LOAD_LINE = re.compile(r"^set_load -pin_load ([\d.]+) \[get_ports \{(.+)\}\]$")
DERATE_LINE = re.compile(r"^set_timing_derate -(early|late) ([\d.]+)$")


class ReportError(Exception):
    pass


def read_report(path):
    """Each PORT block of the report, by port, direction, path side and edge."""
    blocks = {}
    key = None
    for line in Path(path).read_text().splitlines():
        if line.startswith("PORT "):
            fields = line.split()
            if len(fields) != 5:
                raise ReportError(f"{path}: unparsed line {line!r}")
            key = tuple(fields[1:])
            blocks[key] = []
        elif key:
            blocks[key].append(line)
    return blocks


def path_figures(lines, port, clocks):
    """Port and clock pin points, clock edges, uncertainty and slack of one path."""
    points, edges, uncertainty, slack = [], [], None, None
    for line in lines:
        if match := POINT.match(line):
            points.append({"name": match.group(5), "slew": float(match.group(2)), "time": float(match.group(4))})
        elif match := EDGE.match(line):
            edges.append(float(match.group(2)))
        elif match := UNCERTAINTY.match(line):
            uncertainty = abs(float(match.group(1)))
        elif match := SLACK.match(line):
            slack = float(match.group(1))
    clock_points = [point for point in points if point["name"] in clocks]
    port_points = [point for point in points if point["name"] == port]
    if not port_points or not clock_points or len(edges) != 2 or slack is None:
        raise ReportError(f"no complete path for {port}")
    return port_points[0], clock_points, uncertainty or 0.0, slack


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", required=True, help="port paths written by flow/arc_ports.tcl")
    parser.add_argument("--model", required=True, help="the delivered timing model of the corner")
    parser.add_argument("--sdc", required=True, help="the corner's stand-alone constraints")
    parser.add_argument("--outputs", nargs="+", required=True)
    parser.add_argument("--inputs", nargs="+", required=True)
    options = parser.parse_args()

    failures = []
    rows = []
    try:
        model = arcs(options.model)
        blocks = read_report(options.report)
    except (LibertyError, ReportError, OSError) as error:
        print(f"FAIL {error}")
        print("PORT TIMING FAILED")
        return 1
    loads = {}
    derates = {}
    for line in Path(options.sdc).read_text().splitlines():
        if match := LOAD_LINE.match(line):
            loads[match.group(2)] = float(match.group(1))
        elif match := DERATE_LINE.match(line):
            derates[match.group(1)] = float(match.group(2))
    if set(derates) != {"early", "late"}:
        print(f"FAIL no early and late derate in {options.sdc}")
        print("PORT TIMING FAILED")
        return 1

    checks = [(port, "output", side, edge) for port in options.outputs for side in ("max", "min") for edge in ("rise", "fall")]
    checks += [(port, "input", side, edge) for port in options.inputs for side in ("max", "min") for edge in ("rise", "fall")]
    for port, direction, side, edge in checks:
        key = (port, direction, side, edge)
        if key not in blocks:
            failures.append(f"no report of {' '.join(key)}")
            continue
        clocks = {related for (pin, related, *_rest) in model if pin == port and related}
        try:
            port_point, clock_points, uncertainty, slack = path_figures(blocks[key], port, clocks)
        except ReportError as error:
            failures.append(f"{error} ({side} {edge})")
            continue
        clock_name = clock_points[0]["name"]
        if direction == "output":
            check = "clock-to-output " + ("late" if side == "max" else "early")
            layout = port_point["time"] - clock_points[0]["time"]
            arc_key = (port, clock_name, "rising_edge", "", "late" if side == "max" else "early", f"cell_{edge}")
        else:
            check = "setup" if side == "max" else "hold"
            clock_pin = clock_points[-1]
            if side == "max":
                layout = clock_pin["time"] - slack - uncertainty - port_point["time"]
            else:
                layout = port_point["time"] - slack - uncertainty - clock_pin["time"]
            arc_key = (port, clock_name, f"{check}_rising", "", "late", f"{edge}_constraint")
        if arc_key not in model:
            failures.append(f"the model has no {' '.join(arc_key)}")
            continue
        indices, table_rows, variables = model[arc_key]
        clock_slew = clock_points[0]["slew"] if direction == "output" else clock_points[-1]["slew"]
        if direction == "output":
            if port not in loads:
                failures.append(f"no set_load for {port} in {options.sdc}")
                continue
            # The load axis starts at the pin's own capacitance, which the chip adds to its load.
            second = loads[port] + indices[variables.index(LOAD)][0]
            values = {"input_net_transition": clock_slew, LOAD: second}
        else:
            second = port_point["slew"]
            values = {"related_pin_transition": clock_slew, "constrained_pin_transition": second}
        if set(variables) != set(values):
            failures.append(f"{' '.join(arc_key)} has axes {variables}")
            continue
        figure = lookup(indices, table_rows, [values[name] for name in variables])
        # The chip derates the model's delay arcs as it derates its own cells, and the
        # constraints' derate applies to the layout's path, so the delay is compared
        # derated. The setup and hold tables already hold the derated paths.
        derated = figure * derates["late" if side == "max" else "early"] if direction == "output" else figure
        rows.append((port, check, edge, clock_slew, second, layout, figure, derated))

    print(f"  {'Port':<16} {'Check':<22} {'Edge':<5} {'Clock slew':>10} {'Slew or load':>12} {'Layout ns':>10} "
          f"{'Model ns':>9} {'Derated':>8} {'Model-layout ps':>16}")
    for port, check, edge, clock_slew, second, layout, figure, derated in rows:
        print(f"  {port:<16} {check:<22} {edge:<5} {clock_slew:>10.4f} {second:>12.4f} {layout:>10.4f} "
              f"{figure:>9.4f} {derated:>8.4f} {(derated - layout) * 1000:>+16.1f}")
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        print(f"PORT TIMING FAILED: {len(failures)} faults")
        return 1
    print("PORT TIMING REPORTED")
    return 0


if __name__ == "__main__":
    sys.exit(main())
