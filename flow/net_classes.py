"""Sorts the nets of the routed DEF into clock, memory-test and other nets, and gives the
routed shapes of chosen nets."""
import re

CLOCK = "clock"
MEMORY_TEST = "memory-test"
OTHER = "other"
CLASSES = (CLOCK, MEMORY_TEST, OTHER)

# Pins of the memory-test logic that carry clock, reset or scan, never memory-test data
CONTROL_PINS = {"CLK", "RESET_B", "SET_B", "SCE", "SCD", "GATE", "GCLK"}
REPEATER = re.compile(r"^sg13g2_(buf|inv|dlygate|dlyb|clkbuf|clkinv)")
REPEATER_PINS = {"A", "X", "Y"}
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "A_DOUT", "B_DOUT"}

WIDTHS = {"Metal1": 0.16, "Metal2": 0.20, "Metal3": 0.20, "Metal4": 0.20, "Metal5": 0.20, "TopMetal1": 1.64}
VIA_LAYERS = {"Via1": ("Metal1", "Metal2"), "Via2": ("Metal2", "Metal3"), "Via3": ("Metal3", "Metal4"),
              "Via4": ("Metal4", "Metal5"), "TopVia1": ("Metal5", "TopMetal1"),
              "via1": ("Metal1", "Metal2"), "via2": ("Metal2", "Metal3"), "via3": ("Metal3", "Metal4"),
              "via4": ("Metal4", "Metal5"), "via5": ("Metal5", "TopMetal1")}
LAYER_NUMBERS = {1: "Metal1", 2: "Metal2", 3: "Metal3", 4: "Metal4", 5: "Metal5", 6: "TopMetal1"}
VIA_HALF = 0.25                                    # half side of a via's landing, um


def plain(name):
    return name.replace("\\", "")


class Design:
    """Components, ports and nets of a DEF, with each net's wiring kept as text."""

    def __init__(self, path):
        self.units = 1000.0
        self.cells = {}
        self.ports = {}
        self.nets = {}
        self.special = []
        section = None
        current = None
        with open(path) as handle:
            for line in handle:
                text = line.strip()
                if text.startswith("UNITS DISTANCE MICRONS"):
                    self.units = float(text.split()[3])
                elif text.startswith(("COMPONENTS ", "PINS ", "NETS ", "SPECIALNETS ")):
                    section = text.split()[0]
                elif text.startswith("END "):
                    section = None
                elif section == "COMPONENTS" and text.startswith("- "):
                    fields = text.split()
                    self.cells[plain(fields[1])] = fields[2]
                elif section == "PINS" and text.startswith("- "):
                    fields = text.split()
                    self.ports[plain(fields[1])] = plain(fields[fields.index("+") + 2])
                elif section == "SPECIALNETS" and not text.startswith("- "):
                    self.special.append(text.replace("+ ROUTED", "NEW", 1))
                elif section == "NETS":
                    if text.startswith("- "):
                        name = plain(text.split()[1])
                        current = {"pins": [], "use": "SIGNAL", "wiring": [], "routed": False}
                        self.nets[name] = current
                        text = text.split(None, 2)[2] if len(text.split()) > 2 else ""
                    if current is None:
                        continue
                    if current["routed"] or "+ ROUTED" in text:
                        head, routed, tail = text.partition("+ ROUTED")
                        if routed:
                            current["routed"] = True
                            self._connections(current, head)
                            current["wiring"].append(tail)
                        else:
                            current["wiring"].append(text)
                    else:
                        self._connections(current, text)
                    if text.endswith(";"):
                        current = None

    @staticmethod
    def _connections(net, text):
        for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text):
            net["pins"].append((plain(instance), pin))
        match = re.search(r"\+ USE (\w+)", text)
        if match:
            net["use"] = match.group(1)


def classify(design):
    """Class of every signal net: clock trees by their USE CLOCK, memory-test nets from
    the SRAMs' BIST pins, the bist_* ports and the memory-test unit's data pins, followed
    through buffers and inverters."""
    classes = {}
    for name, net in design.nets.items():
        classes[name] = CLOCK if net["use"] == "CLOCK" else OTHER
    seeds = set()
    for name, net in design.nets.items():
        if classes[name] == CLOCK or net["use"] in ("POWER", "GROUND"):
            continue
        for instance, pin in net["pins"]:
            cell = design.cells.get(instance, "")
            if instance == "PIN" and pin.startswith("bist_"):
                seeds.add(name)
            elif cell.startswith("RM_IHPSG13") and re.match(r"[AB]_BIST_", pin):
                seeds.add(name)
            elif instance.startswith("u_bist.") and pin not in CONTROL_PINS:
                seeds.add(name)

    # Repeaters carry the class to the nets on their other side where those nets have no
    # load outside the memory-test logic, since a functional net that also feeds the
    # memory-test logic stays functional.
    def repeater(instance, pin):
        return pin in REPEATER_PINS and REPEATER.match(design.cells.get(instance, "")) is not None

    def private(name):
        for instance, pin in design.nets[name]["pins"]:
            if pin in OUTPUT_PINS or repeater(instance, pin) or instance.startswith("u_bist."):
                continue
            if instance == "PIN" and pin.startswith("bist_"):
                continue
            if design.cells.get(instance, "").startswith("RM_IHPSG13") and re.match(r"[AB]_BIST_", pin):
                continue
            return False
        return True

    inputs, outputs = {}, {}
    for name, net in design.nets.items():
        if classes[name] == CLOCK:
            continue
        for instance, pin in net["pins"]:
            if repeater(instance, pin):
                (inputs if pin == "A" else outputs)[instance] = name
    driven = {}
    for instance, name in inputs.items():
        if instance in outputs:
            driven.setdefault(name, set()).add(outputs[instance])
    feeding = {outputs[instance]: name for instance, name in inputs.items() if instance in outputs}
    pending = list(seeds)
    while pending:
        name = pending.pop()
        following = set(driven.get(name, ()))
        if name in feeding:
            following.add(feeding[name])
        for other in sorted(following - seeds):
            if not private(other):
                continue
            seeds.add(other)
            pending.append(other)
    for name in seeds:
        classes[name] = MEMORY_TEST
    return classes


