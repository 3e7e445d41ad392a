#!/usr/bin/env python3
import argparse
import hashlib
import json
import os
import re
import sys


class PatchError(Exception):
    pass


# LIBERTY

LIBERTY_STATEMENT = re.compile(
    r'(\w+)\s*\(([^)]*)\)\s*\{'           # group opener
    r'|(\w+)\s*:\s*("(?:[^"]*)"|[^;{}]*?)\s*;'  # simple attribute
    r'|(\w+)\s*\([^)]*\)\s*;'             # complex attribute
    r'|(\})')


class Pin:
    def __init__(self, name):
        self.name = name
        self.direction = None
        self.function = None
        self.scan_role = None


class Cell:
    def __init__(self, name):
        self.name = name
        self.pins = {}        # bit pin name -> Pin
        self.buses = {}       # bus name -> list of bit pin names, most significant first
        self.ff = None        # dict of the ff group
        self.latch = False
        self.clock_gate = False
        self.compiled = {}    # output pin -> (input pins, function)

    def inputs(self):
        return [p for p in self.pins.values() if p.direction == 'input']

    def outputs(self):
        return [p for p in self.pins.values() if p.direction == 'output']

    @property
    def kind(self):
        if self.clock_gate:
            return 'gate'
        if self.ff is not None:
            return 'ff'
        if self.latch:
            return 'latch'
        if any(p.function is None for p in self.outputs()):
            return 'macro'
        return 'logic'


def read_liberty(paths):
    cells = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r'/\*.*?\*/', ' ', text, flags=re.S)
        text = text.replace('\\\n', ' ')
        types = {}
        stack = []
        cell = None
        pin = None
        bus = None
        for match in LIBERTY_STATEMENT.finditer(text):
            opener, argument, key, value, _, closer = match.groups()
            if opener:
                argument = argument.strip().strip('"')
                stack.append((opener, argument))
                if opener == 'type' and len(stack) == 2:
                    types[argument] = {}
                elif opener == 'cell' and len(stack) == 2:
                    cell = Cell(argument)
                    cells[argument] = cell
                elif cell is not None and opener == 'bus' and len(stack) == 3:
                    bus = {'name': argument, 'type': None, 'direction': None}
                elif cell is not None and opener == 'pin' and len(stack) == 3:
                    pin = Pin(argument)
                    cell.pins[argument] = pin
                elif cell is not None and opener == 'ff' and len(stack) == 3:
                    cell.ff = {'outputs': [name.strip() for name in argument.split(',')]}
                elif cell is not None and opener == 'latch' and len(stack) == 3:
                    cell.latch = True
            elif key:
                value = value.strip().strip('"')
                where = stack[-1][0] if stack else None
                if where == 'type' and len(stack) == 2:
                    types[stack[-1][1]][key] = value
                elif cell is None or any(name == 'test_cell' for name, _ in stack):
                    continue
                elif where == 'cell' and key == 'clock_gating_integrated_cell':
                    cell.clock_gate = True
                elif where == 'pin' and pin is not None and len(stack) == 3:
                    if key == 'direction':
                        pin.direction = value
                    elif key == 'function':
                        pin.function = value
                    elif key == 'nextstate_type':
                        pin.scan_role = value
                elif where == 'bus' and bus is not None and len(stack) == 3:
                    if key == 'bus_type':
                        bus['type'] = value
                    elif key == 'direction':
                        bus['direction'] = value
                elif where == 'ff' and len(stack) == 3:
                    cell.ff[key] = value
            elif closer:
                if not stack:
                    raise PatchError(f'{path}: unbalanced braces')
                name, argument = stack.pop()
                if name == 'cell' and len(stack) == 1:
                    cell = None
                elif name == 'bus' and len(stack) == 2 and bus is not None:
                    if bus['type'] not in types:
                        raise PatchError(f"{path}: bus {bus['name']} of {cell.name} has no known bus_type")
                    width = types[bus['type']]
                    high = int(width.get('bit_from', 0))
                    low = int(width.get('bit_to', 0))
                    step = -1 if high >= low else 1
                    bits = [f"{bus['name']}[{index}]" for index in range(high, low + step, step)]
                    cell.buses[bus['name']] = bits
                    for bit in bits:
                        bit_pin = Pin(bit)
                        bit_pin.direction = bus['direction']
                        cell.pins[bit] = bit_pin
                    bus = None
                elif name == 'pin':
                    pin = None
    for cell in cells.values():
        for pin in cell.outputs():
            if pin.function is not None and cell.kind == 'logic':
                tree = parse_function(pin.function)
                names = sorted(set(variables(tree)))
                cell.compiled[pin.name] = (names, tree)
    return cells


# BOOLEAN EXPRESSIONS

EXPRESSION_TOKEN = re.compile(r"\s*(1'b[01]|[A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!~'*&+|^()])")


def parse_function(text):
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = EXPRESSION_TOKEN.match(text, position)
        if not match:
            raise PatchError(f'cannot read function "{text}"')
        tokens.append(match.group(1))
        position = match.end()
        while position < len(text) and text[position].isspace():
            position += 1
    tokens.append(None)
    index = [0]

    def peek():
        return tokens[index[0]]

    def take():
        token = tokens[index[0]]
        index[0] += 1
        return token

    def starts_operand(token):
        return token is not None and (token in ('(', '!', '~') or token[0].isalnum() or token[0] == '_')

    def parse_or():
        terms = [parse_and()]
        while peek() in ('+', '|'):
            take()
            terms.append(parse_and())
        return terms[0] if len(terms) == 1 else ('or', terms)

    def parse_and():
        terms = [parse_xor()]
        while peek() in ('*', '&') or starts_operand(peek()):
            if peek() in ('*', '&'):
                take()
            terms.append(parse_xor())
        return terms[0] if len(terms) == 1 else ('and', terms)

    def parse_xor():
        terms = [parse_unary()]
        while peek() == '^':
            take()
            terms.append(parse_unary())
        return terms[0] if len(terms) == 1 else ('xor', terms)

    def parse_unary():
        token = take()
        if token in ('!', '~'):
            node = ('not', parse_unary())
        elif token == '(':
            node = parse_or()
            if take() != ')':
                raise PatchError(f'unbalanced parentheses in "{text}"')
        elif token in ('0', "1'b0"):
            node = ('const', 0)
        elif token in ('1', "1'b1"):
            node = ('const', 1)
        elif token is not None and (token[0].isalpha() or token[0] == '_'):
            node = ('var', token)
        else:
            raise PatchError(f'unexpected "{token}" in "{text}"')
        while peek() == "'":
            take()
            node = ('not', node)
        return node

    tree = parse_or()
    if peek() is not None:
        raise PatchError(f'trailing "{peek()}" in "{text}"')
    return tree


def variables(tree):
    if tree[0] == 'var':
        yield tree[1]
    elif tree[0] == 'not':
        yield from variables(tree[1])
    elif tree[0] in ('and', 'or', 'xor'):
        for term in tree[1]:
            yield from variables(term)


def evaluate(tree, values, mask):
    kind = tree[0]
    if kind == 'var':
        return values[tree[1]]
    if kind == 'const':
        return mask if tree[1] else 0
    if kind == 'not':
        return mask ^ evaluate(tree[1], values, mask)
    terms = [evaluate(term, values, mask) for term in tree[1]]
    result = terms[0]
    for term in terms[1:]:
        if kind == 'and':
            result &= term
        elif kind == 'or':
            result |= term
        else:
            result ^= term
    return result


def to_verilog(tree, names):
    kind = tree[0]
    if kind == 'var':
        return names[tree[1]]
    if kind == 'const':
        return "1'b1" if tree[1] else "1'b0"
    if kind == 'not':
        return '~' + to_verilog(tree[1], names) if tree[1][0] in ('var', 'const') \
            else '~(' + to_verilog(tree[1], names) + ')'
    operator = {'and': ' & ', 'or': ' | ', 'xor': ' ^ '}[kind]
    return '(' + operator.join(to_verilog(term, names) for term in tree[1]) + ')'


# VERILOG NETLIST

VERILOG_TOKEN = re.compile(
    r"\\(\S+)"                          # escaped identifier
    r"|([A-Za-z_][A-Za-z0-9_$]*)"        # identifier
    r"|(\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+)"
    r"|(<=|[()\[\]{}.,;:=~&|^!@*+-])")
VERILOG_SKIP = re.compile(r'//[^\n]*|/\*.*?\*/|\(\*.*?\*\)', re.S)


