"""Counts the registers of a flat gate-level netlist by clock and by unit: behind a clock
gate, on axil_clk, and on clk without a gate, with those of the last whose data input
comes back from their own output through at most three cells."""
import argparse
import collections
import os
import pathlib
import re
import sys

MAX_DEPTH = 3
CONE_DEPTH = 8
MAX_LEAVES = 20


class CensusError(Exception):
    pass


# LIBERTY
def liberty_groups(text):
    """Yields the cells of a Liberty file as nested (kind, arguments, attributes, groups)."""
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    token = re.compile(r'\s*("(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+)')
    position = 0
    stack = [("library_file", [], {}, [])]
    words = []
    while True:
        match = token.match(text, position)
        if not match:
            break
        position = match.end()
        word = match.group(1)
        if word == "{":
            name, arguments = words[0], words[1:]
            group = (name, arguments, {}, [])
            stack[-1][3].append(group)
            stack.append(group)
            words = []
        elif word == "}":
            stack.pop()
            words = []
        elif word == ";":
            if len(words) >= 2:
                stack[-1][2][words[0]] = words[-1].strip('"')
            words = []
        elif word in "():,":
            if word == ":" and words:
                words = [words[0]]
        else:
            words.append(word.strip('"'))
    return stack[0][3]


def read_liberty(path, cells):
    found = 0
    for library in liberty_groups(pathlib.Path(path).read_text()):
        for group in library[3]:
            if group[0] != "cell":
                continue
            name = group[1][0]
            cell = {"inputs": set(), "outputs": {}, "ff": None, "clock_gate": None, "scan_enable": set(), "scan_in": set()}
            for item in group[3]:
                if item[0] in ("pin", "bus"):
                    for pin in item[1]:
                        direction = item[2].get("direction")
                        if direction == "input":
                            cell["inputs"].add(pin)
                        elif direction == "output":
                            cell["outputs"][pin] = item[2].get("function")
                        if item[2].get("clock_gate_clock_pin") == "true":
                            cell.setdefault("gate_pins", {})["clock"] = pin
                        if item[2].get("clock_gate_out_pin") == "true":
                            cell.setdefault("gate_pins", {})["out"] = pin
                elif item[0] == "ff":
                    cell["ff"] = dict(item[2])
                elif item[0] == "test_cell":
                    for test_pin in item[3]:
                        if test_pin[0] == "pin" and test_pin[2].get("signal_type") == "test_scan_enable":
                            cell["scan_enable"].update(test_pin[1])
                        if test_pin[0] == "pin" and test_pin[2].get("signal_type") == "test_scan_in":
                            cell["scan_in"].update(test_pin[1])
            if "clock_gating_integrated_cell" in group[2]:
                cell["clock_gate"] = cell.get("gate_pins", {})
            cells[name] = cell
            found += 1
    if not found:
        raise CensusError(f"no cells in the Liberty file {path}")


def compile_function(expression):
    """Turns a Liberty function into a Python expression over bit-parallel integers."""
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!'*&+|^()]", expression)
    position = 0
    pins = set()

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        word = take()
        if word == "!":
            result = f"(MASK ^ {primary()})"
        elif word == "(":
            result = disjunction()
            if take() != ")":
                raise CensusError(f"cannot read the function '{expression}'")
        elif word == "0":
            result = "0"
        elif word == "1":
            result = "MASK"
        elif re.match(r"[A-Za-z_]", word):
            pins.add(word)
            result = f"v[{word!r}]"
        else:
            raise CensusError(f"cannot read the function '{expression}'")
        while peek() == "'":
            take()
            result = f"(MASK ^ {result})"
        return result

    def conjunction():
        terms = [primary()]
        while peek() is not None and peek() not in "+|^)":
            if peek() in "*&":
                take()
            terms.append(primary())
        return "(" + " & ".join(terms) + ")"

    def exclusive():
        terms = [conjunction()]
        while peek() == "^":
            take()
            terms.append(conjunction())
        return "(" + " ^ ".join(terms) + ")"

    def disjunction():
        terms = [exclusive()]
        while peek() in ("+", "|"):
            take()
            terms.append(exclusive())
        return "(" + " | ".join(terms) + ")"

    text = disjunction()
    if position != len(tokens):
        raise CensusError(f"cannot read the function '{expression}'")
    return text, pins


# NETLIST
TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<constant>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_]+)
  | (?P<number>\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},;.:=#])
