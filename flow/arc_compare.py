#!/usr/bin/env python3
"""Compare the block's timing model written from the SPEF pair with the models written from
the unfilled and from the grounded-fill extraction alone, arc by arc and point by point."""

import argparse
import re
import sys
from pathlib import Path

# Pair values that must equal a single model's may differ by this much (ns). The early
# groups are compared at a load that falls between the other model's points, and linear
# interpolation over its coarse load axis was seen to be out by up to 0.54 ps in delay and
# 3.9 ps in transition, where the writer had left out points. Values that must be at
# least the larger of the two models get only the rounding of the printed tables.
DELAY_TOLERANCE = 0.001
TRANSITION_TOLERANCE = 0.005
ROUNDING = 0.00002
LOAD = "total_output_net_capacitance"
# A point whose index differs from the pair model's by more than this is interpolated.
INDEX_TOLERANCE = 1e-6

# With the SPEF pair the timer bounds the slews of many pins by both extractions, register
# outputs and clock buffers among them: the early side takes the lesser of the two slews
# and the late side the greater. Where the fill lowers such a slew, a clock-to-output arc of
# the pair lies beyond its single model on the safe side, earlier on the early side and
# later on the late one. Such an arc may lie beyond its tolerance by at most the largest
# slew difference between the pair and that model on the arc's own path, because a slew
# moves the delays after it by less than itself.
SIDES = {"early": ("min", "unfilled"), "late": ("max", "grounded")}
SLEW_COLUMNS = {("min", "rise"): 0, ("max", "rise"): 1, ("min", "fall"): 2, ("max", "fall"): 3}

TABLES = ("cell_rise", "cell_fall", "rise_transition", "fall_transition", "rise_constraint", "fall_constraint")

# Arc kind, its rule and the model that it is held to
RULES = {
    "clock-to-output, late": ("equal", "grounded"),
    "clock-to-output, early": ("equal", "unfilled"),
    "max_clock_tree_path": ("equal", "grounded"),
    "min_clock_tree_path": ("equal", "unfilled"),
    "setup_rising": ("bound", None),
    "hold_rising": ("bound", None),
    "minimum_period": ("bound", None),
    "min_pulse_width": ("bound", None),
}


class LibertyError(Exception):
    pass


class ReportError(Exception):
    pass


# LIBERTY READER
TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|"(?:[^"\\]|\\.)*"|[(){};:,]|[^\s(){};:,"]+', re.S)


def tokenize(text, path):
    tokens = []
    position = 0
    line = 1
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise LibertyError(f"{path}:{line}: unparsed text {text[position:position + 20]!r}")
        token = match.group(0)
        if not (token.isspace() or token.startswith("/*") or token == "\\\n"):
            tokens.append((token, line))
        line += token.count("\n")
        position = match.end()
    return tokens


class Group:
    def __init__(self, kind, name, line):
        self.kind = kind
        self.name = name
        self.line = line
        self.attributes = {}
        self.groups = []


def parse(path):
    """The library group of a Liberty file, with its simple and complex attributes."""
    tokens = tokenize(Path(path).read_text(), path)
    position = 0

    def expect(value):
        nonlocal position
        if position >= len(tokens) or tokens[position][0] != value:
            found, line = tokens[position] if position < len(tokens) else ("end of file", tokens[-1][1])
            raise LibertyError(f"{path}:{line}: expected {value!r}, found {found!r}")
        position += 1

    def arguments():
        nonlocal position
        expect("(")
        values = []
        while tokens[position][0] != ")":
            token = tokens[position][0]
            if token != ",":
                values.append(token.strip('"'))
            position += 1
        position += 1
        return values

    def statement(parent):
        nonlocal position
        word, line = tokens[position]
        position += 1
        if tokens[position][0] == ":":
            position += 1
            value = tokens[position][0].strip('"')
            position += 1
            if position < len(tokens) and tokens[position][0] == ";":
                position += 1
            parent.attributes[word] = value
            return
        values = arguments()
        if tokens[position][0] == "{":
            position += 1
            group = Group(word, values[0] if values else "", line)
            while tokens[position][0] != "}":
                statement(group)
            position += 1
            parent.groups.append(group)
            return
        if tokens[position][0] == ";":
            position += 1
        parent.attributes.setdefault(word, []).append(values)

    root = Group("file", "", 1)
    while position < len(tokens):
        statement(root)
    libraries = [group for group in root.groups if group.kind == "library"]
    if len(libraries) != 1:
        raise LibertyError(f"{path}: {len(libraries)} library groups")
    return libraries[0]


