"""Reads the items of a DRC run with the kit's density rules and passes it when every
failing item is a TopMetal2 rule, which the chip's fill settles."""
import argparse
import json
import pathlib
import sys

CHIP_RULES = {"rule/TM2.c", "rule/TM2.d"}          # TopMetal2 global density, minimum and maximum
NEEDED = ("gds/wires", "gds/cells", "deck")

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("report", help="report.json of the sign-off run")
arguments = parser.parse_args()

path = pathlib.Path(arguments.report)
if not path.exists():
    sys.exit(f"FAIL {path}: no report, the DRC did not run")
report = json.loads(path.read_text())
drc = report.get("checks", {}).get("drc")
if drc is None:
    sys.exit(f"FAIL {path}: the report holds no drc check")
items = {item["name"]: item for item in drc.get("items", [])}

failures = []
for name in NEEDED:
    if items.get(name, {}).get("status") != "pass":
        failures.append(f"FAIL {name}: {items.get(name, {}).get('text', 'missing from the report')}")
if "density" not in items.get("deck", {}).get("text", ""):
    failures.append("FAIL deck: the density rules are not among the decks that ran")
for name, item in items.items():
    if item["status"] == "pass" or name in NEEDED:
        continue
    if item["status"] == "fail" and name in CHIP_RULES:
        print(f"CHIP {name}: {item['text']}")
    else:
        failures.append(f"FAIL {name} ({item['status']}): {item['text']}")

passed = sum(1 for item in items.values() if item["status"] == "pass")
print(f"density run: {len(items)} items, {passed} passed")
for failure in failures:
    print(failure)
if failures:
    sys.exit(1)
print("DENSITY CHECK PASSED: the only markers are on TopMetal2, the chip's layer")
