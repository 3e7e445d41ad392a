#!/usr/bin/env python3
"""Compare each routed stage's own slack and clock arrival with sign-off's timing of that stage's layout."""

import argparse
import hashlib
import json
import re
import sys
from pathlib import Path

CORNERS = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m40C"}
CLOCKS = ("clk", "axil_clk")
ARRIVAL = re.compile(r"^(\S+)\s+mean arrival\s+slow\s+(-?[\d.]+) ns\s+fast\s+(-?[\d.]+) ns")


def stage_figures(path):
    """Functional-mode slack and mean clock arrivals from a routed stage's timing report."""
    figures = {}
    for line in path.read_text().splitlines():
        found = re.match(r"^func\s+(slow|fast)\s+(setup|hold)\s+WNS\s+(-?[\d.]+) ns", line)
        if found:
            figures[f"{found.group(2)} {found.group(1)}"] = float(found.group(3))
        found = ARRIVAL.match(line)
        if found:
            figures[f"{found.group(1)} slow"] = float(found.group(2))
            figures[f"{found.group(1)} fast"] = float(found.group(3))
    return figures


def signoff_figures(report, mode):
    figures = report["figures"]
    wanted = {"setup slow": f"setup_slack_{mode}_{CORNERS['slow']}_ns",
              "hold fast": f"hold_slack_{mode}_{CORNERS['fast']}_ns"}
    for clock in CLOCKS:
        for corner, full in CORNERS.items():
            wanted[f"{clock} {corner}"] = f"clock_arrival_{clock}_{mode}_{full}_ns"
    return {name: figures.get(key) for name, key in wanted.items()}


def signed_layout(report):
    """The hash of the one DEF that a sign-off run read."""
    layouts = [digest for name, digest in report["inputs"].items() if name.endswith(".def")]
    if len(layouts) != 1:
        raise ValueError(f"sign-off's report names {len(layouts)} DEF files, not one")
    return layouts[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", type=Path, default=Path("build"))
    parser.add_argument("--stage", action="append", required=True, metavar="STAGE=SIGNOFF_DIR",
                        help="a routed stage and the sign-off run of its own DEF")
    parser.add_argument("--mode", default="func")
    parser.add_argument("--limit-ps", type=float, default=50.0)
    arguments = parser.parse_args()

    failures = []
    stages = {}
    try:
        for entry in arguments.stage:
            stage, _, signoff = entry.partition("=")
            if not signoff:
                raise ValueError(f"--stage {entry} names no sign-off run")
            report = json.loads((Path(signoff) / "report.json").read_text())
            layout = hashlib.sha256((arguments.build / stage / "bdet.def").read_bytes()).hexdigest()
            if signed_layout(report) != layout:
                failures.append(f"{stage}: sign-off run {signoff} timed another layout than {arguments.build / stage / 'bdet.def'}")
                continue
            stages[stage] = (stage_figures(arguments.build / stage / "timing.rpt"), signoff_figures(report, arguments.mode))
    except (OSError, KeyError, ValueError) as error:
        print(f"FAIL can't compare: {error}")
        print("RC CHECK FAILED")
        return 1

    print(f"{'stage':6s} {'figure':22s} {'flow (ns)':>10s} {'sign-off (ns)':>14s} {'difference (ps)':>16s}")
    for stage, (figures, reference) in stages.items():
        for name, signed in reference.items():
            flow = figures.get(name)
            if flow is None or signed is None:
                side = "the flow's report" if flow is None else "sign-off's report"
                failures.append(f"{stage}: {side} gives no {name}")
                continue
            difference = (flow - signed) * 1000
            mark = "" if abs(difference) <= arguments.limit_ps else "  over"
            label = name if name.startswith(("setup", "hold")) else f"{name} arrival"
            print(f"{stage:6s} {label:22s} {flow:10.4f} {signed:14.4f} {difference:+16.1f}{mark}")
            if abs(difference) > arguments.limit_ps:
                failures.append(f"{stage}: {label} differs from sign-off's by {difference:+.1f} ps")

    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        print(f"RC CHECK FAILED: {len(failures)} faults, limit {arguments.limit_ps:g} ps")
        return 1
    print(f"RC CHECK PASSED: every figure within {arguments.limit_ps:g} ps of sign-off's on the same layout")
    return 0


if __name__ == "__main__":
    sys.exit(main())
