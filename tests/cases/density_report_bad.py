"""Writes a density run's report with a Metal2 window marker and without the GDS check."""
import json
import pathlib
import sys

source, target = (pathlib.Path(argument) for argument in sys.argv[1:3])
report = json.loads(source.read_text())
items = report["checks"]["drc"]["items"]
items[:] = [item for item in items if item["name"] != "gds/cells"]
items.append({"name": "rule/M2Fil.h", "status": "fail",
              "text": "1 of '5.18. M2Fil.h: Min. Metal2 and Metal2:filler coverage ratio' at (400.00, 400.00) in bdet"})
target.parent.mkdir(parents=True, exist_ok=True)
target.write_text(json.dumps(report, indent=1))