def numbers(values, path, line):
    try:
        return [[float(item) for item in row.split(",")] for row in values]
    except ValueError:
        raise LibertyError(f"{path}:{line}: unparsed table values")


def table(group, templates, path):
    """Index vectors and value rows of a table group, its own indices before its template's."""
    template = {"variables": [], "index": {}}
    if group.name != "scalar":
        if group.name not in templates:
            raise LibertyError(f"{path}:{group.line}: unknown template {group.name}")
        template = templates[group.name]
    indices = []
    for number in (1, 2):
        key = f"index_{number}"
        if key in group.attributes:
            indices.append(numbers(group.attributes[key][0], path, group.line)[0])
        elif key in template["index"]:
            indices.append(template["index"][key])
    if "values" not in group.attributes:
        raise LibertyError(f"{path}:{group.line}: {group.kind} has no values")
    rows = numbers(group.attributes["values"][0], path, group.line)
    if len(indices) == 1 and len(rows) == 1:
        rows = [[value] for value in rows[0]]
    expected = [len(indices[0]) if indices else 1, len(indices[1]) if len(indices) > 1 else 1]
    if len(rows) != expected[0] or any(len(row) != expected[1] for row in rows):
        raise LibertyError(f"{path}:{group.line}: {group.kind} is {len(rows)} by {len(rows[0])}, its index {expected}")
    return indices, rows, template["variables"]


def arcs(path):
    """Every timing table of the cell bdet, by pin, related pin, timing type, sense,
    early or late group and table kind."""
    library = parse(path)
    templates = {}
    for group in library.groups:
        if group.kind == "lu_table_template":
            index = {}
            for key in ("index_1", "index_2"):
                if key in group.attributes:
                    index[key] = numbers(group.attributes[key][0], path, group.line)[0]
            variables = [group.attributes.get(f"variable_{number}") for number in (1, 2)]
            templates[group.name] = {"index": index, "variables": [name for name in variables if name]}
    cells = [group for group in library.groups if group.kind == "cell" and group.name == "bdet"]
    if len(cells) != 1:
        raise LibertyError(f"{path}: {len(cells)} cells named bdet")
    pins = []
    for group in cells[0].groups:
        if group.kind == "bus":
            pins.extend(child for child in group.groups if child.kind == "pin")
            if any(child.kind != "pin" for child in group.groups):
                raise LibertyError(f"{path}:{group.line}: bus {group.name} holds more than pins")
        elif group.kind == "pin":
            pins.append(group)
        elif group.kind != "pg_pin":
            raise LibertyError(f"{path}:{group.line}: unexpected group {group.kind} in the cell")
    result = {}
    for pin in pins:
        for timing in pin.groups:
            if timing.kind != "timing":
                raise LibertyError(f"{path}:{timing.line}: unexpected group {timing.kind} in pin {pin.name}")
            attributes = timing.attributes
            side = "early" if "sdf_cond" in attributes else "late"
            arc = (pin.name, attributes.get("related_pin", ""), attributes.get("timing_type", "combinational"),
                   attributes.get("timing_sense", ""), side)
            for group in timing.groups:
                if group.kind not in TABLES:
                    raise LibertyError(f"{path}:{group.line}: unexpected group {group.kind} in a timing group")
                key = arc + (group.kind,)
                if key in result:
                    raise LibertyError(f"{path}:{group.line}: second {group.kind} for {describe(arc)}")
                result[key] = table(group, templates, path)
    return result


def canonical(path):
    """The library as nested tuples, without what the netlist can't give: supply pins,
    voltage maps and the cell's area, which the writer takes from the layout's instances."""
    def walk(group, depth):
        attributes = []
        for name, value in sorted(group.attributes.items()):
            if name == "voltage_map" or (group.kind == "cell" and name == "area"):
                continue
            attributes.append((name, repr(value)))
        children = [walk(child, depth + 1) for child in group.groups if child.kind != "pg_pin"]
        return (group.kind, group.name, tuple(attributes), tuple(children))
    return walk(parse(path), 0)