class Instance:
    __slots__ = ('name', 'master', 'pins')

    def __init__(self, name, master, pins):
        self.name = name
        self.master = master
        self.pins = pins      # bit pin name -> net


class Netlist:
    def __init__(self):
        self.module = None
        self.ports = {}       # bit name -> 'input' or 'output'
        self.instances = {}
        self.assigns = []     # (net, tree) with tree over net names
        self.flops = []       # behavioral flops: dict
        self.selected = set()  # nets written as a bit of a bus

    def def_name(self, net):
        if net in self.selected or net in self.ports:
            return net
        return net.replace('[', '\\[').replace(']', '\\]')


def constant_net(value):
    return "1'b1" if value else "1'b0"


def read_verilog(path, cells):
    with open(path) as handle:
        text = handle.read()
    behavioral = []
    for match in re.finditer(
            r'always\s*@\(\s*posedge\s+(\w+)\s+or\s+negedge\s+(\w+)\s*\)\s*begin\s*if\s*\(\s*!\s*(\w+)\s*\)\s*'
            r"(\w+)\s*<=\s*1'b([01])\s*;\s*else\s*(\w+)\s*<=\s*(\w+)\s*;\s*end", text):
        clock, reset, reset_test, output, value, output_again, data = match.groups()
        if reset_test != reset or output_again != output:
            raise PatchError(f'{path}: unsupported always block for {output}')
        behavioral.append({'clock': clock, 'reset': reset, 'q': output, 'value': int(value), 'd': data})
    text = re.sub(r'\balways\s*@.*?\bend\b', ' ', text, flags=re.S)
    if re.search(r'\balways\s*@', text):
        raise PatchError(f'{path}: always block of an unsupported form')
    text = VERILOG_SKIP.sub(' ', text)
    tokens = []
    for escaped, word, number, symbol in VERILOG_TOKEN.findall(text):
        if escaped:
            tokens.append(('id', escaped, True))
        elif word:
            tokens.append(('id', word, False))
        elif number:
            tokens.append(('num', number, False))
        else:
            tokens.append(('sym', symbol, False))
    tokens.append(('end', None, False))

    netlist = Netlist()
    netlist.flops = behavioral
    ranges = {}
    position = 0

    def peek(offset=0):
        return tokens[position + offset]

    def take(expected=None):
        nonlocal position
        token = tokens[position]
        position += 1
        if expected is not None and token[1] != expected:
            raise PatchError(f'{path}: expected "{expected}", found "{token[1]}"')
        return token

    def read_range():
        take('[')
        high = int(take()[1])
        take(':')
        low = int(take()[1])
        take(']')
        return high, low

    def bits_of(name, escaped):
        if not escaped and name in ranges:
            high, low = ranges[name]
            step = -1 if high >= low else 1
            return [f'{name}[{index}]' for index in range(high, low + step, step)]
        return [name]

    def read_constant(number):
        if "'" not in number:
            return [constant_net(int(number) & 1)]
        width, literal = number.split("'")
        base = {'b': 2, 'h': 16, 'd': 10}[literal[0].lower()]
        digits = literal[1:].replace('_', '')
        if re.search(r'[xXzZ]', digits):
            raise PatchError(f'{path}: constant {number} with unknown bits')
        value = int(digits, base)
        return [constant_net((value >> bit) & 1) for bit in range(int(width) - 1, -1, -1)]

    def read_connection():
        token = peek()
        if token[1] == ')':
            return []
        if token[1] == '{':
            take('{')
            bits = []
            while True:
                bits.extend(read_connection())
                if peek()[1] == ',':
                    take(',')
                    continue
                take('}')
                return bits
        if token[0] == 'num':
            take()
            return read_constant(token[1])
        take()
        name, escaped = token[1], token[2]
        if peek()[1] == '[':
            take('[')
            high = int(take()[1])
            if peek()[1] == ':':
                take(':')
                low = int(take()[1])
                take(']')
                step = -1 if high >= low else 1
                return [f'{name}[{index}]' for index in range(high, low + step, step)]
            take(']')
            bit = f'{name}[{high}]'
            netlist.selected.add(bit)
            return [bit]
        return bits_of(name, escaped)

    def read_expression():
        depth = 0
        items = []
        while True:
            token = peek()
            if token[1] == ';' and depth == 0:
                break
            if token[1] == '(':
                depth += 1
            elif token[1] == ')':
                depth -= 1
            if token[0] == 'id':
                bits = read_connection()
                if len(bits) != 1:
                    raise PatchError(f'{path}: bus in an expression')
                items.append(bits[0])
                continue
            take()
            if token[0] == 'num':
                items.append("1'b1" if read_constant(token[1])[-1] == "1'b1" else "1'b0")
            else:
                items.append(token[1])
        names = {}
        words = []
        for item in items:
            if item in ('(', ')', '~', '!', '&', '|', '^', "1'b0", "1'b1"):
                words.append(item)
            else:
                alias = names.setdefault(item, f'v{len(names)}')
                words.append(alias)
        tree = parse_function(' '.join(words))
        reverse = {alias: name for name, alias in names.items()}
        return rename(tree, reverse)

    while peek()[0] != 'end':
        token = take()
        word = token[1]
        if word == 'module':
            netlist.module = take()[1]
            if peek()[1] == '(':
                while take()[1] != ')':
                    pass
            take(';')
        elif word in ('input', 'output', 'wire', 'reg', 'inout'):
            if word == 'inout':
                raise PatchError(f'{path}: inout ports are not handled')
            if peek()[1] in ('wire', 'reg'):
                take()
            span = read_range() if peek()[1] == '[' else None
            while True:
                name = take()[1]
                if span:
                    ranges[name] = span
                if word in ('input', 'output'):
                    for bit in bits_of(name, False):
                        netlist.ports[bit] = word
                if peek()[1] == ',':
                    take(',')
                    continue
                take(';')
                break
        elif word == 'assign':
            target = read_connection()
            take('=')
            tree = read_expression()
            take(';')
            if len(target) != 1:
                raise PatchError(f'{path}: assign to a bus')
            netlist.assigns.append((target[0], tree))
        elif word == 'endmodule':
            break
        elif token[0] == 'id':
            master = word
            name = take()[1]
            take('(')
            pins = {}
            cell = cells.get(master)
            if cell is None:
                raise PatchError(f'{path}: no Liberty cell {master} (instance {name})')
            while peek()[1] != ')':
                take('.')
                pin = take()[1]
                take('(')
                bits = read_connection()
                take(')')
                if pin in cell.buses:
                    names = cell.buses[pin]
                    if bits and len(bits) != len(names):
                        raise PatchError(f'{path}: {name}.{pin} has {len(bits)} bits, Liberty {len(names)}')
                    pins.update(zip(names, bits))
                elif pin in cell.pins:
                    if len(bits) > 1:
                        raise PatchError(f'{path}: {name}.{pin} given {len(bits)} bits')
                    if bits:
                        pins[pin] = bits[0]
                else:
                    raise PatchError(f'{path}: {master} has no pin {pin} (instance {name})')
                if peek()[1] == ',':
                    take(',')
            take(')')
            take(';')
            netlist.instances[name] = Instance(name, master, pins)
        else:
            raise PatchError(f'{path}: unexpected "{word}"')
    return netlist


def rename(tree, names):
    kind = tree[0]
    if kind == 'var':
        return ('var', names[tree[1]])
    if kind == 'const':
        return tree
    if kind == 'not':
        return ('not', rename(tree[1], names))
    return (kind, [rename(term, names) for term in tree[1]])


# SIMULATION

HELD_LOW = ('scan_en', 'test_mode')


