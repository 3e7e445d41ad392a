#!/usr/bin/env python3
"""Compare the hand-off views' parasitics with the extractions that they came from, and
their clock arrival with sign-off's."""

import argparse
import json
import re
import sys
from pathlib import Path

CORNERS = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}
# The grounded-fill extraction of the fill timing, scaled for slow and fast; typical is
# the extraction itself.
GROUNDED = {"slow": "grounded_slow_1p08V_125C.spef", "typ": "grounded.spef", "fast": "grounded_fast_1p32V_m40C.spef"}
MODES = ("func", "shift")
CLOCKS = ("clk", "axil_clk")
UNITS = {"FF": 1e-3, "PF": 1.0, "NF": 1e3, "OHM": 1.0, "KOHM": 1e3}


class SpefError(Exception):
    pass


def read_spef(path):
    """Total capacitance (pF) and total resistance (ohm) of each net."""
    names = {}
    nets = {}
    capacitance_unit = None
    resistance_unit = None
    section = None
    net = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields:
                continue
            key = fields[0]
            if key == "*C_UNIT":
                capacitance_unit = float(fields[1]) * UNITS[fields[2].upper()]
            elif key == "*R_UNIT":
                resistance_unit = float(fields[1]) * UNITS[fields[2].upper()]
            elif key == "*NAME_MAP":
                section = "names"
            elif key == "*PORTS":
                section = None
            elif key == "*D_NET":
                if capacitance_unit is None or resistance_unit is None:
                    raise SpefError(f"{path}:{number}: net before *C_UNIT and *R_UNIT")
                name = names.get(fields[1], fields[1])
                net = [float(fields[2]) * capacitance_unit, 0.0]
                if name in nets:
                    raise SpefError(f"{path}:{number}: net {name} given twice")
                nets[name] = net
                section = "net"
            elif key == "*RES":
                section = "res"
            elif key in ("*CONN", "*CAP"):
                section = "net"
            elif key == "*END":
                section = None
                net = None
            elif section == "names" and re.fullmatch(r"\*\d+", key):
                if len(fields) != 2:
                    raise SpefError(f"{path}:{number}: unparsed name map line")
                names[key] = fields[1]
            elif section == "res":
                if len(fields) != 4:
                    raise SpefError(f"{path}:{number}: unparsed resistor line")
                net[1] += float(fields[3]) * resistance_unit
    if not nets:
        raise SpefError(f"{path}: no nets")
    return nets


def relative(value, reference):
    if reference == 0.0:
        return 0.0 if value == 0.0 else float("inf")
    return abs(value - reference) / abs(reference)


def compare_corner(corner, views_spef, signoff_spef, source, tolerance, failures):
    views = read_spef(views_spef)
    signoff = read_spef(signoff_spef)
    missing = sorted(set(signoff) - set(views))
    extra = sorted(set(views) - set(signoff))
    for name in missing[:10]:
        failures.append(f"{corner}: net {name} of {source} parasitics is missing from the views'")
    if len(missing) > 10:
        failures.append(f"{corner}: {len(missing) - 10} more nets missing from the views'")
    worst = {"R": (0.0, ""), "C": (0.0, "")}
    over = {"R": 0, "C": 0}
    for name, (capacitance, resistance) in signoff.items():
        if name not in views:
            continue
        for kind, value, reference in (("C", views[name][0], capacitance), ("R", views[name][1], resistance)):
            error = relative(value, reference)
            if error > worst[kind][0]:
                worst[kind] = (error, name)
            if error > tolerance:
                if over[kind] < 10:
                    failures.append(f"{corner}: net {name} total {kind} {value:.6g} against {source} {reference:.6g}")
                over[kind] += 1
    for kind in ("R", "C"):
        if over[kind] > 10:
            failures.append(f"{corner}: {over[kind] - 10} more nets with total {kind} off by more than {tolerance:.0%}")
    print(f"PARASITICS {corner}: {len(signoff)} nets of {source} extraction, {len(views)} in the views "
          f"({len(extra)} only there, {len(missing)} missing); "
          f"worst R {worst['R'][0]:.3%} ({worst['R'][1]}), worst C {worst['C'][0]:.3%} ({worst['C'][1]}); "
          f"over {tolerance:.0%}: R {over['R']}, C {over['C']}")


def compare_arrival(views_dir, report, tolerance, failures):
    for corner, full in CORNERS.items():
        for mode in MODES:
            path = views_dir / "work" / f"latency_{mode}_{corner}.txt"
            means = {}
            bounded = {}
            for line in path.read_text().splitlines():
                if line.startswith("#") or not line.strip():
                    continue
                fields = line.split()
                if len(fields) != 7:
                    raise SpefError(f"{path}: unparsed line '{line}'")
                means[fields[0]] = float(fields[6])
                bounded[fields[0]] = float(fields[2])
            for clock in CLOCKS:
                key = f"clock_arrival_{clock}_{mode}_{full}_ns"
                if clock not in means:
                    failures.append(f"{path} gives no arrival of {clock}")
                    continue
                if key not in report:
                    failures.append(f"sign-off's report has no {key}")
                    continue
                difference = means[clock] - report[key]
                print(f"ARRIVAL {mode} {corner} {clock}: views {means[clock]:.4f} ns, "
                      f"sign-off {report[key]:.4f} ns, difference {difference * 1000:+.1f} ps; "
                      f"bounded mean {bounded[clock]:.4f} ns")
                if abs(difference) > tolerance:
                    failures.append(f"{mode} {corner}: mean arrival of {clock} differs from sign-off's "
                                    f"by {difference * 1000:+.1f} ps")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", type=Path, default=Path("build/handoff"))
    parser.add_argument("--signoff", type=Path, default=Path("build/signoff/bdet"))
    parser.add_argument("--grounded", type=Path, default=Path("build/fill"),
                        help="folder of the fill timing's grounded-fill extraction")
    parser.add_argument("--spef", action="append", default=[],
                        help="CORNER=FILE or CORNER_fill=FILE, a views' SPEF in place of the built one")
    parser.add_argument("--corners", default="slow,typ,fast")
    parser.add_argument("--no-arrival", action="store_true")
    parser.add_argument("--tolerance", type=float, default=0.01)
    parser.add_argument("--arrival-ps", type=float, default=20.0)
    arguments = parser.parse_args()

    replaced = dict(item.split("=", 1) for item in arguments.spef)
    failures = []
    try:
        for corner in arguments.corners.split(","):
            views_spef = Path(replaced.get(corner, arguments.views / f"bdet_{corner}.spef"))
            signoff_spef = arguments.signoff / "parasitics" / f"{CORNERS[corner]}.spef"
            compare_corner(corner, views_spef, signoff_spef, "sign-off's", arguments.tolerance, failures)
            views_spef = Path(replaced.get(f"{corner}_fill", arguments.views / f"bdet_{corner}_fill.spef"))
            grounded_spef = arguments.grounded / GROUNDED[corner]
            compare_corner(f"{corner} fill", views_spef, grounded_spef, "the fill timing's", arguments.tolerance, failures)
        if not arguments.no_arrival:
            report = json.loads((arguments.signoff / "report.json").read_text())["figures"]
            compare_arrival(arguments.views, report, arguments.arrival_ps / 1000, failures)
    except (OSError, KeyError, ValueError, SpefError) as error:
        failures.append(f"can't compare: {error}")
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        print(f"PARASITICS CHECK FAILED: {len(failures)} faults")
        return 1
    print("PARASITICS CHECK PASSED")
    return 0


if __name__ == "__main__":
    sys.exit(main())