def describe(arc):
    pin, related, kind, sense, side = arc[:5]
    text = f"{pin} from {related or '-'} {kind}"
    if sense:
        text += f" {sense}"
    if kind == "rising_edge":
        text += f" {side}"
    return text


def arc_kind(arc):
    kind, side = arc[2], arc[4]
    if kind == "rising_edge":
        return f"clock-to-output, {side}"
    return kind


# SLEWS AND PATHS
def read_slews(path):
    """Early and late rise and fall slews of every driver pin, as flow/arc_model.tcl writes them."""
    slews = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split()
        try:
            if len(fields) != 5:
                raise ValueError
            slews[fields[0]] = tuple(float(field) for field in fields[1:])
        except ValueError:
            raise ReportError(f"{path}:{number}: unparsed line {line!r}")
    if not slews:
        raise ReportError(f"{path}: no slews")
    return slews


def read_paths(path):
    """Driver pins and their edges on each output's early and late path, by port, side and edge."""
    paths = {}
    key = None
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split()
        if len(fields) == 4 and fields[0] == "PATH" and fields[2] in ("min", "max") and fields[3] in ("rise", "fall"):
            key = tuple(fields[1:])
            paths[key] = []
        elif key and len(fields) == 2 and fields[1] in ("rise", "fall"):
            paths[key].append((fields[0], fields[1]))
        else:
            raise ReportError(f"{path}:{number}: unparsed line {line!r}")
    return paths


def slew_allowance(arc, paths, slews):
    """The largest slew difference between the pair and the arc's single model on the arc's
    path, and the pin where it lies; None where the path is missing."""
    side, reference = SIDES[arc[4]]
    edge = arc[5].split("_")[1]
    points = paths.get((arc[0], side, edge))
    if not points:
        return None
    worst, worst_pin = 0.0, None
    for name, pin_edge in points:
        if name not in slews["pair"] or name not in slews[reference]:
            continue
        column = SLEW_COLUMNS[(side, pin_edge)]
        shift = abs(slews["pair"][name][column] - slews[reference][name][column])
        if shift > worst:
            worst, worst_pin = shift, name
    return worst, worst_pin


# INTERPOLATION
def segment(index, value):
    """Two neighbouring points of an index around a value, for linear interpolation and
    extrapolation as the timer does it."""
    if len(index) == 1:
        return 0, 0, 0.0
    upper = 1
    while upper < len(index) - 1 and index[upper] < value:
        upper += 1
    lower = upper - 1
    return lower, upper, (value - index[lower]) / (index[upper] - index[lower])


def lookup(indices, rows, point):
    if not indices:
        return rows[0][0]
    low, high, weight = segment(indices[0], point[0])
    if len(indices) == 1:
        return rows[low][0] + weight * (rows[high][0] - rows[low][0])
    low2, high2, weight2 = segment(indices[1], point[1])
    below = rows[low][low2] + weight2 * (rows[low][high2] - rows[low][low2])
    above = rows[high][low2] + weight2 * (rows[high][high2] - rows[high][low2])
    return below + weight * (above - below)


def same_index(first, second):
    return len(first) == len(second) and all(
        len(a) == len(b) and all(abs(x - y) <= INDEX_TOLERANCE for x, y in zip(a, b)) for a, b in zip(first, second))


def grid(indices):
    """Every point of a table's index, row by row."""
    first = indices[0] if indices else [None]
    second = indices[1] if len(indices) > 1 else [None]
    return [(x, y) for x in first for y in second]


def values_at(reference, indices, shift=0.0):
    """A model's values at another model's table points, with the load axis moved by shift,
    and whether any point had to be interpolated."""
    reference_indices, reference_rows, variables = reference
    if shift == 0.0 and same_index(reference_indices, indices):
        return [value for row in reference_rows for value in row], False
    load = variables.index(LOAD) if LOAD in variables else None
    values = []
    for point in grid(indices):
        if load is not None:
            point = tuple(value - shift if axis == load else value for axis, value in enumerate(point))
        values.append(lookup(reference_indices, reference_rows, point))
    return values, True


def load_shift(pair, reference):
    """Difference of the first load points, which are the output pin's own capacitance in
    each model."""
    if LOAD not in pair[2] or LOAD not in reference[2]:
        return 0.0
    axis = pair[2].index(LOAD)
    return pair[0][axis][0] - reference[0][reference[2].index(LOAD)][0]