def random_word(seed, key, width):
    digest = hashlib.shake_256(f'{seed}/{key}'.encode()).digest(width // 8)
    return int.from_bytes(digest, 'little')


class Model:
    """Bit-parallel functional model of a netlist with registers, clock gates and SRAMs cut."""

    def __init__(self, netlist, cells, seed, width, spare_prefix='spare_'):
        self.netlist = netlist
        self.cells = cells
        self.seed = seed
        self.width = width
        self.mask = (1 << width) - 1
        self.spare_prefix = spare_prefix
        self.values = {"1'b0": 0, "1'b1": self.mask}
        self.driver = {}
        self.registers = {}
        self.gates = {}
        self.macros = {}
        self.undriven = set()

    def boundary(self, key):
        return random_word(self.seed, key, self.width)

    def build(self):
        netlist = self.netlist
        mask = self.mask
        nodes = []
        for bit, direction in netlist.ports.items():
            if direction == 'input':
                self.driver[bit] = ('port', bit)
                self.values[bit] = 0 if bit in HELD_LOW else self.boundary('port:' + bit)
        for instance in netlist.instances.values():
            cell = self.cells[instance.master]
            kind = cell.kind
            if kind == 'logic':
                for pin, (names, tree) in cell.compiled.items():
                    net = instance.pins.get(pin)
                    if net is None:
                        continue
                    self.claim(net, (instance.name, pin))
                    nodes.append((net, [instance.pins.get(name) for name in names], names, tree))
            elif kind == 'ff':
                self.registers[instance.name] = instance
                value = self.boundary('register:' + instance.name)
                for pin in cell.outputs():
                    net = instance.pins.get(pin.name)
                    if net is None:
                        continue
                    self.claim(net, (instance.name, pin.name))
                    state = pin.function.strip()
                    if state == cell.ff['outputs'][0]:
                        self.values[net] = value
                    elif state == cell.ff['outputs'][1]:
                        self.values[net] = mask ^ value
                    else:
                        raise PatchError(f'{instance.name}.{pin.name}: output function {state} not handled')
            elif kind == 'gate':
                self.gates[instance.name] = instance
                for pin in cell.outputs():
                    net = instance.pins.get(pin.name)
                    if net is not None:
                        self.claim(net, (instance.name, pin.name))
                        self.values[net] = self.boundary('gate:' + instance.name)
            elif kind == 'macro':
                self.macros[instance.name] = instance
                for pin in cell.outputs():
                    net = instance.pins.get(pin.name)
                    if net is not None:
                        self.claim(net, (instance.name, pin.name))
                        self.values[net] = self.boundary(f'macro:{instance.name}/{pin.name}')
            elif instance.name.startswith(self.spare_prefix):
                continue
            else:
                raise PatchError(f'{instance.name}: cell {instance.master} ({kind}) not handled')
        for net, tree in netlist.assigns:
            names = sorted(set(variables(tree)))
            self.claim(net, ('assign', net))
            nodes.append((net, names, names, tree))
        for flop in netlist.flops:
            self.claim(flop['q'], ('flop', flop['q']))
            self.values[flop['q']] = self.boundary('register:' + flop.get('register', flop['q']))
        self.nodes = nodes
        self.evaluate()

    def claim(self, net, source):
        if net in self.driver:
            raise PatchError(f'net {net} has two drivers: {self.driver[net]} and {source}')
        self.driver[net] = source

    def evaluate(self):
        mask = self.mask
        waiting = {}
        pending = []
        for index, (net, inputs, names, tree) in enumerate(self.nodes):
            missing = 0
            for source in inputs:
                if source is None:
                    raise PatchError(f'an input of the driver of {net} is open')
                if source not in self.values:
                    if source not in self.driver:
                        self.undriven.add(source)
                        self.values[source] = self.boundary('undriven:' + source)
                        continue
                    waiting.setdefault(source, []).append(index)
                    missing += 1
            pending.append(missing)
        ready = [index for index, missing in enumerate(pending) if missing == 0]
        done = 0
        while ready:
            index = ready.pop()
            net, inputs, names, tree = self.nodes[index]
            self.values[net] = evaluate(tree, dict(zip(names, (self.values[source] for source in inputs))), mask)
            done += 1
            for follower in waiting.pop(net, ()):
                pending[follower] -= 1
                if pending[follower] == 0:
                    ready.append(follower)
        if done != len(self.nodes):
            stuck = [self.nodes[index][0] for index, missing in enumerate(pending) if missing][:5]
            raise PatchError(f'combinational loop or unresolved nets, for example {stuck}')

    def value(self, net):
        if net is None:
            raise PatchError('open pin on a compared point')
        if net not in self.values:
            raise PatchError(f'net {net} has no driver')
        return self.values[net]

    # POINTS

    def next_state(self, name):
        instance = self.registers[name]
        cell = self.cells[instance.master]
        tree = parse_function(cell.ff['next_state'])
        values = {pin: self.value(instance.pins.get(pin)) for pin in set(variables(tree))}
        return evaluate(tree, values, self.mask)

    def data_pin(self, name):
        instance = self.registers[name]
        cell = self.cells[instance.master]
        tree = parse_function(cell.ff['next_state'])
        data = [pin for pin in set(variables(tree)) if cell.pins[pin].scan_role in (None, 'data')]
        scan = [pin for pin in set(variables(tree)) if cell.pins[pin].scan_role == 'scan_enable']
        for pin in scan:
            if self.value(instance.pins.get(pin)) != 0:
                raise PatchError(f'{name}.{pin} is not held at 0 in functional mode')
        if len(data) != 1:
            raise PatchError(f'{name}: no single data pin in "{cell.ff["next_state"]}"')
        return data[0]

    def reset(self, name):
        instance = self.registers[name]
        cell = self.cells[instance.master]
        result = {}
        for key, value in (('clear', 0), ('preset', 1)):
            if key in cell.ff:
                tree = parse_function(cell.ff[key])
                pins = list(set(variables(tree)))
                if len(pins) != 1:
                    raise PatchError(f'{name}: {key} "{cell.ff[key]}" not handled')
                active_low = tree[0] == 'not'
                result = {'pin': pins[0], 'net': instance.pins.get(pins[0]), 'value': value,
                          'active_low': active_low}
                if 'clear' in cell.ff and 'preset' in cell.ff:
                    raise PatchError(f'{name}: both clear and preset')
        return result

    def clock_pin(self, name):
        instance = self.registers[name]
        cell = self.cells[instance.master]
        clock = cell.ff['clocked_on']
        if not re.fullmatch(r'\w+', clock):
            raise PatchError(f'{name}: clock "{clock}" not handled')
        return clock

    def trace_clock(self, net):
        inverted = False
        seen = set()
        while True:
            if net in seen:
                raise PatchError(f'clock loop at {net}')
            seen.add(net)
            source = self.driver.get(net)
            if source is None:
                raise PatchError(f'clock net {net} is undriven')
            if source[0] == 'port':
                return {'source': source[1], 'kind': 'port', 'root': source[1], 'inverted': inverted}
            if source[0] in ('assign', 'flop'):
                raise PatchError(f'clock net {net} comes from {source}')
            instance = self.netlist.instances[source[0]]
            cell = self.cells[instance.master]
            if cell.kind == 'gate':
                clock_input = [pin.name for pin in cell.inputs() if pin.name == 'CLK']
                root = self.trace_clock(instance.pins[clock_input[0]])
                return {'source': instance.name, 'kind': 'gate', 'root': root['root'],
                        'inverted': inverted != root['inverted']}
            if cell.kind != 'logic' or len(cell.inputs()) != 1:
                raise PatchError(f'clock net {net} is driven by {instance.master} {instance.name}')
            names, tree = cell.compiled[source[1]]
            if tree == ('not', ('var', names[0])):
                inverted = not inverted
            elif tree != ('var', names[0]):
                raise PatchError(f'clock net {net} passes {instance.master}')
            net = instance.pins[names[0]]

    def gate_enable(self, name):
        instance = self.gates[name]
        cell = self.cells[instance.master]
        result = 0
        for pin in cell.inputs():
            if pin.name != 'CLK':
                result |= self.value(instance.pins.get(pin.name))
        return result

    def points(self, outputs_skipped):
        """Signature of every compared point, by key."""
        result = {}
        for name in self.registers:
            if name.startswith(self.spare_prefix):
                continue
            result['register:' + name] = self.next_state(name)
        for flop in self.netlist.flops:
            result['register:' + flop.get('register', flop['q'])] = self.value(flop['d'])
        for name in self.gates:
            result['gate:' + name] = self.gate_enable(name)
        for name, instance in self.macros.items():
            cell = self.cells[instance.master]
            for pin in cell.inputs():
                result[f'macro:{name}/{pin.name}'] = self.value(instance.pins.get(pin.name))
        for bit, direction in self.netlist.ports.items():
            if direction == 'output' and not any(re.fullmatch(pattern, bit) for pattern in outputs_skipped):
                result['port:' + bit] = self.value(bit)
        return result


# PATCH DERIVATION

def sanitize(name):
    text = re.sub(r'\$_\w*$', '', name)
    text = re.sub(r'[^A-Za-z0-9_]', '_', text).strip('_')
    return text if text and not text[0].isdigit() else 'n_' + text


class Names:
    def __init__(self):
        self.used = set()

    def make(self, base):
        name = base
        count = 1
        while name in self.used:
            count += 1
            name = f'{base}_{count}'
        self.used.add(name)
        return name


def register_checks(released, changed, names):
    """Clock source and reset of registers present in both netlists must agree."""
    problems = []
    for name in names:
        clock_a = released.trace_clock(released.registers[name].pins[released.clock_pin(name)])
        clock_b = changed.trace_clock(changed.registers[name].pins[changed.clock_pin(name)])
        if (clock_a['source'], clock_a['inverted']) != (clock_b['source'], clock_b['inverted']):
            problems.append(f'{name}: clock {clock_a["source"]} in the release, {clock_b["source"]} now')
        reset_a = released.reset(name)
        reset_b = changed.reset(name)
        signature_a = released.value(reset_a['net']) if reset_a else None
        signature_b = changed.value(reset_b['net']) if reset_b else None
        if reset_a and reset_a['active_low'] != reset_b.get('active_low'):
            signature_b = changed.mask ^ signature_b
        if signature_a != signature_b or (reset_a and reset_a['value'] != reset_b['value']):
            problems.append(f'{name}: reset differs')
    return problems


# A cube fitted to fewer differing patterns than this can take nets that only happen to agree.
MINIMUM_DIFFERENCES = 8


FANOUT_LIMIT = 8


class Deriver:
    def __init__(self, released, changed):
        self.released = released
        self.changed = changed
        self.index = {}
        for net, value in released.values.items():
            source = released.driver.get(net)
            if source is None or (source[0] not in ('port', 'assign', 'flop')
                                  and source[0].startswith(released.spare_prefix)):
                continue
            if value in (0, released.mask):
                instance = released.netlist.instances.get(source[0])
                if instance is None or not instance.master.startswith('sg13g2_tie'):
                    continue
            self.index.setdefault(value, []).append(net)

        # A patch input takes, among the released nets of its function, one that no port
        # drives (a port meets only its own buffer) and that can take one more load under
        # the kit's fanout limit of 8, the least loaded first.
        self.loads = {}
        for instance in released.netlist.instances.values():
            cell = released.cells.get(instance.master)
            for pin, net in instance.pins.items():
                if cell is not None and pin in cell.pins and cell.pins[pin].direction == 'input':
                    self.loads[net] = self.loads.get(net, 0) + 1
        for signature, nets in self.index.items():
            nets.sort(key=lambda net: (released.driver.get(net, ('',))[0] == 'port',
                                       self.loads.get(net, 0) >= FANOUT_LIMIT, self.loads.get(net, 0), net))
        self.excluded = set()
        self.names = Names()
        self.inputs = {}        # released net -> port
        self.resolved = {}      # changed net -> patch net
        self.gates = []         # (patch net, verilog expression, source instance or None)
        self.flops = []
        self.flop_of = {}
        self.rectified = []

    def match(self, net):
        value = self.changed.value(net)
        source = self.changed.driver.get(net)
        if value in (0, self.changed.mask):
            tie = source and source[0] in self.changed.netlist.instances and \
                self.changed.netlist.instances[source[0]].master.startswith('sg13g2_tie')
            if not tie:
                return None
        for signature, inverted in ((value, False), (self.changed.mask ^ value, True)):
            for candidate in self.index.get(signature, ()):
                if candidate not in self.excluded:
                    return candidate, inverted
        return None

    def input_port(self, released_net, role='data'):
        if released_net not in self.inputs:
            prefix = {'data': 'in', 'clock': 'clock', 'reset': 'reset'}[role]
            self.inputs[released_net] = (self.names.make(f'{prefix}_{sanitize(released_net)}'), role)
        return self.inputs[released_net][0]

    def resolve(self, net, trail=()):
        if net in self.resolved:
            return self.resolved[net]
        if net in trail:
            raise PatchError(f'loop through {net} in the changed netlist')
        found = self.match(net)
        if found:
            released_net, inverted = found
            port = self.input_port(released_net)
            if inverted:
                patch_net = self.names.make(f'{port}_n')
                self.gates.append((patch_net, f'~{port}', None))
            else:
                patch_net = port
            self.resolved[net] = patch_net
            return patch_net
        source = self.changed.driver.get(net)
        if source is None:
            raise PatchError(f'changed net {net} is undriven')
        if source[0] == 'port':
            raise PatchError(f'input {net} has no match in the release')
        instance = self.changed.netlist.instances[source[0]]
        cell = self.changed.cells[instance.master]
        if cell.kind == 'logic':
            names, tree = cell.compiled[source[1]]
            pin_nets = {pin: self.resolve(instance.pins[pin], trail + (net,)) for pin in names}
            patch_net = self.names.make('n_' + sanitize(net))
            self.gates.append((patch_net, to_verilog(tree, pin_nets), instance.name))
            self.resolved[net] = patch_net
            return patch_net
        if cell.kind == 'ff' and instance.name not in self.released.registers:
            return self.new_register(instance.name, trail + (net,))
        raise PatchError(f'{net}, from {instance.master} {instance.name}, has no match in the release')

    def cone(self, net, found=None):
        """Gates of the changed netlist that resolving a net would take, without adding them."""
        if found is None:
            found = ({}, {})
        gates, nets = found
        if net in nets:
            return found
        nets[net] = set()
        if net in self.resolved or self.match(net):
            return found
        source = self.changed.driver.get(net)
        if source is None or source[0] == 'port':
            raise PatchError(f'changed net {net} has no match in the release')
        instance = self.changed.netlist.instances[source[0]]
        cell = self.changed.cells[instance.master]
        if cell.kind != 'logic':
            return found
        names, _ = cell.compiled[source[1]]
        needed = {instance.name}
        for pin in names:
            self.cone(instance.pins[pin], found)
            needed |= nets[instance.pins[pin]]
        nets[net] = needed
        gates[instance.name] = net
        return found

    def rectify(self, net, old_net):
        """Writes the new function as the old net with a cube added or taken away, where that is smaller."""
        mask = self.changed.mask
        new = self.changed.value(net)
        old = self.released.value(old_net)
        if new & ~old & mask and old & ~new & mask:
            return None
        adding = bool(new & ~old & mask)
        difference = (new & ~old) if adding else (old & ~new)
        if bin(difference).count('1') < MINIMUM_DIFFERENCES:
            return None
        allowed = new if adding else mask ^ new
        _, nets = self.cone(net)
        full = len(nets[net])
        literals = []
        for candidate, needed in nets.items():
            value = self.changed.value(candidate)
            for inverted in (False, True):
                signature = mask ^ value if inverted else value
                if difference & ~signature & mask == 0:
                    literals.append((candidate, inverted, signature, needed))
        cube = mask
        chosen = []
        cost = set()
        while cube & ~allowed & mask:
            best = None
            for candidate, inverted, signature, needed in literals:
                removed = bin(cube & ~signature & ~allowed & mask).count('1')
                if removed == 0:
                    continue
                score = removed / (1 + len(needed - cost) + (1 if inverted else 0))
                if best is None or score > best[0]:
                    best = (score, candidate, inverted, signature, needed)
            if best is None:
                return None
            _, candidate, inverted, signature, needed = best
            chosen.append((candidate, inverted))
            cost |= needed
            cube &= signature
        extra = len(cost) + len(chosen) + 1
        if extra >= full:
            return None
        terms = []
        for candidate, inverted in chosen:
            patch_net = self.resolve(candidate)
            terms.append(f'~{patch_net}' if inverted else patch_net)
        old_port = self.input_port(old_net)
        cube_net = self.names.make('n_cube_' + sanitize(old_net))
        self.gates.append((cube_net, ' & '.join(terms) if len(terms) > 1 else terms[0], 'cube'))
        patch_net = self.names.make('n_fixed_' + sanitize(old_net))
        expression = f'{old_port} | {cube_net}' if adding else f'{old_port} & ~{cube_net}'
        self.gates.append((patch_net, expression, 'old function ' + ('with' if adding else 'without') + ' cube'))
        return patch_net

    def new_register(self, name, trail=()):
        if name in self.flop_of:
            return self.flop_of[name]
        changed = self.changed
        instance = changed.registers[name]
        q_pins = [pin for pin, net in instance.pins.items()
                  if changed.cells[instance.master].pins[pin].direction == 'output']
        register = self.names.make(sanitize(name))
        self.flop_of[name] = register
        cell = changed.cells[instance.master]
        for pin in q_pins:
            function = cell.pins[pin].function.strip()
            net = instance.pins[pin]
            if function == cell.ff['outputs'][0]:
                self.resolved[net] = register
            else:
                inverse = self.names.make(register + '_n')
                self.gates.append((inverse, f'~{register}', None))
                self.resolved[net] = inverse
        clock = changed.trace_clock(instance.pins[changed.clock_pin(name)])
        if clock['inverted']:
            raise PatchError(f'{name}: clock on the falling edge is not handled')
        if clock['kind'] == 'port':
            clock_net = clock['source']
        else:
            gate = self.released.gates.get(clock['source'])
            if gate is None:
                raise PatchError(f'{name}: clock gate {clock["source"]} is not in the release')
            clock_net = gate.pins['GCLK']
        reset = changed.reset(name)
        if not reset:
            raise PatchError(f'{name}: register without asynchronous reset is not handled')
        found = self.match(reset['net'])
        if not found or found[1] or not reset['active_low']:
            raise PatchError(f'{name}: reset net {reset["net"]} has no direct match in the release')
        data = self.resolve(instance.pins[changed.data_pin(name)], trail)
        released = self.released
        self.flops.append({
            'name': name,
            'reg': register,
            'd': data,
            'clock_port': self.input_port(clock_net, 'clock'),
            'clock_source': clock['source'],
            'clock_kind': clock['kind'],
            'clock_domain': clock['root'],
            'clock_net': clock_net,
            'clock_nets': sorted(net for net, value in released.values.items()
                                 if value == released.values[clock_net] and net in released.driver),
            'reset_port': self.input_port(found[0], 'reset'),
            'reset_net': found[0],
            'reset_nets': sorted(net for net, value in released.values.items()
                                 if value == released.values[found[0]] and net in released.driver),
            'reset_value': reset['value'],
        })
        return register


def point_target(released, changed, key):
    """The changed netlist's net of a point, and where the patch output goes in the release."""
    kind, name = key.split(':', 1)
    if kind == 'register':
        instance = changed.registers[name]
        net = instance.pins[changed.data_pin(name)]
        if name not in released.registers:
            return None, None
        return net, {'instance': name, 'pin': released.data_pin(name)}
    if kind == 'gate':
        instance = changed.gates[name]
        for pin in changed.cells[instance.master].inputs():
            if pin.name not in ('CLK', 'GATE') and changed.value(instance.pins.get(pin.name)) != 0:
                raise PatchError(f'{name}.{pin.name} is not held at 0 in functional mode')
        return instance.pins['GATE'], {'instance': name, 'pin': 'GATE'}
    if kind == 'macro':
        instance_name, pin = name.split('/')
        return changed.macros[instance_name].pins[pin], {'instance': instance_name, 'pin': pin}
    source = released.driver.get(name)
    if source is None or source[0] == 'port':
        raise PatchError(f'output {name} has no driving cell in the release')
    return name, {'port': name, 'instance': source[0], 'pin': source[1]}


def derive(arguments):
    cells = read_liberty(arguments.liberty)
    released_netlist = read_verilog(arguments.released, cells)
    changed_netlist = read_verilog(arguments.changed, cells)
    released = Model(released_netlist, cells, arguments.seed, arguments.patterns)
    changed = Model(changed_netlist, cells, arguments.seed, arguments.patterns)
    released.build()
    changed.build()
    skipped = arguments.skip_output
    points_released = released.points(skipped)
    points_changed = changed.points(skipped)

    # CLASSIFY POINTS
    errors = []
    changed_points = []
    new_registers = []
    for key in sorted(set(points_released) | set(points_changed)):
        if key not in points_changed:
            errors.append(f'{key} is in the release only')
        elif key not in points_released:
            if key.startswith('register:'):
                new_registers.append(key)
            else:
                errors.append(f'{key} is new and not a register')
        elif points_released[key] != points_changed[key]:
            changed_points.append(key)
    common = [name for name in changed.registers if name in released.registers]
    errors.extend(register_checks(released, changed, common))
    for net in sorted(changed.undriven):
        errors.append(f'net {net} of the changed netlist is undriven')
    if errors:
        raise PatchError('cannot classify:\n  ' + '\n  '.join(errors))

    # CONES
    deriver = Deriver(released, changed)
    # An output port that gets a new driver can't feed the patch.
    deriver.excluded = {key.split(':', 1)[1] for key in changed_points if key.startswith('port:')}
    outputs = {}
    for key in changed_points + new_registers:
        net, target = point_target(released, changed, key)
        if key in new_registers:
            deriver.new_register(key.split(':', 1)[1])
            continue
        old_net = released.netlist.instances[target['instance']].pins.get(target['pin']) \
            if 'port' not in target else target['port']
        patch_net = None
        if old_net is not None and not arguments.whole_cones:
            patch_net = deriver.rectify(net, old_net)
        if patch_net is None:
            patch_net = deriver.resolve(net)
        else:
            deriver.rectified.append(key)
        port = deriver.names.make('out_' + sanitize(target['instance']) + '_' + sanitize(target['pin']))
        outputs[port] = {'point': key, 'source': patch_net, **target}

    # WRITE
    module = arguments.module
    with open(arguments.verilog, 'w') as handle:
        handle.write(write_patch(module, deriver, outputs))
    record = {
        'module': module,
        'released': os.path.abspath(arguments.released),
        'changed': os.path.abspath(arguments.changed),
        'patterns': arguments.patterns,
        'seed': arguments.seed,
        'skipped_outputs': skipped,
        'changed_points': changed_points,
        'new_registers': [key.split(':', 1)[1] for key in new_registers],
        'inputs': {port: {'net': net, 'def_net': released_netlist.def_name(net), 'role': role}
                   for net, (port, role) in deriver.inputs.items()},
        'outputs': {port: {key: value for key, value in entry.items() if key != 'source'}
                    for port, entry in outputs.items()},
        'registers': deriver.flops,
        'gates': len(deriver.gates),
    }
    for entry in record['outputs'].values():
        entry['def_instance'] = released_netlist.def_name(entry['instance'])
        if 'port' in entry:
            entry['def_net'] = entry['port']
    with open(arguments.json, 'w') as handle:
        json.dump(record, handle, indent=1)
        handle.write('\n')

    # OWN CHECK
    # A cube is chosen on the patterns where the old and new functions differ, which can be few, so
    # the patch is simulated again on other patterns and, if it fails there, built from whole cones.
    _, failures = check(record, arguments.verilog, arguments.liberty, arguments.seed + 1, arguments.patterns)
    if failures and deriver.rectified and not arguments.whole_cones:
        print(f'patch: the patch with cubes fails on other patterns ({failures[0]}), taking whole cones')
        arguments.whole_cones = True
        return derive(arguments)
    if failures:
        raise PatchError('the patch fails its own check:\n  ' + '\n  '.join(failures))

    # REPORT
    print(f'patch: {len(points_released)} points in the release, {len(points_changed)} in the changed netlist')
    for key in changed_points:
        how = 'old function with a cube' if key in deriver.rectified else 'whole cone'
        print(f'patch: changed {key} ({how})')
    for key in new_registers:
        print(f'patch: new {key}')
    print(f'patch: {len(deriver.gates)} gates, {len(deriver.flops)} flops, {len(deriver.inputs)} inputs, '
          f'{len(outputs)} outputs')
    for net, (port, role) in sorted(deriver.inputs.items(), key=lambda item: item[1]):
        print(f'patch: input {port} <- {net} ({role})')
    for port, entry in outputs.items():
        print(f'patch: output {port} -> {entry["instance"]}.{entry["pin"]}')


def write_patch(module, deriver, outputs):
    lines = []
    ports = [port for port, _ in sorted(deriver.inputs.values())] + list(outputs)
    lines.append(f'module {module} (')
    lines.append(',\n'.join('    ' + port for port in ports))
    lines.append(');')
    lines.append('')
    for port, role in sorted(deriver.inputs.values()):
        lines.append(f'input  wire {port};')
    for port in outputs:
        lines.append(f'output wire {port};')
    lines.append('')
    for flop in deriver.flops:
        lines.append(f'reg  {flop["reg"]};')
    for net, _, _ in deriver.gates:
        lines.append(f'wire {net};')
    lines.append('')
    for net, expression, source in deriver.gates:
        lines.append(f'assign {net} = {expression};' + (f'  // {source}' if source else ''))
    for port, entry in outputs.items():
        lines.append(f'assign {port} = {entry["source"]};')
    for flop in deriver.flops:
        lines.append('')
        lines.append(f'always @(posedge {flop["clock_port"]} or negedge {flop["reset_port"]}) begin')
        lines.append(f'    if (!{flop["reset_port"]})')
        lines.append(f'        {flop["reg"]} <= 1\'b{flop["reset_value"]};')
        lines.append('    else')
        lines.append(f'        {flop["reg"]} <= {flop["d"]};')
        lines.append('end')
    lines.append('')
    lines.append('endmodule')
    return '\n'.join(lines) + '\n'


# VERIFICATION

def apply_patch(netlist, patch, record):
    """Adds the patch to a released netlist model and makes its reconnections."""
    net_of = {}
    for port, entry in record['inputs'].items():
        net_of[port] = entry['net']
    for port, entry in record['outputs'].items():
        net_of[port] = entry['port'] if 'port' in entry else 'patch/' + port
    for port, direction in patch.ports.items():
        if port not in net_of:
            raise PatchError(f'patch port {port} is not in the record')
    missing = set(net_of) - set(patch.ports)
    if missing:
        raise PatchError(f'record ports missing from the patch: {sorted(missing)}')

    def local(net):
        if net in ("1'b0", "1'b1"):
            return net
        return net_of.get(net, 'patch/' + net)

    register_of = {entry['reg']: entry['name'] for entry in record['registers']}
    placed = set()
    for instance in patch.instances.values():
        pins = {pin: local(net) for pin, net in instance.pins.items()}
        name = 'patch/' + instance.name
        for register, trial_name in register_of.items():
            q_nets = [net for pin, net in instance.pins.items() if pin in ('Q', 'Q_N')]
            if instance.name.startswith(register) or register in q_nets:
                name = trial_name
                placed.add(register)
        netlist.instances[name] = Instance(name, instance.master, pins)
    for net, tree in patch.assigns:
        names = {variable: local(variable) for variable in variables(tree)}
        netlist.assigns.append((local(net), rename(tree, names)))
    for flop in patch.flops:
        if flop['q'] not in register_of:
            raise PatchError(f'patch flop {flop["q"]} is not in the record')
        placed.add(flop['q'])
        netlist.flops.append({'q': local(flop['q']), 'd': local(flop['d']), 'clock': local(flop['clock']),
                              'reset': local(flop['reset']), 'value': flop['value'],
                              'register': register_of[flop['q']]})
    if placed != set(register_of):
        raise PatchError(f'patch flops not found in the patch: {sorted(set(register_of) - placed)}')

    for port, entry in record['outputs'].items():
        instance = netlist.instances.get(entry['instance'])
        if instance is None:
            raise PatchError(f'{entry["instance"]} is not in the release')
        if 'port' in entry:
            instance.pins.pop(entry['pin'], None)
        else:
            instance.pins[entry['pin']] = 'patch/' + port


def rename_spares(netlist, used_path):
    """Gives the spare flops that the assignment used the names of their registers."""
    with open(used_path) as handle:
        for line in handle:
            match = re.match(r'(spare_\S+) .* register (\S+)$', line.strip())
            if not match:
                continue
            spare, register = match.groups()
            if spare not in netlist.instances:
                raise PatchError(f'used spare {spare} is not in the netlist')
            instance = netlist.instances.pop(spare)
            instance.name = register
            netlist.instances[register] = instance


def check(record, patch_path, liberty, seed, patterns, released_path=None, changed_path=None, used_path=None):
    """Differences between the patched release and the changed netlist on one set of patterns."""
    cells = read_liberty(liberty)
    released_netlist = read_verilog(released_path or record['released'], cells)
    changed_netlist = read_verilog(changed_path or record['changed'], cells)
    if used_path:
        rename_spares(released_netlist, used_path)
    else:
        apply_patch(released_netlist, read_verilog(patch_path, cells), record)
    patched = Model(released_netlist, cells, seed, patterns)
    changed = Model(changed_netlist, cells, seed, patterns)
    patched.build()
    changed.build()
    skipped = record['skipped_outputs']
    points_patched = patched.points(skipped)
    points_changed = changed.points(skipped)

    failures = []
    for key in sorted(set(points_patched) | set(points_changed)):
        if key not in points_changed:
            failures.append(f'{key}: only in the patched release')
        elif key not in points_patched:
            failures.append(f'{key}: missing from the patched release')
        elif points_patched[key] != points_changed[key]:
            differ = bin(points_patched[key] ^ points_changed[key]).count('1')
            failures.append(f'{key}: differs in {differ} of {patterns} patterns')
    common = [name for name in changed.registers if name in patched.registers]
    failures.extend(register_checks(patched, changed, common))
    for flop in released_netlist.flops:
        name = flop['register']
        clock_a = patched.trace_clock(flop['clock'])
        clock_b = changed.trace_clock(changed.registers[name].pins[changed.clock_pin(name)])
        if clock_a['source'] != clock_b['source'] or clock_a['inverted'] != clock_b['inverted']:
            failures.append(f'{name}: clock {clock_a["source"]} in the patched release, {clock_b["source"]} now')
        reset_b = changed.reset(name)
        if patched.value(flop['reset']) != changed.value(reset_b['net']) or flop['value'] != reset_b['value']:
            failures.append(f'{name}: reset differs')
    for net in sorted(patched.undriven):
        failures.append(f'net {net} of the patched release is undriven')
    return len(points_changed), failures


def verify(arguments):
    with open(arguments.json) as handle:
        record = json.load(handle)
    if bool(arguments.patch) == bool(arguments.netlist):
        raise PatchError('verify takes either --patch or --netlist with --used')
    if arguments.netlist and not arguments.used:
        raise PatchError('--netlist needs --used, the spares that the assignment used')
    count, failures = check(record, arguments.patch, arguments.liberty, arguments.seed, arguments.patterns,
                            arguments.netlist or arguments.released, arguments.changed, arguments.used)
    print(f'verify: {count} points compared on {arguments.patterns} patterns (seed {arguments.seed})')
    for failure in failures:
        print(f'verify: FAIL {failure}')
    if failures:
        print(f'verify: FAILED, {len(failures)} differences')
        return 1
    print('verify: PASSED')
    return 0


# SPARE ASSIGNMENT

SPARE_MASTER = {'sg13g2_dfrbp_1': 'sg13g2_sdfrbp_1'}


def def_to_name(text):
    return re.sub(r'\\(.)', r'\1', text)


def read_def(path, wanted_nets, wanted_components):
    """Places of every component and port, and the pins of the nets asked for or on the components asked for."""
    components = {}
    ports = {}
    nets = {}
    scale = 1000.0
    section = None
    current = None
    collecting = False
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if text.startswith('UNITS DISTANCE MICRONS'):
                scale = float(text.split()[3])
            elif text.startswith('COMPONENTS '):
                section = 'components'
            elif text.startswith('PINS '):
                section = 'pins'
            elif text.startswith('NETS '):
                section = 'nets'
            elif text.startswith('END '):
                section = None
                collecting = False
            elif section == 'components' and text.startswith('- '):
                match = re.match(r'- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)', text)
                if match:
                    name = def_to_name(match.group(1))
                    components[name] = (match.group(2), int(match.group(3)) / scale, int(match.group(4)) / scale)
            elif section == 'pins':
                if text.startswith('- '):
                    match = re.match(r'- (\S+) \+ NET (\S+)', text)
                    current = def_to_name(match.group(1)) if match else None
                    if current:
                        ports[current] = None
                match = re.search(r'\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)', text)
                if match and current:
                    ports[current] = (int(match.group(1)) / scale, int(match.group(2)) / scale)
            elif section == 'nets':
                if text.startswith('- '):
                    name = def_to_name(text.split()[1])
                    current = {'name': name, 'pins': []}
                    collecting = True
                    text = text.split(None, 2)[2] if len(text.split(None, 2)) > 2 else ''
                if collecting:
                    cut = min([index for index in (text.find('+'), text.find(';')) if index >= 0], default=-1)
                    part = text if cut < 0 else text[:cut]
                    for component, pin in re.findall(r'\(\s*(\S+)\s+(\S+)\s*\)', part):
                        current['pins'].append((def_to_name(component), def_to_name(pin)))
                    if cut >= 0:
                        collecting = False
                        pins = current['pins']
                        if current['name'] in wanted_nets or any(component in wanted_components
                                                                 for component, _ in pins):
                            nets[current['name']] = pins
    return components, ports, nets


def read_spares(path):
    spares = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.split('#')[0].strip()
            if not line:
                continue
            fields = line.split()
            if len(fields) != 6:
                raise PatchError(f'{path}:{number}: expected name master x_um y_um cluster domain')
            name, master, x, y, cluster, domain = fields
            if not name.startswith('spare_'):
                raise PatchError(f'{path}:{number}: spare {name} does not begin with spare_')
            spares.append({'name': name, 'master': master, 'x': float(x), 'y': float(y),
                           'cluster': cluster, 'domain': domain})
    return spares


def centroid(points):
    if not points:
        return None
    return (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))


