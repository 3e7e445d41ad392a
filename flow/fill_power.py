"""Holds the workload power without fill to sign-off's figure and gives the power with the
fill as grounded metal beside it."""
import argparse
import json
import pathlib
import re
import sys


def read_total(path, failures):
    """Internal, switching, leakage and total power (mW) of the report's Total line."""
    try:
        text = pathlib.Path(path).read_text()
    except OSError as error:
        failures.append(f"can't read {path}: {error}")
        return None
    for line in text.splitlines():
        fields = line.split()
        if fields[:1] == ["Total"]:
            if len(fields) < 5:
                failures.append(f"{path}: cannot read '{line.strip()}'")
                return None
            return [float(value) * 1e3 for value in fields[1:5]]
    failures.append(f"{path}: no Total line")
    return None


parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--unfilled", required=True, help="power report without fill")
parser.add_argument("--grounded", required=True, help="power report with the fill as grounded metal")
parser.add_argument("--signoff", required=True, help="report.json of the sign-off run whose activity was used")
parser.add_argument("--tolerance", type=float, default=0.005, help="largest share off sign-off's figure")
parser.add_argument("--macro-power", help="the SRAM additions that sign-off's configuration includes")
arguments = parser.parse_args()

failures = []
figures = {"unfilled": read_total(arguments.unfilled, failures),
           "grounded": read_total(arguments.grounded, failures)}

# SRAM ADDITION
# Sign-off adds each macro's counted addition to every instance of it, which the plain
# power report leaves out, so both totals take the same sum.
addition = 0.0
if arguments.macro_power:
    try:
        additions = {}
        for line in pathlib.Path(arguments.macro_power).read_text().splitlines():
            match = re.match(r"^macro_mw\.(\S+)\s*=\s*(\S+)$", line.strip())
            if match:
                additions[match.group(1)] = float(match.group(2))
        instances = pathlib.Path(arguments.signoff).parent / "power" / "instances.tsv"
        cells = [line.split("\t")[1] for line in instances.read_text().splitlines()[1:]]
        if not additions:
            failures.append(f"no macro_mw line in {arguments.macro_power}")
        for cell, value in additions.items():
            if cell not in cells:
                failures.append(f"{cell} of {arguments.macro_power} has no instance in {instances}")
            addition += value * cells.count(cell)
    except (OSError, ValueError, IndexError) as error:
        failures.append(f"can't read the SRAM additions: {error}")
    for values in figures.values():
        if values:
            values[0] += addition
            values[3] += addition
    print(f"both totals include the SRAMs' counted addition, {addition:+.3f} mW of internal power")
reference = None
try:
    reference = float(json.loads(pathlib.Path(arguments.signoff).read_text())["figures"]["power_mw"])
except (OSError, KeyError, ValueError, TypeError) as error:
    failures.append(f"no power_mw in {arguments.signoff}: {error}")

print(f"{'layout':10s} {'internal':>10s} {'switching':>10s} {'leakage':>10s} {'total':>10s}  (mW, typical)")
for layout, values in figures.items():
    if values:
        print(f"{layout:10s} " + " ".join(f"{value:10.3f}" for value in values))
unfilled, grounded = figures["unfilled"], figures["grounded"]
if unfilled and reference:
    share = unfilled[3] / reference - 1
    print(f"sign-off   {'':32s} {reference:10.3f}  unfilled {1e3 * (unfilled[3] - reference):+.1f} uW ({100 * share:+.3f}%)")
    if abs(share) > arguments.tolerance:
        failures.append(f"unfilled: total {unfilled[3]:.3f} mW lies {100 * share:+.2f}% from sign-off's "
                        f"{reference:.3f} mW (limit {100 * arguments.tolerance:.1f}%)")
if unfilled and grounded:
    print(f"grounded fill adds {grounded[3] - unfilled[3]:+.3f} mW ({100 * (grounded[3] / unfilled[3] - 1):+.2f}%), "
          f"switching {grounded[1] - unfilled[1]:+.3f} mW")
    if grounded[3] < unfilled[3]:
        failures.append(f"grounded: total {grounded[3]:.3f} mW lies below the unfilled {unfilled[3]:.3f} mW")
for failure in failures:
    print(f"FAIL {failure}")
if failures:
    print(f"FILL POWER FAILED: {len(failures)} faults")
    sys.exit(1)
print("FILL POWER PASSED")