# COMPARISON
def compare_corner(corner, files, slew_files, path_file, failures):
    models = {}
    for role, path in files.items():
        if not Path(path).is_file():
            failures.append(f"{corner}: no {role} model {path}")
            continue
        try:
            models[role] = arcs(path)
        except LibertyError as error:
            failures.append(f"{corner}: {error}")
    if len(models) != 3:
        return None, {}, {}

    # Without the slews or the paths no arc may lie beyond its tolerance.
    slews = {role: {} for role in slew_files}
    paths = {}
    for role, path in slew_files.items():
        try:
            slews[role] = read_slews(path)
        except (ReportError, OSError) as error:
            failures.append(f"{corner}: no slews of the {role} session ({error})")
    try:
        paths = read_paths(path_file)
    except (ReportError, OSError) as error:
        failures.append(f"{corner}: no port paths of the pair ({error})")

    keys = set().union(*(set(model) for model in models.values()))
    for key in sorted(keys):
        missing = [role for role in ("unfilled", "grounded", "pair") if key not in models[role]]
        if missing:
            failures.append(f"{corner}: {describe(key)} {key[5]} missing in the {' and '.join(missing)} model")

    summary = {}
    broken = {}
    bounded = {}
    for key in sorted(keys):
        if any(key not in model for model in models.values()):
            continue
        kind = arc_kind(key)
        if kind not in RULES:
            failures.append(f"{corner}: {describe(key)} is an arc kind without a rule")
            continue
        rule, reference = RULES[kind]
        indices, rows, _ = models["pair"][key]
        pair_values = [value for row in rows for value in row]
        unfilled, unfilled_interpolated = values_at(models["unfilled"][key], indices)
        grounded, grounded_interpolated = values_at(models["grounded"][key], indices)
        entry = summary.setdefault(kind, {"arcs": set(), "points": 0, "interpolated": 0, "worst": None,
                                          "over_unfilled": None, "over_grounded": None, "shift": 0.0,
                                          "bounded": 0})
        entry["arcs"].add(key[:5])
        entry["points"] += len(pair_values)
        if unfilled_interpolated or grounded_interpolated:
            entry["interpolated"] += len(pair_values)

        # The pair's model gives each output the grounded port net's own capacitance, so
        # its early tables count the load from there. They are compared with the unfilled
        # model at the same load outside the block.
        expected = None
        if rule == "equal":
            model = models[reference][key]
            shift = load_shift(models["pair"][key], model) if kind == "clock-to-output, early" else 0.0
            entry["shift"] = max(entry["shift"], abs(shift))
            expected = values_at(model, indices, shift)[0] if shift else (unfilled if reference == "unfilled" else grounded)
        allowance = None
        if kind.startswith("clock-to-output") and key[5].startswith("cell_"):
            allowance = slew_allowance(key, paths, slews)
            if allowance is None:
                failures.append(f"{corner}: {describe(key)} {key[5]} has no path in the pair's port paths")
        for number, value in enumerate(pair_values):
            over_unfilled = value - unfilled[number]
            over_grounded = value - grounded[number]
            entry["over_unfilled"] = over_unfilled if entry["over_unfilled"] is None else max(entry["over_unfilled"], over_unfilled, key=abs)
            entry["over_grounded"] = over_grounded if entry["over_grounded"] is None else max(entry["over_grounded"], over_grounded, key=abs)
            if rule == "equal":
                difference = value - expected[number]
                if entry["worst"] is None or abs(difference) > abs(entry["worst"]):
                    entry["worst"] = difference
                tolerance = TRANSITION_TOLERANCE if key[5].endswith("transition") else DELAY_TOLERANCE
                if abs(difference) <= tolerance:
                    continue
                safe = difference < 0 if key[4] == "early" else difference > 0
                if allowance and safe and abs(difference) <= tolerance + allowance[0]:
                    entry["bounded"] += 1
                    beyond = max(abs(difference), bounded.get(key, (0.0,))[0])
                    bounded[key] = (beyond, reference, allowance[0], allowance[1])
                    continue
                broken[kind] = broken.get(kind, 0) + 1
                text = (f"{corner}: {describe(key)} {key[5]} point {number} is {value:.5f} ns, "
                        f"the {reference} model {value - difference:.5f} ns")
                if allowance:
                    text += f", and the slews on its path explain {allowance[0] * 1000:.2f} ps"
                failures.append(text)
            else:
                margin = value - max(unfilled[number], grounded[number])
                if entry["worst"] is None or margin < entry["worst"]:
                    entry["worst"] = margin
                if margin < -ROUNDING:
                    broken[kind] = broken.get(kind, 0) + 1
                    failures.append(f"{corner}: {describe(key)} {key[5]} point {number} is {value:.5f} ns, "
                                    f"under the larger of the two models ({value - margin:.5f} ns)")
    return summary, broken, bounded