def tcl_word(text):
    if re.fullmatch(r'[A-Za-z0-9_.:/\[\]\\$-]+', text) and '[' not in text and '$' not in text:
        return text
    return '{' + text + '}'


def assign(arguments):
    with open(arguments.json) as handle:
        record = json.load(handle)
    cells = read_liberty(arguments.liberty)
    mapped = read_verilog(arguments.mapped, cells)
    spares = read_spares(arguments.spares)

    # NETS OF THE PATCH
    alias = {}

    def root(net):
        while net in alias:
            net = alias[net]
        return net

    for net, tree in mapped.assigns:
        if tree[0] != 'var':
            raise PatchError(f'{arguments.mapped}: assign of {net} is logic, not a connection')
        alias[root(net)] = root(tree[1])
    inputs = record['inputs']
    outputs = record['outputs']
    new_nets = {}

    def physical(net):
        net = root(net)
        if net in inputs:
            return ('released', inputs[net]['def_net'])
        if net in outputs and 'port' in outputs[net]:
            return ('released', outputs[net]['def_net'])
        if net in ("1'b0", "1'b1"):
            raise PatchError(f'{arguments.mapped}: constant on a patch cell, and spares carry no tie cells')
        if net not in new_nets:
            new_nets[net] = 'eco_' + sanitize(net if net in outputs else 'net_' + net)
        return ('new', new_nets[net])

    flops = {entry['reg']: entry for entry in record['registers']}
    patch_cells = []
    for instance in mapped.instances.values():
        cell = cells[instance.master]
        entry = {'name': instance.name, 'master': SPARE_MASTER.get(instance.master, instance.master),
                 'pins': {}, 'flop': None}
        if cell.kind == 'ff':
            matches = [flop for register, flop in flops.items()
                       if instance.name.startswith(register) or instance.pins.get('Q') == register]
            if len(matches) != 1:
                raise PatchError(f'{instance.name}: not one register of the record')
            entry['flop'] = matches[0]
        elif cell.kind != 'logic':
            raise PatchError(f'{instance.name}: {instance.master} is not a spare type')
        for pin, net in instance.pins.items():
            direction = cell.pins[pin].direction
            if entry['flop'] and pin in ('CLK', 'RESET_B'):
                continue
            entry['pins'][pin] = (direction, physical(net), root(net))
        patch_cells.append(entry)

    # PLACES
    released_nets = {where[1] for entry in patch_cells for _, where, _ in entry['pins'].values()
                     if where[0] == 'released'}
    targets = {def_to_name(entry['def_instance']) for entry in outputs.values()}
    spare_names = {spare['name'] for spare in spares}
    for flop in record['registers']:
        released_nets.update(flop['clock_nets'])
        released_nets.update(flop['reset_nets'])
    components, ports, nets = read_def(arguments.def_file, {def_to_name(net) for net in released_nets},
                                       spare_names | targets)

    def driver_place(def_net):
        name = def_to_name(def_net)
        for component, pin in nets.get(name, []):
            if component == 'PIN':
                if ports.get(pin):
                    return ports[pin]
                continue
            master = components.get(component, (None,))[0]
            cell = cells.get(master)
            if cell and pin in cell.pins and cell.pins[pin].direction == 'output':
                return components[component][1:]
        raise PatchError(f'no driver of net {name} in the DEF')

    anchors = {}
    for entry in patch_cells:
        points = []
        for direction, where, net in entry['pins'].values():
            if where[0] == 'released' and direction == 'input':
                points.append(driver_place(where[1]))
            elif where[0] == 'released':
                points.append(ports[where[1]] if ports.get(where[1]) else driver_place(where[1]))
            elif net in outputs:
                component = components.get(def_to_name(outputs[net]['def_instance']))
                if component is None:
                    raise PatchError(f'{outputs[net]["instance"]} is not in the DEF')
                points.append(component[1:])
        anchors[entry['name']] = points
    neighbours = {}
    for entry in patch_cells:
        for _, where, net in entry['pins'].values():
            if where[0] == 'new':
                neighbours.setdefault(net, []).append(entry['name'])

    # IDEAL PLACES
    # Each cell goes to the mean of the released pins it joins and of the patch cells that it
    # shares a net with, found by repeated averaging as in a quadratic placement.
    def joined(entry):
        return [other for _, where, net in entry['pins'].values() if where[0] == 'new'
                for other in neighbours.get(net, []) if other != entry['name']]

    everything = [point for points in anchors.values() for point in points]
    if not everything:
        raise PatchError('the patch joins no released pin')
    ideal = {entry['name']: centroid(anchors[entry['name']]) or centroid(everything) for entry in patch_cells}
    for _ in range(50):
        for entry in patch_cells:
            ideal[entry['name']] = centroid(anchors[entry['name']] + [ideal[other] for other in joined(entry)])

    # CHOICE
    free = {}
    for spare in spares:
        free.setdefault(spare['master'], []).append(spare)
    chosen = {}
    order = sorted(patch_cells, key=lambda entry: (entry['flop'] is None, -len(anchors[entry['name']]),
                                                   entry['name']))
    for entry in order:
        target = ideal[entry['name']]
        candidates = free.get(entry['master'], [])
        if entry['flop']:
            same = [spare for spare in candidates if spare['domain'] == entry['flop']['clock_domain']]
            candidates = same or candidates
        if not candidates:
            raise PatchError(f'no free spare {entry["master"]} for {entry["name"]}')
        spare = min(candidates, key=lambda spare: (abs(spare['x'] - target[0]) + abs(spare['y'] - target[1]),
                                                   spare['name']))
        free[entry['master']].remove(spare)
        chosen[entry['name']] = spare
    logic = {}
    for entry in patch_cells:
        points = anchors[entry['name']] + [(chosen[other]['x'], chosen[other]['y']) for other in joined(entry)]
        logic[entry['name']] = centroid(points)
    chosen = {name: (spare, logic[name]) for name, spare in chosen.items()}

    # RECONNECTION SCRIPT
    spare_nets = {}
    for name, pins in nets.items():
        for component, pin in pins:
            if component in spare_names:
                spare_nets[(component, pin)] = name
    touched = set()
    lines = []
    report = []
    lines.append('set block [ord::get_db_block]')
    lines.append('set patch_touched [dict create]')
    lines.append('')
    lines.append('proc patch_pin {instance pin} {')
    lines.append('    set inst [$::block findInst $instance]')
    lines.append('    if {$inst eq "NULL"} { error "patch: no instance $instance" }')
    lines.append('    set iterm [$inst findITerm $pin]')
    lines.append('    if {$iterm eq "NULL"} { error "patch: no pin $pin on $instance" }')
    lines.append('    return $iterm')
    lines.append('}')
    lines.append('')
    lines.append('proc patch_disconnect {instance pin} {')
    lines.append('    set iterm [patch_pin $instance $pin]')
    lines.append('    set old [$iterm getNet]')
    lines.append('    if {$old ne "NULL"} {')
    lines.append('        dict set ::patch_touched [$old getName] 1')
    lines.append('        $iterm disconnect')
    lines.append('    }')
    lines.append('    return $iterm')
    lines.append('}')
    lines.append('')
    lines.append('proc patch_connect {instance pin net_name} {')
    lines.append('    if {[info exists ::patch_net($net_name)]} { set net_name $::patch_net($net_name) }')
    lines.append('    set net [$::block findNet $net_name]')
    lines.append('    if {$net eq "NULL"} { error "patch: no net $net_name" }')
    lines.append('    set iterm [patch_disconnect $instance $pin]')
    lines.append('    $iterm connect $net')
    lines.append('    dict set ::patch_touched $net_name 1')
    lines.append('}')
    lines.append('')
    lines.append('# CLOCK LEAVES')
    lines.append('# A patch flop whose clock differs from the one its spare has is connected to the net that')
    lines.append('# eco_clock_leaf returns for its clock source. The layout session must define it, because')
    lines.append('# the leaf depends on the built clock tree.')
    lines.append('if {[info procs eco_clock_leaf] eq ""} {')
    lines.append('    proc eco_clock_leaf {source instance} {')
    lines.append('        error "patch: eco_clock_leaf is not defined (clock $source for $instance)"')
    lines.append('    }')
    lines.append('}')
    lines.append('')
    lines.append('# SPARE OUTPUTS')
    lines.append('# An output that already drives a net (a spare flop in a scan chain) keeps it, and the patch')
    lines.append('# reads that net in place of a new one.')
    lines.append('proc patch_output {instance pin net_name} {')
    lines.append('    set iterm [patch_pin $instance $pin]')
    lines.append('    set old [$iterm getNet]')
    lines.append('    if {$old ne "NULL"} {')
    lines.append('        set ::patch_net($net_name) [$old getName]')
    lines.append('    } else {')
    lines.append('        set net [odb::dbNet_create $::block $net_name]')
    lines.append('        if {$net eq "NULL"} { error "patch: net $net_name exists" }')
    lines.append('        $iterm connect $net')
    lines.append('        set ::patch_net($net_name) $net_name')
    lines.append('    }')
    lines.append('    dict set ::patch_touched $::patch_net($net_name) 1')
    lines.append('}')
    lines.append('')
    for entry in patch_cells:
        spare = chosen[entry['name']][0]
        for pin, (direction, where, net) in sorted(entry['pins'].items()):
            if direction != 'output':
                continue
            if where[0] == 'new':
                lines.append(f'patch_output {tcl_word(spare["name"])} {tcl_word(pin)} {tcl_word(where[1])}')
                touched.add(spare_nets.get((spare['name'], pin), where[1]))
            else:
                lines.append(f'patch_connect {tcl_word(spare["name"])} {tcl_word(pin)} {tcl_word(where[1])}')
                touched.add(def_to_name(where[1]))
    lines.append('')
    old_drivers = [entry for entry in outputs.values() if 'port' in entry]
    if old_drivers:
        lines.append('# OLD DRIVERS')
        for entry in old_drivers:
            lines.append(f'patch_disconnect {tcl_word(entry["def_instance"])} {tcl_word(entry["pin"])}')
        lines.append('')
    lines.append('# SPARE INPUTS')
    for entry in patch_cells:
        spare, target = chosen[entry['name']]
        distance = abs(spare['x'] - target[0]) + abs(spare['y'] - target[1])
        clock_note = '-'
        for pin, (direction, where, net) in sorted(entry['pins'].items()):
            if direction == 'output':
                continue
            lines.append(f'patch_connect {tcl_word(spare["name"])} {tcl_word(pin)} {tcl_word(where[1])}')
            touched.add(def_to_name(where[1]) if where[0] == 'released' else where[1])
            if (spare['name'], pin) in spare_nets:
                touched.add(spare_nets[(spare['name'], pin)])
        flop = entry['flop']
        if flop:
            base_clock = spare_nets.get((spare['name'], 'CLK'))
            if base_clock is not None:
                clock_kept = base_clock in {def_to_name(net) for net in flop['clock_nets']}
            else:
                clock_kept = flop['clock_kind'] == 'port' and spare['domain'] == flop['clock_source']
            if clock_kept:
                clock_note = f'{flop["clock_source"]} (spare already on it)'
            else:
                lines.append(f'patch_connect {tcl_word(spare["name"])} CLK '
                             f'[eco_clock_leaf {tcl_word(flop["clock_source"])} {tcl_word(spare["name"])}]')
                clock_note = f'{flop["clock_source"]} (leaf from eco_clock_leaf)'
            base_reset = spare_nets.get((spare['name'], 'RESET_B'))
            if base_reset is None or base_reset not in {def_to_name(net) for net in flop['reset_nets']}:
                lines.append(f'patch_connect {tcl_word(spare["name"])} RESET_B {tcl_word(flop["reset_net"])}')
                touched.add(def_to_name(flop['reset_net']))
                if base_reset:
                    touched.add(base_reset)
            clock_note += f', reset {flop["reset_net"]} value {flop["reset_value"]}, register {flop["name"]}'
        report.append((spare['name'], spare['master'], spare['cluster'], entry['name'], spare['x'], spare['y'],
                       target[0], target[1], distance, clock_note))
    lines.append('')
    lines.append('# CHANGED PINS')
    for port, entry in outputs.items():
        where = physical(port)
        if 'port' not in entry:
            lines.append(f'patch_connect {tcl_word(entry["def_instance"])} {tcl_word(entry["pin"])} '
                         f'{tcl_word(where[1])}')
        touched.add(def_to_name(where[1]))
        for name, pins in nets.items():
            if (def_to_name(entry['def_instance']), entry['pin']) in pins:
                touched.add(name)
    lines.append('')
    lines.append('# TOUCHED NETS')
    lines.append('if {![info exists patch_touched_file]} { set patch_touched_file touched_nets.txt }')
    lines.append('set stream [open $patch_touched_file w]')
    lines.append('puts $stream [join [lsort [dict keys $patch_touched]] "\\n"]')
    lines.append('close $stream')
    with open(arguments.tcl, 'w') as handle:
        handle.write('\n'.join(lines) + '\n')
    with open(arguments.nets, 'w') as handle:
        handle.write(''.join(net + '\n' for net in sorted(touched)))
    with open(arguments.used, 'w') as handle:
        handle.write('# spare master cluster patch_cell x_um y_um target_x_um target_y_um distance_um clock\n')
        for row in report:
            handle.write('{} {} {} {} {:.2f} {:.2f} {:.2f} {:.2f} {:.2f} {}\n'.format(*row))
    for row in report:
        print('assign: {} ({}, cluster {}) for {}, {:.1f} um from its logic, {}'.format(
            row[0], row[1], row[2], row[3], row[8], row[9]))
    print(f'assign: {len(report)} spares used, {len(touched)} nets touched')
    return 0