def net_boxes(design, names):
    """Routed wires, patches and via landings of the given nets, by layer, in um."""
    boxes = {}
    scale = 1.0 / design.units
    token = re.compile(r"\(\s*([-\d*]+)\s+([-\d*]+)(?:\s+[-\d]+)?\s*\)|RECT\s*\(\s*([-\d]+)\s+([-\d]+)\s+([-\d]+)\s+([-\d]+)\s*\)|(\S+)")
    for name in names:
        net = design.nets[name]
        for statement in " ".join(net["wiring"]).split("NEW"):
            fields = statement.replace(";", " ").strip()
            if not fields:
                continue
            layer = fields.split()[0]
            half = WIDTHS.get(layer, 0.2) / 2
            point = None
            for match in token.finditer(fields[len(layer):]):
                x, y, *rect, word = match.groups()
                if x is not None:
                    new = (point[0] if x == "*" else int(x) * scale, point[1] if y == "*" else int(y) * scale)
                    if point is not None:
                        boxes.setdefault(layer, []).append(
                            (min(point[0], new[0]) - half, min(point[1], new[1]) - half,
                             max(point[0], new[0]) + half, max(point[1], new[1]) + half))
                    point = new
                elif rect[0] is not None:
                    left, bottom, right, top = (int(value) * scale for value in rect)
                    boxes.setdefault(layer, []).append(
                        (point[0] + left, point[1] + bottom, point[0] + right, point[1] + top))
                elif word and point is not None:
                    prefix = re.match(r"(TopVia\d|Via\d|via\d)", word)
                    if prefix:
                        for via_layer in VIA_LAYERS[prefix.group(1)]:
                            boxes.setdefault(via_layer, []).append(
                                (point[0] - VIA_HALF, point[1] - VIA_HALF, point[0] + VIA_HALF, point[1] + VIA_HALF))
    return boxes


def class_table(path):
    return classify(Design(path))


def power_boxes(design):
    """Stripes, rails and via arrays of the supply nets, by layer, in um. A via array's
    size stands in its name (via1_2_2200_440_...: 2.2 x 0.44 um)."""
    boxes = {}
    scale = 1.0 / design.units
    for text in design.special:
        for statement in text.split("NEW")[1:]:
            fields = statement.replace(";", " ").split()
            if len(fields) < 2:
                continue
            layer, width = fields[0], int(fields[1]) * scale
            points = []
            for x, y in re.findall(r"\(\s*([-\d*]+)\s+([-\d*]+)\s*\)", statement):
                points.append((points[-1][0] if x == "*" else int(x) * scale,
                               points[-1][1] if y == "*" else int(y) * scale))
            via = re.search(r"\bvia(\d)_(\d)_(\d+)_(\d+)_", statement)
            if via and points:
                x, y = points[0]
                half_x, half_y = int(via.group(3)) * scale / 2, int(via.group(4)) * scale / 2
                for number in (via.group(1), via.group(2)):
                    boxes.setdefault(LAYER_NUMBERS[int(number)], []).append(
                        (x - half_x, y - half_y, x + half_x, y + half_y))
            elif len(points) == 2 and width > 0:
                (x1, y1), (x2, y2) = points
                half = width / 2
                across_x, across_y = (0.0, half) if y1 == y2 else (half, 0.0)
                boxes.setdefault(layer, []).append((min(x1, x2) - across_x, min(y1, y2) - across_y,
                                                    max(x1, x2) + across_x, max(y1, y2) + across_y))
    return boxes


if __name__ == "__main__":
    import argparse
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--list", choices=CLASSES)
    arguments = parser.parse_args()
    design = Design(arguments.def_file)
    classes = classify(design)
    for kind in CLASSES:
        members = sorted(name for name, value in classes.items() if value == kind)
        length = 0.0
        for layer, boxes in net_boxes(design, members).items():
            length += sum(max(right - left, top - bottom) for left, bottom, right, top in boxes)
        print(f"{kind:12s} {len(members):6d} nets  {length / 1e3:9.1f} mm of wire and landings")
        if arguments.list == kind:
            for name in members:
                print(f"  {name}")
