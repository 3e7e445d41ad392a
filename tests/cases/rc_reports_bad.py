#!/usr/bin/env python3
# Usage: rc_reports_bad.py BUILD OUTPUT
# Writes copies of the routed stages' timing reports in which the worst setup at slow is
# 92 ps lower, as the platform's RC settings read the route-04 layout, and the mean arrival
# of clk at slow is 60 ps earlier. Each copy sits beside a link to its stage's own DEF, so
# that the check still finds the layout that sign-off timed.

import re
import sys
from pathlib import Path

build, output = (Path(argument) for argument in sys.argv[1:3])


def lower_setup(line):
    return re.sub(r"^(func\s+slow\s+setup\s+WNS\s+)(-?[\d.]+)",
                  lambda found: f"{found.group(1)}{float(found.group(2)) - 0.092:7.3f}", line)


def earlier_clock(line):
    return re.sub(r"^(clk\s+mean arrival\s+slow\s+)(-?[\d.]+)",
                  lambda found: f"{found.group(1)}{float(found.group(2)) - 0.060:.4f}", line)


for stage in ("route", "final", "eco"):
    lines = (build / stage / "timing.rpt").read_text().splitlines()
    (output / stage).mkdir(parents=True, exist_ok=True)
    (output / stage / "timing.rpt").write_text("\n".join(earlier_clock(lower_setup(line)) for line in lines) + "\n")
    layout = output / stage / "bdet.def"
    layout.unlink(missing_ok=True)
    layout.symlink_to((build / stage / "bdet.def").resolve())