""", re.S | re.X)


def tokenize(text):
    tokens = []
    line = 1
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise CensusError(f"line {line}: cannot read '{text[position:position + 40].splitlines()[0]}'")
        kind = match.lastgroup
        value = match.group()
        if kind not in ("space", "comment"):
            tokens.append((kind, value[1:] if kind == "escaped" else value, line))
        line += value.count("\n")
        position = match.end()
    return tokens


class Netlist:
    def __init__(self, path):
        self.path = path
        self.ranges = {}            # declared vectors: name -> (msb, lsb)
        self.inputs = set()
        self.instances = []         # (name, cell, {pin: [nets]}, line)
        self.aliases = {}
        self.modules = []
        self.parse(tokenize(pathlib.Path(path).read_text()))

    def parse(self, tokens):
        position = 0

        def fail(message, at=None):
            line = tokens[min(at if at is not None else position, len(tokens) - 1)][2] if tokens else 0
            raise CensusError(f"{self.path}:{line}: {message}")

        def expect(value):
            nonlocal position
            if position >= len(tokens) or tokens[position][1] != value:
                fail(f"unparsed statement, expected '{value}'")
            position += 1

        def skip_statement():
            nonlocal position
            while position < len(tokens) and tokens[position][1] != ";":
                position += 1
            position += 1

        def expression():
            """A net, bit, part select, constant or concatenation, as a list of nets, MSB first."""
            nonlocal position
            kind, value, _ = tokens[position]
            if value == "{":
                position += 1
                nets = []
                while True:
                    nets.extend(expression())
                    if tokens[position][1] == ",":
                        position += 1
                        continue
                    expect("}")
                    return nets
            if kind == "constant":
                position += 1
                width, _, digits = value.partition("'")
                base = {"b": 2, "o": 8, "d": 10, "h": 16}[digits.lstrip("sS")[0].lower()]
                digits = digits.lstrip("sS")[1:].replace("_", "")
                if re.search(r"[xXzZ]", digits):
                    fail(f"unknown value {value}", position - 1)
                number = int(digits, base)
                width = int(width) if width else 32
                return [f"1'b{(number >> bit) & 1}" for bit in reversed(range(width))]
            if kind in ("name", "escaped"):
                position += 1
                if position < len(tokens) and tokens[position][1] == "[":
                    position += 1
                    msb = int(tokens[position][1])
                    position += 1
                    lsb = msb
                    if tokens[position][1] == ":":
                        lsb = int(tokens[position + 1][1])
                        position += 2
                    expect("]")
                    step = -1 if msb >= lsb else 1
                    return [f"{value}[{bit}]" for bit in range(msb, lsb + step, step)]
                if value in self.ranges:
                    msb, lsb = self.ranges[value]
                    step = -1 if msb >= lsb else 1
                    return [f"{value}[{bit}]" for bit in range(msb, lsb + step, step)]
                return [value]
            fail(f"unparsed connection '{value}'")

        while position < len(tokens):
            kind, value, line = tokens[position]
            if value == "module":
                self.modules.append(tokens[position + 1][1])
                skip_statement()
            elif value == "endmodule":
                position += 1
            elif value in ("input", "output", "inout", "wire"):
                direction = value
                position += 1
                declared = None
                if tokens[position][1] == "[":
                    declared = (int(tokens[position + 1][1]), int(tokens[position + 3][1]))
                    if tokens[position + 2][1] != ":" or tokens[position + 4][1] != "]":
                        fail("unparsed range")
                    position += 5
                while True:
                    name = tokens[position][1]
                    if tokens[position][0] not in ("name", "escaped"):
                        fail(f"unparsed declaration '{name}'")
                    position += 1
                    if declared:
                        self.ranges[name] = declared
                    if direction == "input":
                        if declared:
                            step = -1 if declared[0] >= declared[1] else 1
                            self.inputs.update(f"{name}[{bit}]" for bit in range(declared[0], declared[1] + step, step))
                        else:
                            self.inputs.add(name)
                    if tokens[position][1] == ",":
                        position += 1
                        continue
                    expect(";")
                    break
            elif value == "assign":
                position += 1
                left = expression()
                expect("=")
                right = expression()
                expect(";")
                if len(left) != len(right):
                    fail("assignment of different widths")
                for target, source in zip(left, right):
                    self.aliases[target] = source
            elif kind in ("name", "escaped") and position + 2 < len(tokens) and tokens[position + 1][0] in ("name", "escaped") \
                    and tokens[position + 2][1] == "(":
                cell = value
                name = tokens[position + 1][1]
                position += 3
                pins = {}
                while tokens[position][1] != ")":
                    expect(".")
                    pin = tokens[position][1]
                    position += 1
                    expect("(")
                    pins[pin] = [] if tokens[position][1] == ")" else expression()
                    expect(")")
                    if tokens[position][1] == ",":
                        position += 1
                position += 1
                expect(";")
                self.instances.append((name, cell, pins, line))
            else:
                fail(f"unparsed statement starting '{value}'")
        if len(self.modules) != 1:
            raise CensusError(f"{self.path}: expected one flat module, found {len(self.modules)} ({' '.join(self.modules[:5])})")

    def resolve(self, net):
        seen = 0
        while net in self.aliases and seen < 1000:
            net = self.aliases[net]
            seen += 1
        return net


# CENSUS
def unit_of(name):
    return name.split(".", 1)[0] if "." in name else "top level"


def base_name(name):
    name = re.sub(r"\$_[A-Za-z0-9_]*_?$", "", name)
    name = re.sub(r"\$[^.]*$", "", name)
    return re.sub(r"\[\d+\]", "[*]", name)


class Census:
    def __init__(self, netlist, cells, depth, cone_depth):
        self.depth = depth
        self.cone_depth = max(depth, cone_depth)
        self.netlist = netlist
        self.cells = cells
        self.driver = {}            # net -> (instance index, output pin)
        self.loads = collections.defaultdict(list)
        unknown = collections.Counter()
        for index, (name, cell, pins, line) in enumerate(netlist.instances):
            library = cells.get(cell)
            if library is None:
                unknown[cell] += 1
                continue
            for pin, nets in pins.items():
                nets = [netlist.resolve(net) for net in nets]
                pins[pin] = nets
                if pin in library["outputs"]:
                    for net in nets:
                        if net in self.driver:
                            raise CensusError(f"net {net} has two drivers ({netlist.instances[self.driver[net][0]][0]}, {name})")
                        self.driver[net] = (index, pin)
                elif pin in library["inputs"]:
                    for net in nets:
                        self.loads[net].append((index, pin))
        if unknown:
            raise CensusError("cells missing from the Liberty file: " + ", ".join(f"{cell} ({count})" for cell, count in unknown.most_common()))
        self.functions = {}
        for cell, library in cells.items():
            for pin, function in library["outputs"].items():
                if function and not re.search(r"\b(IQ|IQN|int_\w+)\b", function):
                    self.functions[(cell, pin)] = compile_function(function)

    def single_input(self, index):
        """'buffer' or 'inverter' for a one-input cell that passes its input, else None."""
        name, cell, pins, _ = self.netlist.instances[index]
        library = self.cells[cell]
        if len(library["inputs"]) != 1 or len(library["outputs"]) != 1:
            return None
        (pin, function), = library["outputs"].items()
        source = next(iter(library["inputs"]))
        compact = (function or "").replace(" ", "")
        if compact in (source, f"({source})"):
            return "buffer"
        if compact in (f"!{source}", f"!({source})", f"({source})'", f"{source}'"):
            return "inverter"
        return None

    def clock_source(self, net):
        """Walks a clock net back to its port: (port, gate instance or None, trouble)."""
        gate = None
        for _ in range(200):
            if net in self.netlist.inputs:
                return net, gate, None
            if net not in self.driver:
                return None, gate, f"clock net {net} has no driver"
            index, pin = self.driver[net]
            name, cell, pins, _ = self.netlist.instances[index]
            library = self.cells[cell]
            if library["clock_gate"]:
                if gate is None:
                    gate = name
                net = pins[library["clock_gate"]["clock"]][0]
            elif self.single_input(index):
                net = pins[next(iter(library["inputs"]))][0]
            else:
                return None, gate, f"clock net {net} is driven by {name} ({cell})"
        return None, gate, f"clock net {net} loops"

    def hold_path(self, register):
        """Length of the shortest path from Q back to the data input, and the class of the
        data input's function on that cone: 'hold', 'count' or 'no hold'."""
        name, cell, pins, _ = self.netlist.instances[register]
        library = self.cells[cell]
        next_state = library["ff"]["next_state"]
        text, state_pins = compile_function(next_state)
        outputs = [net for pin in library["outputs"] for net in pins.get(pin, [])]
        out_function = {net: library["outputs"][pin] for pin in library["outputs"] for net in pins.get(pin, [])}

        # Backward levels from the data input: level 1 drives a data pin.
        level = {}
        frontier = []
        data_nets = {}
        for pin in state_pins:
            if pin in library["scan_enable"] or pin in library["scan_in"]:
                continue
            if not pins.get(pin):
                raise CensusError(f"register {name} has nothing on its pin {pin}")
            data_nets[pin] = pins[pin][0]
        for net in data_nets.values():
            if net in self.driver and self.driver[net] not in level:
                level[self.driver[net]] = 1
                frontier.append(self.driver[net])
        for depth in range(2, self.cone_depth + 1):
            following = []
            for node in frontier:
                if self.is_state(node[0]):
                    continue
                for net in self.input_nets(node[0]):
                    source = self.driver.get(net)
                    if source and source not in level:
                        level[source] = depth
                        following.append(source)
            frontier = following
        for node in list(level):
            if self.is_state(node[0]):
                del level[node]

        # Forward levels from Q within that cone
        direct = any(net in outputs for net in data_nets.values())
        forward = {}
        changed = True
        while changed:
            changed = False
            for node in level:
                best = None
                for net in self.input_nets(node[0]):
                    if net in outputs:
                        best = 1
                    elif net in self.driver and self.driver[net] in forward:
                        candidate = forward[self.driver[net]] + 1
                        best = candidate if best is None else min(best, candidate)
                if best is not None and (node not in forward or best < forward[node]):
                    forward[node] = best
                    changed = True
        cone = {node for node in forward if forward[node] + level[node] - 1 <= self.cone_depth}
        if not cone and not direct:
            return None, None, set()
        length = 0 if direct else min(forward[node] + level[node] - 1 for node in cone)
        if length > self.depth:
            return None, None, set()
        path = {self.netlist.instances[node[0]][0] for node in cone if forward[node] + level[node] - 1 <= self.depth}

        # Cone cells in signal order
        order = []
        placed = set()

        def visit(node):
            if node in placed:
                return
            placed.add(node)
            for net in self.input_nets(node[0]):
                source = self.driver.get(net)
                if source in cone:
                    visit(source)
            order.append(node)

        for node in sorted(cone):
            visit(node)

        # Function of the data input on the cone, Q and the cone's other inputs free
        # A leaf behind buffers and inverters is taken from their input, so that a select
        # and its complement are one variable.
        leaves = []
        roots = {}
        for node in order:
            for net in self.input_nets(node[0]):
                if net in outputs or self.driver.get(net) in cone or net in roots or net.startswith("1'b"):
                    continue
                root, inverted = net, False
                for _ in range(20):
                    source = self.driver.get(root)
                    kind = source and self.single_input(source[0])
                    if not kind or self.input_nets(source[0])[0] in outputs:
                        break
                    root = self.input_nets(source[0])[0]
                    inverted ^= kind == "inverter"
                roots[net] = (root, inverted)
                if root not in leaves:
                    leaves.append(root)
        if len(leaves) > MAX_LEAVES:
            return length, "not evaluated", path
        size = 1 << len(leaves)
        mask = (1 << size) - 1
        values = {"1'b0": 0, "1'b1": mask}
        for position, net in enumerate(leaves):
            block = 1 << position
            pattern = ((1 << block) - 1) << block
            width = 2 * block
            while width < size:
                pattern |= pattern << width
                width *= 2
            values[net] = pattern
        for net, (root, inverted) in roots.items():
            values[net] = mask ^ values[root] if inverted else values[root]
        results = []
        for q_value in (0, mask):
            known = dict(values)
            for net in outputs:
                known[net] = q_value if out_function[net] == "IQ" else mask ^ q_value
            for node in order:
                index, pin = node
                cell_name, cell_pins = self.netlist.instances[index][1], self.netlist.instances[index][2]
                if (cell_name, pin) not in self.functions:
                    return length, "not evaluated", path
                function_text, function_pins = self.functions[(cell_name, pin)]
                v = {}
                for function_pin in function_pins:
                    nets = cell_pins.get(function_pin)
                    if not nets or nets[0] not in known:
                        return length, "not evaluated", path
                    v[function_pin] = known[nets[0]]
                known[cell_pins[pin][0]] = eval(function_text, {"MASK": mask, "v": v})
            v = {pin: known.get(net) for pin, net in data_nets.items()}
            for pin in library["scan_enable"] | library["scan_in"]:
                v[pin] = 0
            if any(value is None for value in v.values()):
                return length, "not evaluated", path
            results.append(eval(text, {"MASK": mask, "v": v}))
        low, high = results
        if (low & ~high) & mask:
            return length, "count", path
        if (~low & high) & mask:
            self.enable = None
            for position, net in enumerate(leaves):
                for value, part in ((0, mask ^ values[net]), (1, values[net])):
                    if low & part == 0 and high & part == part:
                        self.enable = (net, value)
                        break
                if self.enable:
                    break
            return length, "hold", path
        return length, "no hold", path

    def input_nets(self, index):
        name, cell, pins, _ = self.netlist.instances[index]
        return [net for pin in self.cells[cell]["inputs"] for net in pins.get(pin, [])]

    def is_state(self, index):
        library = self.cells[self.netlist.instances[index][1]]
        return bool(library["ff"]) or bool(library["clock_gate"]) or not library["outputs"] \
            or any(function is None or re.search(r"\b(IQ|IQN|int_\w+)\b", function) for function in library["outputs"].values())


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="flat gate-level Verilog netlist")
    parser.add_argument("--liberty", action="append",
                        help="Liberty file, once for each (default: the platform's typical standard cells and SRAMs)")
    parser.add_argument("--list", action="store_true", help="list the held registers, grouped by base name")
    parser.add_argument("--held", help="file to write the held registers to, with the driver of the input that holds each")
    parser.add_argument("--power", help="instances.tsv of flow/power_units.tcl, to give each listed bank its power")
    parser.add_argument("--depth", type=int, default=MAX_DEPTH, help="longest feedback path counted, in cells")
    parser.add_argument("--cone-depth", type=int, default=CONE_DEPTH,
                        help="depth of the cone on which the data input's function is evaluated, in cells")
    parser.add_argument("--core-clock", default="clk")
    parser.add_argument("--register-clock", default="axil_clk")
    arguments = parser.parse_args()

    libraries = arguments.liberty
    if not libraries:
        platform = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/ihp-sg13g2/lib"
        kit = pathlib.Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref/sg13g2_sram/lib"
        libraries = [platform / "sg13g2_stdcell_typ_1p20V_25C.lib"]
        for kind in ("256x32", "256x48", "256x64", "64x64"):
            name = f"RM_IHPSG13_1P_{kind}_c2_bm_bist_typ_1p20V_25C.lib"
            libraries.append(platform / name if (platform / name).exists() else kit / name)
    try:
        cells = {}
        for library in libraries:
            read_liberty(library, cells)
        netlist = Netlist(arguments.netlist)
        census = Census(netlist, cells, arguments.depth, arguments.cone_depth)
    except (CensusError, OSError) as error:
        print(f"FAIL {error}")
        print("REGISTER CENSUS FAILED")
        return 1

    failures = []
    gates = {}
    rows = collections.defaultdict(collections.Counter)
    banks = collections.defaultdict(lambda: {"count": 0, "lengths": collections.Counter(), "names": []})
    lengths = collections.Counter()
    classes = collections.Counter()
    registers = 0
    held = []
    enables = {}
    hold_cells = set()
    for index, (name, cell, pins, line) in enumerate(netlist.instances):
        library = cells[cell]
        if library["clock_gate"]:
            gates[name] = {"unit": unit_of(name), "registers": 0}
    for index, (name, cell, pins, line) in enumerate(netlist.instances):
        library = cells[cell]
        if not library["ff"]:
            continue
        registers += 1
        unit = unit_of(name)
        clock_pin = library["ff"]["clocked_on"].strip("()")
        if clock_pin not in pins or not pins[clock_pin]:
            failures.append(f"register {name} has no clock net")
            continue
        port, gate, trouble = census.clock_source(pins[clock_pin][0])
        if trouble:
            failures.append(f"register {name}: {trouble}")
            continue
        row = rows[unit]
        row["registers"] += 1
        if gate:
            row["gated"] += 1
            gates[gate]["registers"] += 1
            kind = "gated"
        elif port == arguments.register_clock:
            row["register clock"] += 1
            kind = "register clock"
        elif port == arguments.core_clock:
            row["core clock"] += 1
            kind = "core clock"
        else:
            failures.append(f"register {name} is clocked from port {port}")
            continue
        length, function, path = census.hold_path(index)
        if length is None:
            continue
        row[f"{kind} feedback"] += 1
        if kind == "core clock":
            lengths[length] += 1
            classes[function] += 1
            row[f"core clock {function}"] += 1
            if function == "hold":
                held.append(name)
                enables[name] = census.enable
                hold_cells.update(path)
                bank = banks[(unit, base_name(name))]
                bank["count"] += 1
                bank["lengths"][length] += 1
                bank["names"].append(name)

    if registers == 0:
        failures.append(f"no registers in {arguments.netlist}")
    elif not rows:
        failures.append("no register could be given a clock")

    # SUMMARY
    print(f"Register census of {arguments.netlist}")
    print(f"{len(netlist.instances)} instances, {registers} registers, {len(gates)} clock gate cells")
    print()
    print(f"{'clock gate cell':48s} {'unit':14s} {'registers':>9s}")
    for gate, entry in sorted(gates.items()):
        print(f"{gate:48s} {entry['unit']:14s} {entry['registers']:9d}")
    print()
    columns = ["registers", "gated", "register clock", "core clock", "core clock feedback", "core clock hold",
               "core clock count", "core clock no hold", "core clock not evaluated"]
    titles = ["registers", "gated", arguments.register_clock, f"{arguments.core_clock} only", "feedback",
              "held", "counting", "other", "unread"]
    print(f"{'unit':22s} " + " ".join(f"{title:>9s}" for title in titles))
    total = collections.Counter()
    for unit, row in sorted(rows.items(), key=lambda item: -item[1]["core clock hold"]):
        total.update(row)
        print(f"{unit:22s} " + " ".join(f"{row[column]:9d}" for column in columns))
    print(f"{'total':22s} " + " ".join(f"{total[column]:9d}" for column in columns))
    print()
    print(f"Registers on {arguments.core_clock} without a gate whose data input comes back from their own output "
          f"through at most {arguments.depth} cells: {total['core clock feedback']}")
    print("  by the shortest path: " + ", ".join(f"{length} cells {lengths[length]}" for length in sorted(lengths)))
    print(f"  held (the function can keep Q): {classes['hold']}, counting (it can invert Q): {classes['count']}, "
          f"other feedback: {classes['no hold']}, function not evaluated: {classes['not evaluated']}")

    if arguments.held:
        with open(arguments.held, "w") as table:
            table.write("register\tunit\tbank\tenable_driver\tenable_pin\thold_value\n")
            for name in held:
                enable = enables[name]
                driver, pin, value = "-", "-", "-"
                if enable:
                    net, value = enable
                    if net in census.driver:
                        index, pin = census.driver[net]
                        driver = netlist.instances[index][0]
                    elif net in netlist.inputs:
                        driver, pin = "port", net
                table.write(f"{name}\t{unit_of(name)}\t{base_name(name)}\t{driver}\t{pin}\t{value}\n")

    power = {}
    if arguments.power:
        try:
            with open(arguments.power) as table:
                header = table.readline().rstrip("\n").split("\t")
                for line in table:
                    fields = dict(zip(header, line.rstrip("\n").split("\t")))
                    power[fields["instance"]] = (float(fields["total_mw"]), float(fields["clock_pin_mw"]))
        except (OSError, KeyError, ValueError) as error:
            failures.append(f"cannot read the power table {arguments.power}: {error}")
    if power:
        found = [power[name] for name in held if name in power]
        print(f"  held registers' power (layout of {arguments.power}): {sum(value[0] for value in found):.3f} mW, "
              f"of which their clock pins {sum(value[1] for value in found):.3f} mW ({len(held) - len(found)} not found)")
        found = [power[name][0] for name in hold_cells if name in power]
        print(f"  cells on their feedback paths: {len(hold_cells)}, {sum(found):.3f} mW "
              f"({len(hold_cells) - len(found)} not in the layout by name)")

    if arguments.list:
        print()
        print(f"Held registers on {arguments.core_clock} by base name")
        heading = f"{'unit':14s} {'base name':64s} {'count':>6s} {'path':>8s}"
        if power:
            heading += f" {'power mW':>9s} {'clock pin':>9s}"
        print(heading)
        for (unit, name), bank in sorted(banks.items(), key=lambda item: (-item[1]["count"], item[0])):
            path = "/".join(str(length) for length in sorted(bank["lengths"]))
            line = f"{unit:14s} {name:64s} {bank['count']:6d} {path:>8s}"
            if power:
                found = [power[member] for member in bank["names"] if member in power]
                if len(found) != len(bank["names"]):
                    line += f" {'-':>9s} {'-':>9s}  ({len(bank['names']) - len(found)} not in the layout)"
                else:
                    line += f" {sum(value[0] for value in found):9.4f} {sum(value[1] for value in found):9.4f}"
            print(line)

    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        print(f"REGISTER CENSUS FAILED: {len(failures)} faults")
        return 1
    print("REGISTER CENSUS PASSED")
    return 0


if __name__ == "__main__":
    sys.exit(main())