# COMMAND LINE

def default_liberty():
    platform = os.path.join(os.environ.get('FLOW_HOME', '/opt/orfs/flow'), 'platforms/ihp-sg13g2/lib')
    memories = os.path.join(os.environ.get('PDK_ROOT', '/opt/pdk'), 'ihp-sg13g2/libs.ref/sg13g2_sram/lib')
    files = [os.path.join(platform, 'sg13g2_stdcell_slow_1p08V_125C.lib')]
    for kind in ('256x32', '256x48', '256x64', '64x64'):
        files.append(os.path.join(memories, f'RM_IHPSG13_1P_{kind}_c2_bm_bist_slow_1p08V_125C.lib'))
    return files


def main():
    parser = argparse.ArgumentParser(prog='patch.py')
    commands = parser.add_subparsers(dest='command', required=True)

    command = commands.add_parser('derive')
    command.add_argument('--released', required=True)
    command.add_argument('--changed', required=True)
    command.add_argument('--verilog', required=True)
    command.add_argument('--json', required=True)
    command.add_argument('--module', default='bdet_patch')
    command.add_argument('--seed', type=int, default=1)
    command.add_argument('--skip-output', action='append', default=None)
    command.add_argument('--whole-cones', action='store_true')

    command = commands.add_parser('verify')
    command.add_argument('--patch')
    command.add_argument('--netlist')
    command.add_argument('--used')
    command.add_argument('--json', required=True)
    command.add_argument('--released')
    command.add_argument('--changed')
    command.add_argument('--seed', type=int, default=2)

    command = commands.add_parser('assign')
    command.add_argument('--mapped', required=True)
    command.add_argument('--json', required=True)
    command.add_argument('--spares', required=True)
    command.add_argument('--def', dest='def_file', required=True)
    command.add_argument('--used', required=True)
    command.add_argument('--tcl', required=True)
    command.add_argument('--nets', required=True)

    for command in commands.choices.values():
        command.add_argument('--liberty', action='append', default=None)
        command.add_argument('--patterns', type=int, default=32768)

    arguments = parser.parse_args()
    arguments.liberty = arguments.liberty or default_liberty()
    if arguments.patterns % 64:
        parser.error('--patterns must be a multiple of 64')
    try:
        if arguments.command == 'derive':
            # The scan outputs carry the chains' last flops in the release and are tied low by the RTL.
            arguments.skip_output = arguments.skip_output or [r'scan_out\[\d+\]']
            derive(arguments)
            return 0
        if arguments.command == 'verify':
            return verify(arguments)
        return assign(arguments)
    except (PatchError, OSError) as error:
        print(f'patch: error: {error}', file=sys.stderr)
        return 2


if __name__ == '__main__':
    sys.exit(main())
