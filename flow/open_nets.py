"""Lists the nets of a SPEF whose resistor network does not join all of their pins, so that
the ECO stage can route them again. Exit 1 on a line that it cannot parse."""
import argparse
import sys


def find(parent, node):
    while parent.setdefault(node, node) != node:
        parent[node] = parent[parent[node]]
        node = parent[node]
    return node


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("spef")
    args = parser.parse_args()

    names = {}
    broken = []
    section = None
    net = None
    pins = []
    parent = {}
    count = 0
    with open(args.spef) as source:
        for number, line in enumerate(source, 1):
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "*NAME_MAP":
                section = "names"
                continue
            if section == "names" and fields[0].startswith("*") and len(fields) == 2 and fields[0][1:].isdigit():
                names[fields[0]] = fields[1]
                continue
            if fields[0] == "*D_NET":
                if len(fields) != 3:
                    print(f"FAIL {args.spef}:{number}: unparsed line")
                    return 1
                section, net, pins, parent = "net", fields[1], [], {}
                count += 1
            elif fields[0] in ("*CONN", "*CAP", "*RES"):
                section = fields[0]
            elif fields[0] == "*END":
                if net is None:
                    print(f"FAIL {args.spef}:{number}: *END outside a net")
                    return 1
                roots = {find(parent, pin) for pin in pins}
                if len(pins) > 1 and len(roots) > 1:
                    broken.append(names.get(net, net))
                section, net = None, None
            elif section == "*CONN" and fields[0] in ("*I", "*P"):
                pins.append(fields[1])
            elif section == "*RES":
                if len(fields) != 4:
                    print(f"FAIL {args.spef}:{number}: unparsed resistor")
                    return 1
                parent[find(parent, fields[1])] = find(parent, fields[2])
    if count == 0:
        print(f"FAIL {args.spef}: no net")
        return 1
    for name in broken:
        print(name)
    print(f"# {len(broken)} of {count} nets with pins that their resistors do not join", file=sys.stderr)
    return 0


if __name__ == "__main__":
    sys.exit(main())
