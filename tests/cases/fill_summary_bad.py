"""Writes the filled layout's bounded timing summaries with a setup miss in func mode at
slow and without the hold figure of shift mode at fast."""
import pathlib
import sys

target = pathlib.Path(sys.argv[1])
target.mkdir(parents=True, exist_ok=True)
for path in sys.argv[2:]:
    lines = []
    for line in pathlib.Path(path).read_text().splitlines():
        fields = line.split()
        if fields[:4] == ["func", "slow_1p08V_125C", "bounded", "setup"]:
            fields[5] = "-0.010000"
        if fields[:4] == ["shift", "fast_1p32V_m40C", "bounded", "hold"]:
            continue
        lines.append(" ".join(fields))
    (target / (pathlib.Path(path).parent.name + ".txt")).write_text("\n".join(lines) + "\n")
