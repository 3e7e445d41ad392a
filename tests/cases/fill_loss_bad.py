"""Writes the fill timing summaries with 200 ps of setup lost in func mode at slow and
without the grounded setup figure of shift mode."""
import pathlib
import sys

target = pathlib.Path(sys.argv[1])
target.mkdir(parents=True, exist_ok=True)
summaries = [pathlib.Path(path) for path in sys.argv[2:]]
unfilled = {}
for path in summaries:
    for line in path.read_text().splitlines():
        fields = line.split()
        if fields[2] == "unfilled" and fields[3] == "setup":
            unfilled[(fields[0], fields[1])] = float(fields[5])
for path in summaries:
    lines = []
    for line in path.read_text().splitlines():
        fields = line.split()
        if fields[2] == "grounded" and fields[3] == "setup":
            if fields[0] == "shift":
                continue
            if fields[0] == "func" and fields[1] == "slow_1p08V_125C":
                fields[5] = f"{unfilled[(fields[0], fields[1])] - 0.200:.6f}"
        lines.append(" ".join(fields))
    (target / (path.parent.name + ".txt")).write_text("\n".join(lines) + "\n")
