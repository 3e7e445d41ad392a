"""Writes two copies of the unfilled extraction as filled ones: every net 10% up, and the
clock nets alone 5% up."""
import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2] / "flow"))
import net_classes

source, def_file, target = sys.argv[1], sys.argv[2], pathlib.Path(sys.argv[3])
classes = net_classes.class_table(def_file)
lines = pathlib.Path(source).read_text().splitlines(keepends=True)
names = {}
for line in lines:
    fields = line.split()
    if len(fields) == 2 and fields[0].startswith("*") and fields[0][1:].isdigit():
        names[fields[0]] = net_classes.plain(fields[1])

target.mkdir(parents=True, exist_ok=True)
for case, scale in (("total", lambda name: 1.10), ("clock", lambda name: 1.05 if classes.get(name) == "clock" else 1.0)):
    with open(target / f"{case}.spef", "w") as output:
        for line in lines:
            if line.startswith("*D_NET"):
                fields = line.split()
                line = f"*D_NET {fields[1]} {float(fields[2]) * scale(names.get(fields[1], fields[1])):.6g}\n"
            output.write(line)