def print_summary(corner, summary):
    print(f"Arcs at {corner} (ps; the rule's column gives the largest difference for an equal kind and the least margin over the larger model for a bound)")
    print(f"  {'Arc kind':<24} {'Arcs':>5} {'Points':>7} {'Interp.':>7}  {'Rule':<22} {'Worst':>8} {'Pair-unfilled':>14} {'Pair-grounded':>14} {'Load shift fF':>14} {'Bounded':>8}")
    for kind, (rule, reference) in RULES.items():
        entry = summary.get(kind)
        if not entry:
            print(f"  {kind:<24} {0:>5}")
            continue
        text = f"equal to {reference}" if rule == "equal" else "at least the larger"
        print(f"  {kind:<24} {len(entry['arcs']):>5} {entry['points']:>7} {entry['interpolated']:>7}  {text:<22} "
              f"{entry['worst'] * 1000:>+8.2f} {entry['over_unfilled'] * 1000:>+14.2f} {entry['over_grounded'] * 1000:>+14.2f} "
              f"{entry['shift'] * 1000:>14.3f} {entry['bounded']:>8}")


def compare_delivered(corner, pair, delivered, failures):
    for path in (pair, delivered):
        if not Path(path).is_file():
            failures.append(f"{corner}: no model {path}")
            return
    try:
        equal = canonical(pair) == canonical(delivered)
    except LibertyError as error:
        failures.append(f"{corner}: {error}")
        return
    if not equal:
        failures.append(f"{corner}: the pair's model differs from the delivered {delivered}")
        return
    print(f"DELIVERED {corner}: {pair} equals {delivered} in every group but the supply pins and the cell's area")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--models", required=True, help="folder of bdet_CORNER_{unfilled,grounded,pair}.lib")
    parser.add_argument("--corners", nargs="+", default=["slow", "fast"])
    parser.add_argument("--model", action="append", default=[], metavar="CORNER_ROLE=FILE",
                        help="another file for one model, such as slow_pair=bad.lib")
    parser.add_argument("--delivered", help="folder of the delivered bdet_CORNER.lib")
    options = parser.parse_args()

    replaced = dict(item.split("=", 1) for item in options.model)
    failures = []
    for corner in options.corners:
        files = {role: replaced.get(f"{corner}_{role}", f"{options.models}/bdet_{corner}_{role}.lib")
                 for role in ("unfilled", "grounded", "pair")}
        slew_files = {role: f"{options.models}/slews_{corner}_{role}.txt" for role in ("unfilled", "grounded", "pair")}
        before = len(failures)
        summary, broken, bounded = compare_corner(corner, files, slew_files, f"{options.models}/paths_{corner}.txt",
                                                  failures)
        if summary is not None:
            print_summary(corner, summary)
        for key, (beyond, reference, allowance, pin) in sorted(bounded.items()):
            print(f"BOUNDED {corner}: {describe(key)} {key[5]} lies up to {beyond * 1000:.2f} ps beyond the "
                  f"{reference} model, and the pair's slew at {pin} lies {allowance * 1000:.2f} ps from it")
        for kind, count in broken.items():
            print(f"FAIL {corner}: {kind} breaks its rule at {count} point{'s' if count != 1 else ''}")
        for failure in failures[before:before + 20]:
            print(f"FAIL {failure}")
        if len(failures) - before > 20:
            print(f"FAIL {corner}: {len(failures) - before - 20} more faults")
        if options.delivered:
            before = len(failures)
            compare_delivered(corner, files["pair"], f"{options.delivered}/bdet_{corner}.lib", failures)
            for failure in failures[before:]:
                print(f"FAIL {failure}")
    if failures:
        print(f"ARC CHECK FAILED: {len(failures)} faults")
        return 1
    print("ARC CHECK PASSED")
    return 0


if __name__ == "__main__":
    sys.exit(main())
