"""Writes the fill power reports with the unfilled total 2% high and the grounded report
cut before its Total line."""
import pathlib
import re
import sys

unfilled, grounded, target = sys.argv[1:4]
target = pathlib.Path(target)
target.mkdir(parents=True, exist_ok=True)
lines = []
for line in pathlib.Path(unfilled).read_text().splitlines():
    fields = line.split()
    if fields[:1] == ["Total"]:
        line = re.sub(r"\s\d\.\d+e[-+]\d+(?=\s+100\.0%)", lambda match: f" {float(match.group()) * 1.02:.6e}", line)
    lines.append(line)
(target / "power_unfilled.rpt").write_text("\n".join(lines) + "\n")
text = pathlib.Path(grounded).read_text()
(target / "power_grounded.rpt").write_text(text[:re.search(r"^Total", text, re.M).start()])
