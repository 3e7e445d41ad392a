"""Writes a copy of a SPEF without the only resistor that joins one pin of a net to the
rest of it, and prints that net's name."""
import collections
import sys

source, target = sys.argv[1:3]
lines = open(source).read().split("\n")
names = {}
net = None
pins = set()
resistors = []
section = None
for index, line in enumerate(lines):
    fields = line.split()
    if len(fields) == 2 and fields[0].startswith("*") and fields[0][1:].isdigit():
        names[fields[0]] = fields[1]
    elif fields[:1] == ["*D_NET"]:
        net, pins, resistors = fields[1], set(), []
    elif fields[:1] in (["*CONN"], ["*CAP"], ["*RES"]):
        section = fields[0]
    elif net and section == "*CONN" and fields[:1] in (["*I"], ["*P"]):
        pins.add(fields[1])
    elif net and section == "*RES" and len(fields) == 4:
        resistors.append((index, fields[1], fields[2]))
    elif fields[:1] == ["*END"] and net:
        uses = collections.Counter(node for _, a, b in resistors for node in (a, b))
        if len(pins) >= 3:
            for index, a, b in resistors:
                if (a in pins and uses[a] == 1) or (b in pins and uses[b] == 1):
                    del lines[index]
                    open(target, "w").write("\n".join(lines))
                    print(names.get(net, net))
                    sys.exit(0)
        net = None
sys.exit(f"no net with a pin on one resistor in {source}")
