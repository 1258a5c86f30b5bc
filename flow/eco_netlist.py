#!/usr/bin/env python3
import argparse
import gzip
import heapq
import json
import os
import random
import re
import sys
import time
from collections import defaultdict

SCAN_PINS = ('SI', 'SE')
CONSTANTS = ("1'b0", "1'b1")


class EcoError(Exception):
    pass


# liberty

LIBERTY_TOKEN = re.compile(
    r'([A-Za-z_][\w.]*)\s*\(([^)]*)\)\s*([{;])'
    r'|([A-Za-z_][\w.]*)\s*:\s*("[^"]*"|[^;{}]*?)\s*;'
    r'|(\})')
EXPRESSION_TOKEN = re.compile(r"[A-Za-z_][\w\[\]\.]*|[01]|[!'()*&+|^]")


def parse_expression(text):
    tokens = EXPRESSION_TOKEN.findall(text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        if position >= len(tokens):
            raise EcoError('cannot read expression "%s"' % text)
        position += 1
        return tokens[position - 1]

    def parse_or():
        node = parse_and()
        while peek() in ('+', '|'):
            take()
            node = ('or', node, parse_and())
        return node

    def parse_and():
        node = parse_xor()
        while True:
            token = peek()
            if token in ('*', '&'):
                take()
            elif token is None or token in ('+', '|', ')', '^', "'"):
                return node
            node = ('and', node, parse_xor())

    def parse_xor():
        node = parse_unary()
        while peek() == '^':
            take()
            node = ('xor', node, parse_unary())
        return node

    def parse_unary():
        token = take()
        if token == '!':
            node = ('not', parse_unary())
        elif token == '(':
            node = parse_or()
            if take() != ')':
                raise EcoError('unbalanced expression "%s"' % text)
        elif token in ('0', '1'):
            node = ('const', int(token))
        elif re.match(r'[A-Za-z_]', token):
            node = ('var', token)
        else:
            raise EcoError('cannot read expression "%s"' % text)
        while peek() == "'":
            take()
            node = ('not', node)
        return node

    node = parse_or()
    if position != len(tokens):
        raise EcoError('cannot read expression "%s"' % text)
    return node


def expression_variables(node, found=None):
    found = set() if found is None else found
    if node[0] == 'var':
        found.add(node[1])
    for child in node[1:]:
        if isinstance(child, tuple):
            expression_variables(child, found)
    return found


def python_source(node, index):
    kind = node[0]
    if kind == 'var':
        return 'a%d' % index[node[1]]
    if kind == 'const':
        return 'M' if node[1] else '0'
    if kind == 'not':
        return '(M ^ %s)' % python_source(node[1], index)
    operator = {'and': '&', 'or': '|', 'xor': '^'}[kind]
    return '(%s %s %s)' % (python_source(node[1], index), operator, python_source(node[2], index))


class Function:
    """a boolean expression compiled for bit-parallel evaluation on Python ints"""

    def __init__(self, text):
        node = parse_expression(text)
        self.inputs = sorted(expression_variables(node))
        index = {name: k for k, name in enumerate(self.inputs)}
        arguments = ''.join(', a%d' % k for k in range(len(self.inputs)))
        self.evaluate = eval('lambda M%s: %s' % (arguments, python_source(node, index)))
        self._truth = None

    def truth_table(self):
        if self._truth is None:
            count = len(self.inputs)
            rows = 1 << count
            mask = (1 << rows) - 1
            patterns = []
            for k in range(count):
                pattern = 0
                for row in range(rows):
                    if row >> k & 1:
                        pattern |= 1 << row
                patterns.append(pattern)
            self._truth = self.evaluate(mask, *patterns) & mask
        return self._truth


class Cell:
    def __init__(self, name):
        self.name = name
        self.direction = {}
        self.function_text = {}
        self.clock_attribute = set()
        self.ff = None
        self.latch = None
        self.statetable = False
        self.memory = False
        self.kind = None
        self.outputs = {}
        self.clock_pins = set()

    def pin_direction(self, pin):
        if pin in self.direction:
            return self.direction[pin]
        return self.direction.get(pin.split('[')[0])


def read_liberty(paths, boxes):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith('.gz') else open
        with opener(path, 'rt') as handle:
            text = handle.read()
        text = re.sub(r'/\*.*?\*/', ' ', text, flags=re.S).replace('\\\n', ' ')
        stack = []
        cell = None
        for match in LIBERTY_TOKEN.finditer(text):
            if match.group(6):
                if stack:
                    group = stack.pop()
                    if group[0] == 'cell':
                        cell = None
                continue
            if match.group(1):
                if match.group(3) == ';':
                    continue
                group = match.group(1)
                argument = match.group(2).strip().strip('"')
                if group == 'cell':
                    cell = Cell(argument)
                    if argument not in cells:
                        cells[argument] = cell
                    stack.append(('cell', argument))
                    continue
                if cell is not None:
                    if group == 'ff':
                        cell.ff = {'state': [name.strip() for name in argument.split(',')]}
                    elif group == 'latch':
                        cell.latch = {'state': [name.strip() for name in argument.split(',')]}
                    elif group == 'statetable':
                        cell.statetable = True
                    elif group == 'memory':
                        cell.memory = True
                stack.append((group, argument))
                continue
            if cell is None or not stack:
                continue
            name = match.group(4)
            value = match.group(5).strip().strip('"')
            group, argument = stack[-1]
            if group in ('pin', 'bus'):
                if name == 'direction':
                    cell.direction[argument] = value
                elif name == 'function':
                    cell.function_text[argument] = value
                elif name == 'clock' and value == 'true':
                    cell.clock_attribute.add(argument)
            elif group in ('ff', 'latch'):
                target = cell.ff if group == 'ff' else cell.latch
                target[name] = value
    for cell in cells.values():
        try:
            classify_cell(cell, cell.name in boxes)
        except EcoError as error:
            cell.kind = 'unknown'
            cell.problem = str(error)
    return cells


def classify_cell(cell, box):
    outputs = [pin for pin, direction in cell.direction.items() if direction == 'output']
    cell.clock_pins = set(cell.clock_attribute)
    if cell.ff is not None and not box:
        state, inverse = (cell.ff['state'] + [None, None])[:2]
        cell.kind = 'ff'
        if 'next_state' not in cell.ff or 'clocked_on' not in cell.ff:
            raise EcoError('%s: ff group without next_state or clocked_on' % cell.name)
        cell.clock_pins |= expression_variables(parse_expression(cell.ff['clocked_on']))
        polarity_of = {}
        for pin in outputs:
            if pin not in cell.function_text:
                raise EcoError('%s: output %s has no function' % (cell.name, pin))
            function = Function(cell.function_text[pin])
            values = []
            for state_value in (0, 1):
                assignment = {state: state_value}
                if inverse:
                    assignment[inverse] = 1 - state_value
                arguments = [assignment.get(name) for name in function.inputs]
                if None in arguments:
                    raise EcoError('%s: output %s is not a function of the state' % (cell.name, pin))
                values.append(function.evaluate(1, *arguments) & 1)
            if values[0] == values[1]:
                raise EcoError('%s: output %s does not follow the state' % (cell.name, pin))
            polarity_of[pin] = values[0]
        # the stored value is Q where the cell has one, else the complement of QN
        plain = [pin for pin in outputs if not pin.endswith('N')]
        if plain:
            cell.polarity = polarity_of[plain[0]]
        else:
            cell.polarity = polarity_of[outputs[0]] ^ 1
        cell.outputs = {pin: polarity_of[pin] ^ cell.polarity for pin in outputs}
        cell.next_state = Function(cell.ff['next_state'])
        cell.asynchronous = {}
        for attribute, level in (('clear', 0), ('preset', 1)):
            if attribute in cell.ff:
                name = 'clear' if level ^ cell.polarity == 0 else 'preset'
                cell.asynchronous[name] = Function(cell.ff[attribute])
        return
    if box or cell.latch is not None or cell.statetable or cell.memory or \
            any(pin not in cell.function_text for pin in outputs):
        cell.kind = 'box'
        if cell.latch is not None and 'enable' in cell.latch:
            cell.clock_pins |= expression_variables(parse_expression(cell.latch['enable']))
        return
    cell.kind = 'comb'
    cell.outputs = {pin: Function(cell.function_text[pin]) for pin in outputs}


# verilog netlists

VERILOG_TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*)|(\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+)|(\S)")


def constant_bits(text):
    match = re.match(r"(\d+)'([bBhHdDoO])([0-9a-fA-FxXzZ_]+)$", text)
    if not match:
        value, width = int(text), 32
    else:
        width = int(match.group(1))
        digits = match.group(3).replace('_', '')
        if re.search('[xXzZ]', digits):
            raise EcoError('unknown constant %s in the netlist' % text)
        value = int(digits, {'b': 2, 'h': 16, 'd': 10, 'o': 8}[match.group(2).lower()])
    return [CONSTANTS[value >> bit & 1] for bit in range(width - 1, -1, -1)]


class Netlist:
    def __init__(self, path, library):
        self.path = path
        self.library = library
        self.ports = []
        self.port_direction = {}
        self.ranges = {}
        self.cells = {}
        self.alias = {}
        self.port_net = {}
        self.module = None
        self.parse(path)
        self.build()

    # reading

    def parse(self, path):
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r'/\*.*?\*/', ' ', text, flags=re.S)
        text = re.sub(r'//[^\n]*', ' ', text)
        tokens = []
        for match in VERILOG_TOKEN.finditer(text):
            if match.group(1) is not None:
                tokens.append(('id', match.group(1)))
            elif match.group(2) is not None:
                tokens.append(('id', match.group(2)))
            elif match.group(3) is not None:
                tokens.append(('number', match.group(3)))
            else:
                tokens.append(('punct', match.group(4)))
        self.tokens = tokens
        self.position = 0
        if self.next_value() != 'module':
            raise EcoError('%s: no module' % path)
        self.module = self.next_value()
        self.expect('(')
        while self.peek_value() != ')':
            self.next_value()
        self.expect(')')
        self.expect(';')
        assigns = []
        while True:
            word = self.next_value()
            if word == 'endmodule':
                break
            if word in ('input', 'output', 'inout', 'wire'):
                bounds = self.read_range()
                names = [self.next_value()]
                while self.peek_value() == ',':
                    self.next_value()
                    names.append(self.next_value())
                self.expect(';')
                for name in names:
                    if bounds is not None:
                        self.ranges[name] = bounds
                    if word != 'wire':
                        self.ports.append((name, word, bounds))
                        for bit in self.expand(name):
                            self.port_direction[bit] = word
            elif word == 'assign':
                left = self.read_expression()
                self.expect('=')
                right = self.read_expression()
                self.expect(';')
                if len(left) != len(right):
                    raise EcoError('%s: assign of unequal widths' % path)
                assigns.extend(zip(left, right))
            else:
                master = word
                instance = self.next_value()
                if self.peek_value() == '#':
                    raise EcoError('%s: parameters on %s are not supported' % (path, instance))
                self.expect('(')
                connections = {}
                while self.peek_value() != ')':
                    self.expect('.')
                    pin = self.next_value()
                    self.expect('(')
                    bits = [] if self.peek_value() == ')' else self.read_expression()
                    self.expect(')')
                    if self.peek_value() == ',':
                        self.next_value()
                    connections[pin] = bits
                self.expect(')')
                self.expect(';')
                if instance in self.cells:
                    raise EcoError('%s: instance %s twice' % (path, instance))
                self.cells[instance] = [master, self.pin_bits(master, instance, connections)]
        for left, right in assigns:
            self.alias[left] = right
        del self.tokens

    def peek_value(self):
        return self.tokens[self.position][1] if self.position < len(self.tokens) else None

    def next_value(self):
        if self.position >= len(self.tokens):
            raise EcoError('%s: unexpected end' % self.path)
        self.position += 1
        return self.tokens[self.position - 1][1]

    def expect(self, value):
        found = self.next_value()
        if found != value:
            raise EcoError('%s: expected "%s", found "%s" near token %d' % (self.path, value, found, self.position))

    def read_range(self):
        if self.peek_value() != '[':
            return None
        self.next_value()
        high = int(self.next_value())
        self.expect(':')
        low = int(self.next_value())
        self.expect(']')
        return (high, low)

    def expand(self, name):
        if name not in self.ranges:
            return [name]
        high, low = self.ranges[name]
        step = -1 if high >= low else 1
        return ['%s[%d]' % (name, bit) for bit in range(high, low + step, step)]

    def read_expression(self):
        kind, value = self.tokens[self.position]
        if value == '{':
            self.next_value()
            bits = self.read_expression()
            while self.peek_value() == ',':
                self.next_value()
                bits.extend(self.read_expression())
            self.expect('}')
            return bits
        self.next_value()
        if kind == 'number':
            return constant_bits(value)
        if kind != 'id':
            raise EcoError('%s: unexpected "%s" in a connection' % (self.path, value))
        if self.peek_value() == '[':
            self.next_value()
            high = int(self.next_value())
            low = high
            if self.peek_value() == ':':
                self.next_value()
                low = int(self.next_value())
            self.expect(']')
            step = -1 if high >= low else 1
            return ['%s[%d]' % (value, bit) for bit in range(high, low + step, step)]
        return self.expand(value)

    def pin_bits(self, master, instance, connections):
        cell = self.library.get(master)
        if cell is None:
            raise EcoError('%s: no Liberty cell %s (instance %s)' % (self.path, master, instance))
        if cell.kind == 'unknown':
            raise EcoError('%s: instance %s of %s: %s' % (self.path, instance, master, cell.problem))
        pins = {}
        for pin, bits in connections.items():
            if not bits:
                continue
            if len(bits) == 1 and pin in cell.direction:
                pins[pin] = bits[0]
                continue
            width = len(bits)
            for offset, bit in enumerate(bits):
                pins['%s[%d]' % (pin, width - 1 - offset)] = bit
        return pins

    # connectivity

    def net(self, name):
        seen = 0
        while name in self.alias:
            name = self.alias[name]
            seen += 1
            if seen > 100:
                raise EcoError('%s: assign loop at %s' % (self.path, name))
        return name

    def build(self):
        library = self.library
        for instance, (master, pins) in self.cells.items():
            for pin in pins:
                pins[pin] = self.net(pins[pin])
        self.port_net = {bit: self.net(bit) for bit in self.port_direction}
        self.driver = {}
        self.sinks = defaultdict(list)
        for constant in CONSTANTS:
            self.driver[constant] = ('const', CONSTANTS.index(constant))
        for bit, direction in self.port_direction.items():
            net = self.port_net[bit]
            if direction == 'input':
                self.set_driver(net, ('port', bit))
            else:
                self.sinks[net].append(('port', bit))
        for instance, (master, pins) in self.cells.items():
            cell = library[master]
            for pin, net in pins.items():
                direction = cell.pin_direction(pin)
                if direction == 'output':
                    self.set_driver(net, ('cell', instance, pin))
                elif direction in ('input', 'inout'):
                    self.sinks[net].append(('cell', instance, pin))
                else:
                    raise EcoError('%s: pin %s of %s has no direction' % (self.path, pin, master))
        self.order_cells()

    def set_driver(self, net, driver):
        if net in self.driver and self.driver[net] != driver:
            raise EcoError('%s: net %s has two drivers (%s and %s)' % (self.path, net, self.driver[net], driver))
        self.driver[net] = driver

    def cell_kind(self, instance):
        return self.library[self.cells[instance][0]].kind

    def order_cells(self):
        library = self.library
        waiting = {}
        users = defaultdict(list)
        ready = []
        for instance, (master, pins) in self.cells.items():
            cell = library[master]
            if cell.kind != 'comb':
                continue
            count = 0
            for pin, net in pins.items():
                if cell.pin_direction(pin) != 'output':
                    driver = self.driver.get(net)
                    if driver and driver[0] == 'cell' and self.cell_kind(driver[1]) == 'comb':
                        count += 1
                        users[driver[1]].append(instance)
            waiting[instance] = count
            if count == 0:
                ready.append(instance)
        order = []
        while ready:
            instance = ready.pop()
            order.append(instance)
            for user in users[instance]:
                waiting[user] -= 1
                if waiting[user] == 0:
                    ready.append(user)
        if len(order) != len(waiting):
            stuck = sorted(name for name, count in waiting.items() if count > 0)[:5]
            raise EcoError('%s: combinational loop through %s' % (self.path, ', '.join(stuck)))
        self.order = order

    def registers(self):
        return [instance for instance, (master, pins) in self.cells.items() if self.library[master].kind == 'ff']


# simulation

class Model:
    """a netlist cut at its registers, macros and ports, ready for bit-parallel simulation"""

    def __init__(self, netlist, hold, unchecked_ports):
        self.netlist = netlist
        library = netlist.library
        self.boundary = []
        self.boundary_of = {}
        self.warnings = []
        for net, driver in netlist.driver.items():
            if driver[0] == 'const':
                name, invert = CONSTANTS[driver[1]], 0
            elif driver[0] == 'port':
                name, invert = driver[1], 0
            else:
                instance, pin = driver[1], driver[2]
                cell = library[netlist.cells[instance][0]]
                if cell.kind == 'comb':
                    continue
                if cell.kind == 'ff':
                    name, invert = instance, cell.outputs[pin]
                else:
                    name, invert = instance + '/' + pin, 0
            self.boundary.append((net, name, invert))
            self.boundary_of[net] = (name, invert)
        self.ops = []
        driven = set(netlist.driver)
        for instance in netlist.order:
            master, pins = netlist.cells[instance]
            cell = library[master]
            for pin, function in cell.outputs.items():
                if pin not in pins:
                    continue
                inputs = []
                for name in function.inputs:
                    net = pins.get(name)
                    if net is None:
                        raise EcoError('%s: input %s of %s is not connected' % (netlist.path, name, instance))
                    inputs.append(net)
                self.ops.append((pins[pin], function, inputs, instance))
        for net in netlist.sinks:
            if net not in driven:
                self.warnings.append('net %s has no driver and reads 0' % net)
                self.boundary.append((net, CONSTANTS[0], 0))
                self.boundary_of[net] = (CONSTANTS[0], 0)
                driven.add(net)
        self.driver_op = {net: (function, inputs) for net, function, inputs, instance in self.ops}
        self.endpoints = {}
        self.registers = {}
        for instance, (master, pins) in netlist.cells.items():
            cell = library[master]
            if cell.kind == 'ff':
                self.registers[instance] = master
                self.endpoints[instance] = ('next', instance)
                for name in cell.asynchronous:
                    self.endpoints['%s:%s' % (instance, name)] = (name, instance)
            elif cell.kind == 'box':
                for pin, net in pins.items():
                    if cell.pin_direction(pin) != 'output' and pin.split('[')[0] not in cell.clock_pins:
                        self.endpoints[instance + '/' + pin] = ('net', net)
        for bit, direction in netlist.port_direction.items():
            if direction != 'input' and bit.split('[')[0] not in unchecked_ports:
                self.endpoints[bit] = ('net', netlist.port_net[bit])

    def supports(self, bits):
        """net -> the boundary signals that its cone reaches, as a bit set"""
        support = {}
        for net, name, invert in self.boundary:
            if name in CONSTANTS:
                support[net] = 0
            else:
                if name not in bits:
                    bits[name] = 1 << len(bits)
                support[net] = bits[name]
        for net, function, inputs, instance in self.ops:
            value = 0
            for name in inputs:
                value |= support[name]
            support[net] = value
        return support

    def endpoint_supports(self, support):
        netlist = self.netlist
        result = {}
        for name, (kind, item) in self.endpoints.items():
            if kind == 'net':
                result[name] = support[item]
                continue
            master, pins = netlist.cells[item]
            cell = netlist.library[master]
            function = cell.next_state if kind == 'next' else cell.asynchronous[kind]
            value = 0
            for pin in function.inputs:
                if pin not in SCAN_PINS:
                    value |= support[pins[pin]]
            result[name] = value
        return result

    def simulate(self, stimulus):
        mask = stimulus.mask
        values = {}
        for net, name, invert in self.boundary:
            value = stimulus.value(name)
            values[net] = value ^ mask if invert else value
        for net, function, inputs, instance in self.ops:
            values[net] = function.evaluate(mask, *[values[name] for name in inputs])
        return values

    def endpoint_values(self, values, mask):
        netlist = self.netlist
        library = netlist.library
        result = {}
        for name, (kind, item) in self.endpoints.items():
            if kind == 'net':
                result[name] = values[item]
                continue
            master, pins = netlist.cells[item]
            cell = library[master]
            function = cell.next_state if kind == 'next' else cell.asynchronous[kind]
            arguments = []
            for pin in function.inputs:
                if pin not in pins:
                    raise EcoError('%s: pin %s of register %s is not connected' % (netlist.path, pin, item))
                arguments.append(values[pins[pin]])
            value = function.evaluate(mask, *arguments)
            if kind == 'next' and cell.polarity:
                value ^= mask
            result[name] = value
        return result


class Stimulus:
    """the same random vector for every boundary signal of a given name, in every netlist"""

    def __init__(self, seed, width, hold, hold_random=False):
        self.seed = seed
        self.width = width
        self.mask = (1 << width) - 1
        self.hold = hold
        self.hold_random = hold_random
        self.overlay = {}
        self.cache = {}

    def value(self, name):
        value = self.cache.get(name)
        if value is None:
            if name == CONSTANTS[0]:
                value = 0
            elif name == CONSTANTS[1]:
                value = self.mask
            elif name in self.hold and not self.hold_random:
                value = self.mask if self.hold[name] else 0
            else:
                value = random.Random('%s/%s' % (self.seed, name)).getrandbits(self.width)
                if name in self.overlay:
                    care, ones = self.overlay[name]
                    value = value & ~care | ones
            self.cache[name] = value
        return value


# rare values

def function_cubes(function, value):
    cache = function.__dict__.setdefault('_cubes', {})
    if value in cache:
        return cache[value]
    count = len(function.inputs)
    table = function.truth_table()
    rows = [row for row in range(1 << count) if (table >> row & 1) == value]
    inside = set(rows)
    covered = set()
    cubes = []
    for row in rows:
        if row in covered:
            continue
        fixed = list(range(count))
        for index in list(fixed):
            trial = [k for k in fixed if k != index]
            free = [k for k in range(count) if k not in trial]
            members = []
            for pattern in range(1 << len(free)):
                member = row
                for position, k in enumerate(free):
                    member = member & ~(1 << k) | ((pattern >> position & 1) << k)
                members.append(member)
            if all(member in inside for member in members):
                fixed = trial
        free = [k for k in range(count) if k not in fixed]
        for pattern in range(1 << len(free)):
            member = row
            for position, k in enumerate(free):
                member = member & ~(1 << k) | ((pattern >> position & 1) << k)
            covered.add(member)
        cubes.append(tuple((k, row >> k & 1) for k in fixed))
    cache[value] = cubes
    return cubes


class Abandon(Exception):
    pass


def justify(model, targets, hold, generator, budget):
    """a partial assignment of boundary signals that is meant to give each net of targets its value"""
    driver_op = model.driver_op
    boundary_of = model.boundary_of
    assignment = {}
    implied = {}
    trail = []
    steps = [budget]

    def visit(net, value):
        if net in implied:
            return implied[net] == value
        steps[0] -= 1
        if steps[0] < 0:
            raise Abandon()
        if net in boundary_of:
            name, invert = boundary_of[net]
            if name in CONSTANTS:
                return CONSTANTS.index(name) == value
            if name in hold:
                return hold[name] == value
            bit = value ^ invert
            if name in assignment:
                return assignment[name] == bit
            assignment[name] = bit
            trail.append(('name', name))
            implied[net] = value
            trail.append(('net', net))
            return True
        if net not in driver_op:
            return value == 0
        function, inputs = driver_op[net]
        cubes = list(function_cubes(function, value))
        generator.shuffle(cubes)
        cubes.sort(key=len)
        for cube in cubes[:6]:
            mark = len(trail)
            literals = list(cube)
            generator.shuffle(literals)
            if all(visit(inputs[index], bit) for index, bit in literals):
                implied[net] = value
                trail.append(('net', net))
                return True
            while len(trail) > mark:
                kind, item = trail.pop()
                if kind == 'name':
                    del assignment[item]
                else:
                    del implied[item]
        return False

    try:
        if all(visit(net, value) for net, value in targets):
            return assignment
    except Abandon:
        pass
    return None


class Miter:
    """two models side by side on shared boundary signals, nets named 1:NET and 2:NET"""

    def __init__(self, first, second):
        self.driver_op = {}
        self.boundary_of = {}
        self.order = {}
        for prefix, model in (('1:', first), ('2:', second)):
            for net, boundary in model.boundary_of.items():
                self.boundary_of[prefix + net] = boundary
            for net, function, inputs, instance in model.ops:
                self.driver_op[prefix + net] = (function, [prefix + name for name in inputs])
                self.order[prefix + net] = len(self.order)

    def add_gate(self, net, function, inputs):
        self.driver_op[net] = (function, inputs)
        self.order[net] = len(self.order)

    def evaluate(self, nets, stimulus):
        """values of nets, simulating their cones alone"""
        cone = set()
        stack = list(nets)
        while stack:
            net = stack.pop()
            if net in cone:
                continue
            cone.add(net)
            if net in self.driver_op:
                stack.extend(self.driver_op[net][1])
        mask = stimulus.mask
        values = {}
        for net in sorted(cone, key=lambda item: self.order.get(item, -1)):
            if net in self.boundary_of:
                name, invert = self.boundary_of[net]
                value = stimulus.value(name)
                values[net] = value ^ mask if invert else value
            elif net in self.driver_op:
                function, inputs = self.driver_op[net]
                values[net] = function.evaluate(mask, *[values[name] for name in inputs])
            else:
                values[net] = 0
        return [values[net] for net in nets]

    def distinguish(self, target, leaves, combine, hold, limit=20000):
        """('differs', input), ('equal', None) once proved, or ('open', None) past the conflict limit,
        for target against combine(leaf values)"""
        solver = Solver()
        literal = {}
        names = {}

        def name_literal(name):
            if name not in names:
                names[name] = solver.new_variable()
                if name in CONSTANTS:
                    solver.add([names[name] if name == CONSTANTS[1] else -names[name]])
                elif name in hold:
                    solver.add([names[name] if hold[name] else -names[name]])
            return names[name]

        stack = [target] + list(leaves)
        order = []
        while stack:
            net = stack.pop()
            if net in literal:
                continue
            if net in self.boundary_of:
                name, invert = self.boundary_of[net]
                literal[net] = -name_literal(name) if invert else name_literal(name)
            elif net in self.driver_op:
                literal[net] = solver.new_variable()
                order.append(net)
                stack.extend(self.driver_op[net][1])
            else:
                literal[net] = -name_literal(CONSTANTS[1])
        for net in order:
            function, inputs = self.driver_op[net]
            output = literal[net]
            for value in (0, 1):
                for cube in function_cubes(function, value):
                    clause = [-literal[inputs[index]] if bit else literal[inputs[index]] for index, bit in cube]
                    clause.append(output if value else -output)
                    solver.add(clause)
        combined = solver.new_variable()
        for row in range(1 << len(leaves)):
            clause = [-literal[leaf] if row >> k & 1 else literal[leaf] for k, leaf in enumerate(leaves)]
            clause.append(combined if combine(row) else -combined)
            solver.add(clause)
        solver.add([literal[target], combined])
        solver.add([-literal[target], -combined])
        result = solver.solve(limit)
        if result is None:
            return ('open', None)
        if result is False:
            return ('equal', None)
        return ('differs', {name: int(result[variable]) for name, variable in names.items()
                            if name not in CONSTANTS and name not in hold})


class Solver:
    """a small CDCL satisfiability solver: watched literals, first-UIP learning, activity order"""

    def __init__(self):
        self.count = 0
        self.clauses = []
        self.empty = False

    def new_variable(self):
        self.count += 1
        return self.count

    def add(self, clause):
        clause = list(dict.fromkeys(clause))
        if any(-literal in clause for literal in clause):
            return
        if not clause:
            self.empty = True
        self.clauses.append(clause)

    def solve(self, limit):
        """a model as a list of booleans indexed by variable, False if none exists, None past limit"""
        if self.empty:
            return False
        count = self.count
        value = [None] * (count + 1)
        level = [0] * (count + 1)
        reason = [None] * (count + 1)
        activity = [0.0] * (count + 1)
        phase = [False] * (count + 1)
        watches = defaultdict(list)
        trail = []
        limits = []
        units = []
        clauses = []
        for clause in self.clauses:
            if len(clause) == 1:
                units.append(clause[0])
            else:
                clauses.append(clause)
                watches[clause[0]].append(clause)
                watches[clause[1]].append(clause)

        def true(literal):
            assigned = value[abs(literal)]
            return None if assigned is None else assigned == (literal > 0)

        def assign(literal, cause):
            variable = abs(literal)
            value[variable] = literal > 0
            level[variable] = len(limits)
            reason[variable] = cause
            trail.append(literal)

        for literal in units:
            state = true(literal)
            if state is False:
                return False
            if state is None:
                assign(literal, None)
        head = 0

        def propagate():
            nonlocal head
            while head < len(trail):
                false_literal = -trail[head]
                head += 1
                watching = watches[false_literal]
                kept = []
                conflict = None
                position = 0
                while position < len(watching):
                    clause = watching[position]
                    position += 1
                    if conflict is not None:
                        kept.append(clause)
                        continue
                    if clause[0] == false_literal:
                        clause[0], clause[1] = clause[1], clause[0]
                    if true(clause[0]) is True:
                        kept.append(clause)
                        continue
                    for k in range(2, len(clause)):
                        if true(clause[k]) is not False:
                            clause[1], clause[k] = clause[k], clause[1]
                            watches[clause[1]].append(clause)
                            break
                    else:
                        kept.append(clause)
                        if true(clause[0]) is False:
                            conflict = clause
                        else:
                            assign(clause[0], clause)
                watches[false_literal] = kept
                if conflict is not None:
                    return conflict
            return None

        increment = 1.0
        conflicts = 0
        queue = [(0.0, variable) for variable in range(1, count + 1)]
        while True:
            conflict = propagate()
            if conflict is not None:
                conflicts += 1
                if not limits:
                    return False
                if conflicts > limit:
                    return None
                learned, back = self.analyze(conflict, trail, level, reason, activity, len(limits), increment)
                increment *= 1.05
                for literal in learned:
                    heapq.heappush(queue, (-activity[abs(literal)], abs(literal)))
                while len(limits) > back:
                    mark = limits.pop()
                    while len(trail) > mark:
                        variable = abs(trail.pop())
                        phase[variable] = value[variable]
                        value[variable] = None
                        reason[variable] = None
                        heapq.heappush(queue, (-activity[variable], variable))
                head = len(trail)
                if len(learned) == 1:
                    assign(learned[0], None)
                else:
                    watches[learned[0]].append(learned)
                    watches[learned[1]].append(learned)
                    assign(learned[0], learned)
                continue
            chosen = 0
            while queue:
                score, variable = heapq.heappop(queue)
                if value[variable] is None and -score == activity[variable]:
                    chosen = variable
                    break
            if chosen == 0:
                chosen = next((variable for variable in range(1, count + 1) if value[variable] is None), 0)
                if chosen == 0:
                    return value
                queue = [(-activity[variable], variable) for variable in range(1, count + 1) if value[variable] is None]
                heapq.heapify(queue)
            limits.append(len(trail))
            assign(chosen if phase[chosen] else -chosen, None)

    @staticmethod
    def analyze(conflict, trail, level, reason, activity, current, increment):
        seen = set()
        learned = []
        pending = 0
        clause = conflict
        position = len(trail) - 1
        pivot = None
        while True:
            for literal in clause:
                variable = abs(literal)
                if variable in seen or (pivot is not None and literal == pivot):
                    continue
                if level[variable] == 0:
                    continue
                seen.add(variable)
                activity[variable] += increment
                if level[variable] == current:
                    pending += 1
                else:
                    learned.append(literal)
            while abs(trail[position]) not in seen:
                position -= 1
            pivot = trail[position]
            position -= 1
            pending -= 1
            if pending == 0:
                break
            clause = reason[abs(pivot)]
        learned.insert(0, -pivot)
        if len(learned) == 1:
            return learned, 0
        deepest = max(range(1, len(learned)), key=lambda k: level[abs(learned[k])])
        learned[1], learned[deepest] = learned[deepest], learned[1]
        return learned, level[abs(learned[1])]


def enrich(stimulus, models, hold, rare_limit, repeats, capacity, log):
    """add vectors that give rarely seen values to the nets of every model"""
    generator = random.Random('%s/enrich' % stimulus.seed)
    columns = []
    targets = 0
    justified = 0
    for model in models:
        values = model.simulate(stimulus)
        seen = set()
        for net, value in values.items():
            if net not in model.driver_op or not model.driver_op[net][1]:
                continue
            ones = bin(value).count('1')
            if min(ones, stimulus.width - ones) >= rare_limit or value in seen:
                continue
            seen.add(value)
            targets += 1
            wanted = 1 if ones * 2 < stimulus.width else 0
            found = 0
            for attempt in range(3 * repeats):
                assignment = justify(model, [(net, wanted)], hold, generator, 4000)
                if assignment is None:
                    continue
                found += 1
                for column in columns:
                    if all(column.get(name, bit) == bit for name, bit in assignment.items()):
                        column.update(assignment)
                        break
                else:
                    if len(columns) < capacity:
                        columns.append(dict(assignment))
                if found == repeats:
                    break
            justified += found > 0
    width = stimulus.width
    overlay = defaultdict(lambda: [0, 0])
    for offset, column in enumerate(columns):
        bit = 1 << (width + offset)
        for name, value in column.items():
            overlay[name][0] |= bit
            if value:
                overlay[name][1] |= bit
    enriched = Stimulus(stimulus.seed, width + len(columns), hold, stimulus.hold_random)
    enriched.overlay = {name: tuple(pair) for name, pair in overlay.items()}
    log('vectors: %d random, %d more for %d rare nets (%d justified)' % (width, len(columns), targets, justified))
    return enriched


# structure

class Structure:
    """hash-consed gate structure shared by several netlists, blind to buffers, inverters, pin order,
    tied pins and cell choice"""

    def __init__(self):
        self.ids = {}
        self.negation = {}
        self.inverted = set()
        self.constant = {self.intern(('const', 0)): 0, self.intern(('const', 1)): 1}
        self.reduced = {}

    def intern(self, key):
        node = self.ids.get(key)
        if node is None:
            node = self.ids[key] = len(self.ids)
        return node

    def negate(self, node):
        if node in self.negation:
            return self.negation[node]
        if node in self.constant:
            inverse = self.intern(('const', 1 - self.constant[node]))
        else:
            inverse = self.intern(('not', node))
            self.inverted.add(inverse)
        self.negation[node] = inverse
        self.negation[inverse] = node
        return inverse

    def gate(self, table, children):
        bases = []
        descriptor = []
        for child in children:
            flip = 0
            if child in self.inverted:
                child, flip = self.negation[child], 1
            if child in self.constant:
                descriptor.append((self.constant[child] ^ flip, None))
            else:
                descriptor.append((flip, child))
                bases.append(child)
        unique = sorted(set(bases))
        rank = {base: position for position, base in enumerate(unique)}
        key = (table, len(children), tuple((flip, None if base is None else rank[base]) for flip, base in descriptor))
        result = self.reduced.get(key)
        if result is None:
            result = self.reduced[key] = reduce_table(table, key[2], len(unique))
        reduced, kept, invert = result
        kept_bases = tuple(unique[position] for position in kept)
        if not kept_bases:
            node = self.intern(('const', reduced & 1))
        elif len(kept_bases) == 1 and reduced == 2:
            node = kept_bases[0]
        else:
            node = self.intern(('gate', reduced, kept_bases))
        return self.negate(node) if invert else node

    def nodes(self, model):
        node = {}
        for net, name, invert in model.boundary:
            base = self.intern(('const', CONSTANTS.index(name)) if name in CONSTANTS else ('boundary', name))
            node[net] = self.negate(base) if invert else base
        for net, function, inputs, instance in model.ops:
            node[net] = self.gate(function.truth_table(), [node[name] for name in inputs])
        return node


def reduce_table(table, descriptor, count):
    """the truth table over the distinct live inputs, with the output taken positive at row 0"""
    reduced = 0
    for row in range(1 << count):
        old = 0
        for position, (flip, rank) in enumerate(descriptor):
            bit = flip if rank is None else (row >> rank & 1) ^ flip
            old |= bit << position
        reduced |= (table >> old & 1) << row
    kept = []
    for variable in range(count):
        depends = any((reduced >> row & 1) != (reduced >> (row ^ (1 << variable)) & 1) for row in range(1 << count))
        if depends:
            kept.append(variable)
    if len(kept) < count:
        smaller = 0
        for row in range(1 << len(kept)):
            old = 0
            for position, variable in enumerate(kept):
                old |= (row >> position & 1) << variable
            smaller |= (reduced >> old & 1) << row
        reduced = smaller
    invert = reduced & 1
    if invert:
        reduced ^= (1 << (1 << len(kept))) - 1
    return reduced, tuple(kept), invert


def symmetric_classes(function):
    """groups of input pins that may swap without changing the function"""
    count = len(function.inputs)
    table = function.truth_table()
    groups = []
    for index in range(count):
        for group in groups:
            first = group[0]
            swapped = 0
            for row in range(1 << count):
                a, b = row >> first & 1, row >> index & 1
                other = row & ~(1 << first) & ~(1 << index) | (b << first) | (a << index)
                swapped |= (table >> other & 1) << row
            if swapped == table:
                group.append(index)
                break
        else:
            groups.append([index])
    return [[function.inputs[index] for index in group] for group in groups]


# nets that data must not use

def clock_nets(model):
    netlist = model.netlist
    library = netlist.library
    stack = []
    for instance, (master, pins) in netlist.cells.items():
        cell = library[master]
        for pin, net in pins.items():
            if pin.split('[')[0] in cell.clock_pins and cell.pin_direction(pin) != 'output':
                stack.append(net)
    marked = set()
    while stack:
        net = stack.pop()
        if net in marked:
            continue
        marked.add(net)
        driver = netlist.driver.get(net)
        if driver and driver[0] == 'cell':
            master, pins = netlist.cells[driver[1]]
            cell = library[master]
            if cell.kind == 'comb':
                stack.extend(pins[pin] for pin in pins if cell.pin_direction(pin) != 'output')
    return {net for net in marked
            if not (netlist.driver.get(net, ('',))[0] == 'cell' and netlist.cell_kind(netlist.driver[net][1]) == 'ff')}


def scan_only_nets(model, unchecked_ports):
    netlist = model.netlist
    library = netlist.library
    scan_only = set()

    def sink_is_scan(sink):
        if sink[0] == 'port':
            return sink[1].split('[')[0] in unchecked_ports
        master, pins = netlist.cells[sink[1]]
        cell = library[master]
        if cell.kind == 'ff':
            return sink[2] in SCAN_PINS
        if cell.kind == 'comb':
            outputs = [pins[pin] for pin in cell.outputs if pin in pins]
            return bool(outputs) and all(net in scan_only for net in outputs)
        return False

    for instance in reversed(netlist.order):
        master, pins = netlist.cells[instance]
        for pin in library[master].outputs:
            net = pins.get(pin)
            if net is not None and netlist.sinks.get(net) and all(sink_is_scan(sink) for sink in netlist.sinks[net]):
                scan_only.add(net)
    return scan_only


# patch

class PatchBuilder:
    def __init__(self, start, reference, keys, nodes, supports, options):
        self.start = start
        self.reference = reference
        self.start_key, self.reference_key = keys
        self.start_node, self.reference_node = nodes
        self.start_support, self.reference_support = supports
        self.options = options
        self.library = start.netlist.library
        self.mask_pair = options['mask_pair']
        self.memo = {}
        self.how = {}
        self.cells = []
        self.created = {}
        self.new_nets = []
        self.reconnect = []
        self.locality = {}
        self.patterns = 0
        self.rewired = 0
        self.proofs = defaultdict(int)
        self.inverted_copy = {}
        self.miter = Miter(reference, start)

        excluded = clock_nets(start) | scan_only_nets(start, options['unchecked_ports'])
        self.excluded = excluded
        self.index = defaultdict(list)
        self.ties = {0: [], 1: []}
        netlist = start.netlist
        for net, key in self.start_key.items():
            driver = netlist.driver.get(net)
            if driver is None or net in CONSTANTS:
                continue
            if driver[0] == 'cell' and netlist.cell_kind(driver[1]) == 'comb' and net in excluded:
                continue
            if driver[0] == 'port' and net in excluded:
                continue
            constant = self.constant_value(key)
            if constant is not None:
                if driver[0] == 'cell' and not self.library[netlist.cells[driver[1]][0]].outputs[driver[2]].inputs:
                    self.ties[constant].append(net)
                continue
            self.index[key].append(net)
        for value in (0, 1):
            self.ties[value].sort()
        self.start_boundary = {}
        for net, name, invert in start.boundary:
            self.start_boundary.setdefault((name, invert), net)

    def constant_value(self, key):
        if key == (0, 0):
            return 0
        if key == self.mask_pair:
            return 1
        return None

    def complement(self, key):
        return (key[0] ^ self.mask_pair[0], key[1] ^ self.mask_pair[1])

    def new_net(self, key=None, support=0):
        name = '%s_net_%d' % (self.options['prefix'], len(self.new_nets) + 1)
        self.new_nets.append(name)
        if key is not None:
            self.start_key[name] = key
            self.start_support[name] = support
            if self.constant_value(key) is None:
                self.index[key].append(name)
        return name

    def matches(self, key, support):
        """start nets of this signature whose cones reach exactly these boundary signals"""
        return [net for net in self.index.get(key, ()) if self.start_support[net] == support]

    def differs(self, target, leaves, combine):
        """whether an input tells target (a reference net) from combine of the leaves (miter nets)"""
        status, found = self.miter.distinguish('1:' + target, leaves, combine, self.options['hold'])
        self.proofs[status] += 1
        return status == 'differs'

    def verified(self, net, candidates, node, complement=False):
        """the preferred candidate that no input tells apart from the reference net"""
        combine = (lambda bits: 1 - bits) if complement else (lambda bits: bits)
        for candidate in sorted(candidates, key=lambda item: self.rank(item, node)):
            if self.start_node.get(candidate) == node and not complement:
                return candidate
            if not self.differs(net, ['2:' + candidate], combine):
                return candidate
        return None

    def record_gate(self, net, function, inputs):
        self.miter.add_gate('2:' + net, function, ['2:' + name for name in inputs])

    def new_cell(self, master, register=False, name=None):
        if name is None:
            name = '%s_cell_%d' % (self.options['prefix'], sum(not cell['register'] for cell in self.cells) + 1)
        record = {'name': name, 'master': master, 'pins': {}, 'register': register}
        self.cells.append(record)
        return record

    # locality: start nets in the old cone of an endpoint, by distance from it

    def set_locality(self, nets):
        distance = {}
        frontier = list(nets)
        level = 0
        netlist = self.start.netlist
        while frontier and level < 64 and len(distance) < 20000:
            following = []
            for net in frontier:
                if net in distance:
                    continue
                distance[net] = level
                driver = netlist.driver.get(net)
                if driver and driver[0] == 'cell' and netlist.cell_kind(driver[1]) == 'comb':
                    master, pins = netlist.cells[driver[1]]
                    cell = self.library[master]
                    following.extend(pins[pin] for pin in pins if cell.pin_direction(pin) != 'output')
            frontier = following
            level += 1
        self.locality = distance

    def buffer_depth(self, net):
        netlist = self.start.netlist
        depth = 0
        while depth < 50:
            driver = netlist.driver.get(net)
            if not driver or driver[0] != 'cell' or netlist.cell_kind(driver[1]) != 'comb':
                break
            master, pins = netlist.cells[driver[1]]
            function = self.library[master].outputs[driver[2]]
            if len(function.inputs) != 1:
                break
            net = pins[function.inputs[0]]
            depth += 1
        return depth

    def on_port(self, net):
        netlist = self.start.netlist
        driver = netlist.driver.get(net)
        return bool(driver and driver[0] == 'port') or any(sink[0] == 'port' for sink in netlist.sinks.get(net, ()))

    def rank(self, net, node):
        # a port net that has a buffer copy is left to that buffer
        return (self.start_node.get(net) != node, self.locality.get(net, 1 << 20), self.on_port(net),
                self.buffer_depth(net), net)

    def best(self, candidates, node):
        return min(candidates, key=lambda net: self.rank(net, node))

    # reference nets to patched nets

    def boundary_net(self, net):
        """the patched net of a reference boundary signal, or None where it is not one"""
        boundary = self.reference.boundary_of.get(net)
        if boundary is None:
            return None
        name, invert = boundary
        if name in CONSTANTS:
            return self.tie(CONSTANTS.index(name), None)
        existing = self.start_boundary.get((name, invert))
        if existing is not None:
            self.how[net] = 'boundary'
            candidates = self.matches(self.reference_key[net], self.reference_support[net])
            return self.best(candidates, self.reference_node.get(net)) if candidates else existing
        driver = self.reference.netlist.driver[net]
        if driver[0] == 'cell' and self.reference.netlist.cell_kind(driver[1]) == 'ff':
            record = self.register(driver[1])
            self.how[net] = 'register'
            return record['pins'][driver[2]]
        raise EcoError('reference signal %s has no counterpart in the start netlist' % name)

    def tie(self, value, reference_master):
        if self.ties[value]:
            return self.ties[value][0]
        master = reference_master or self.options['tie'][value]
        record = self.new_cell(master)
        pin = next(iter(self.library[master].outputs))
        record['pins'][pin] = self.new_net(self.mask_pair if value else (0, 0), 0)
        self.record_gate(record['pins'][pin], self.library[master].outputs[pin], [])
        self.ties[value].append(record['pins'][pin])
        return record['pins'][pin]

    def register(self, instance):
        if instance in self.created:
            return self.created[instance]
        master, pins = self.reference.netlist.cells[instance]
        cell = self.library[master]
        record = self.new_cell(master, register=True, name=instance)
        self.created[instance] = record
        for pin in pins:
            if cell.pin_direction(pin) == 'output':
                record['pins'][pin] = self.new_net(self.reference_key.get(pins[pin]),
                                                   self.reference_support.get(pins[pin], 0))
                self.miter.boundary_of['2:' + record['pins'][pin]] = (instance, cell.outputs[pin])
        clock_pins = [pin for pin in pins if pin in cell.clock_pins]
        if len(clock_pins) != 1:
            raise EcoError('register %s has %d clock pins' % (instance, len(clock_pins)))
        record['clock_pin'] = clock_pins[0]
        record['clock'] = self.clock_root(pins[clock_pins[0]])
        record['reset'] = bool(cell.asynchronous)
        return record

    def clock_root(self, net):
        # found through the driving instance, because synthesis numbers its nets anew on every run
        reference = self.reference.netlist
        start = self.start.netlist
        for _ in range(50):
            driver = reference.driver.get(net)
            if driver is None:
                break
            if driver[0] == 'port':
                return start.port_net[driver[1]]
            if driver[0] == 'cell':
                instance, pin = driver[1], driver[2]
                if instance in start.cells and pin in start.cells[instance][1]:
                    return start.cells[instance][1][pin]
                master, pins = reference.cells[instance]
                function = self.library[master].outputs.get(pin)
                if function is None or len(function.inputs) != 1 or function.truth_table() != 2:
                    break
                net = pins[function.inputs[0]]
        raise EcoError('the clock net %s of the reference has no counterpart in the start netlist' % net)

    def reference_driver(self, net):
        driver = self.reference.netlist.driver.get(net)
        if driver is None or driver[0] != 'cell':
            raise EcoError('reference net %s has no gate driving it' % net)
        master, pins = self.reference.netlist.cells[driver[1]]
        return driver[1], driver[2], master, pins

    def settled(self, net):
        if net in self.memo or net in self.reference.boundary_of:
            return True
        key = self.reference_key[net]
        return self.constant_value(key) is not None or bool(self.matches(key, self.reference_support[net]))

    def decide(self, net):
        boundary = self.boundary_net(net)
        if boundary is not None:
            return ('net', boundary, self.how.get(net, 'tie'))
        key = self.reference_key[net]
        constant = self.constant_value(key)
        instance, pin, master, pins = self.reference_driver(net)
        if constant is not None:
            tie_master = master if not self.library[master].outputs[pin].inputs else None
            return ('net', self.tie(constant, tie_master), 'tie')
        support = self.reference_support[net]
        node = self.reference_node.get(net)
        chosen = self.verified(net, self.matches(key, support), node)
        if chosen is not None:
            return ('net', chosen, 'structure' if self.start_node.get(chosen) == node else 'signature')
        cell = self.library[master]
        inputs = [pins[name] for name in cell.outputs[pin].inputs]
        if not all(self.settled(item) for item in inputs):
            chosen = self.verified(net, self.matches(self.complement(key), support), None, complement=True)
            if chosen is not None:
                return ('inverter', chosen)
        return ('gate', instance, pin, master, pins, inputs)

    def resolve(self, root):
        stack = [root]
        decisions = {}
        while stack:
            net = stack[-1]
            if net in self.memo:
                stack.pop()
                continue
            decision = decisions.get(net)
            if decision is None:
                decision = decisions[net] = self.decide(net)
            if decision[0] == 'net':
                self.memo[net] = decision[1]
                self.how.setdefault(net, decision[2])
                stack.pop()
            elif decision[0] == 'inverter':
                record = self.new_cell(self.options['inverter'])
                function = self.library[self.options['inverter']].outputs
                output = next(iter(function))
                record['pins'][function[output].inputs[0]] = decision[1]
                record['pins'][output] = self.new_net(self.reference_key[net], self.reference_support[net])
                self.record_gate(record['pins'][output], function[output], [decision[1]])
                self.memo[net] = record['pins'][output]
                self.how[net] = 'inverter'
                stack.pop()
            else:
                instance, pin, master, pins, inputs = decision[1:]
                waiting = [item for item in inputs if item not in self.memo]
                if waiting:
                    stack.extend(waiting)
                    continue
                record = self.created.get(instance)
                if record is None:
                    record = self.new_cell(master)
                    self.created[instance] = record
                    cell = self.library[master]
                    for name, item in pins.items():
                        if cell.pin_direction(name) != 'output':
                            record['pins'][name] = self.memo[item]
                record['pins'][pin] = self.new_net(self.reference_key[net], self.reference_support[net])
                function = self.library[master].outputs[pin]
                self.record_gate(record['pins'][pin], function, [record['pins'][name] for name in function.inputs])
                self.memo[net] = record['pins'][pin]
                self.how[net] = 'gate'
                stack.pop()
        return self.memo[root]

    # small patches on the old function

    def combined(self, key):
        return key[0] | key[1] << self.options['functional_width']

    def dry_cost(self, root, limit=400):
        """the gates that copying the reference cone of root would add"""
        counted = set()
        stack = [root]
        seen = set()
        while stack and len(counted) < limit:
            net = stack.pop()
            if net in seen or self.settled(net):
                continue
            seen.add(net)
            instance, pin, master, pins = self.reference_driver(net)
            counted.add(instance)
            stack.extend(pins[name] for name in self.library[master].outputs[pin].inputs)
        return len(counted)

    def candidates(self, target, old):
        found = {}
        full = self.combined(self.mask_pair)
        outside = ~self.reference_support[target]

        def offer(key, cost, source):
            signature = self.combined(key)
            if signature in (0, full) or self.source_support(source) & outside:
                return
            if signature not in found or cost < found[signature][0]:
                found[signature] = (cost, source)

        for net in self.new_nets:
            if net in self.start_key:
                offer(self.start_key[net], 0, ('start', net))
        reference = self.reference.netlist
        frontier, seen = [target], set()
        for level in range(8):
            following = []
            for net in frontier:
                if net in seen:
                    continue
                seen.add(net)
                if net != target:
                    cost = self.dry_cost(net, 3)
                    if cost <= 2:
                        offer(self.reference_key[net], cost, ('reference', net))
                driver = reference.driver.get(net)
                if driver and driver[0] == 'cell' and reference.cell_kind(driver[1]) == 'comb':
                    master, pins = reference.cells[driver[1]]
                    following.extend(pins[name] for name in self.library[master].outputs[driver[2]].inputs)
            frontier = following
        if old is not None:
            for net, distance in sorted(self.locality.items(), key=lambda item: item[1]):
                if distance <= 6 and net not in self.excluded and net in self.start_key:
                    offer(self.start_key[net], 0, ('start', net))
        ranked = sorted(found.items(), key=lambda item: item[1][0])
        return ranked[:self.options['candidates']]

    def source_support(self, source):
        kind, net = source
        return self.reference_support[net] if kind == 'reference' else self.start_support[net]

    def search(self, target, old, rejected):
        """the cheapest g(old, d) or h(x, y) equal to target, with d one candidate or a gate of two"""
        mask = self.combined(self.mask_pair)
        wanted = self.combined(self.reference_key[target])
        candidates = self.candidates(target, old)
        gates = self.options['two_input']
        best = None

        support = self.reference_support[target]
        old_support = self.start_support[old] if old is not None else 0

        def consider(cost, plan):
            nonlocal best
            if plan in rejected:
                return
            reached = 0
            for item in plan:
                if isinstance(item, tuple):
                    reached |= self.source_support(item)
            if plan[0] != 'gate':
                reached |= old_support
            if reached != support:
                return
            if best is None or cost < best[0]:
                best = (cost, plan)

        # one gate of two candidates, the old function among them
        pool = list(candidates)
        if old is not None:
            pool.insert(0, (self.combined(self.start_key[old]), (0, ('start', old))))
        for first in range(len(pool)):
            signature_a, (cost_a, source_a) = pool[first]
            for second in range(first + 1, len(pool)):
                signature_b, (cost_b, source_b) = pool[second]
                if 1 + cost_a + cost_b >= (best[0] if best else 1 << 20):
                    continue
                for master, evaluate in gates:
                    if evaluate(mask, signature_a, signature_b) == wanted:
                        consider(1 + cost_a + cost_b, ('gate', master, source_a, source_b))
        if old is None or (best and best[0] <= 1):
            return best

        # the old function and a second gate
        signature_old = self.combined(self.start_key[old])
        conditions = []
        for master, evaluate in gates:
            keep_low = ~(evaluate(mask, signature_old, 0) ^ wanted) & mask
            keep_high = ~(evaluate(mask, signature_old, mask) ^ wanted) & mask
            if keep_low | keep_high != mask:
                continue
            care = keep_low ^ keep_high
            conditions.append((master, keep_high & care, care))
        for master, required, care in conditions:
            for signature, (cost, source) in candidates:
                if (signature ^ mask ^ required) & care == 0:
                    consider(2 + cost, ('inverted', master, self.options['inverter'], source))
        for first in range(len(candidates)):
            signature_a, (cost_a, source_a) = candidates[first]
            for second in range(first + 1, len(candidates)):
                signature_b, (cost_b, source_b) = candidates[second]
                cost = 2 + cost_a + cost_b
                if best and cost >= best[0]:
                    continue
                for inner, evaluate in gates:
                    value = evaluate(mask, signature_a, signature_b)
                    for outer, required, care in conditions:
                        if (value ^ required) & care == 0:
                            consider(cost, ('nested', outer, inner, source_a, source_b))
                            break
        return best

    def source_net(self, source):
        kind, net = source
        return self.resolve(net) if kind == 'reference' else net

    def gate_from(self, master, inputs):
        function = next(iter(self.library[master].outputs.items()))
        pin, evaluate = function
        record = self.new_cell(master)
        keys = []
        support = 0
        for name, net in zip(evaluate.inputs, inputs):
            record['pins'][name] = net
            keys.append(self.start_key[net])
            support |= self.start_support[net]
        key = tuple(evaluate.evaluate(self.mask_pair[k], *[item[k] for item in keys]) for k in (0, 1))
        record['pins'][pin] = self.new_net(key, support)
        self.record_gate(record['pins'][pin], evaluate, inputs)
        self.patterns += 1
        return record['pins'][pin]

    def invert(self, net):
        if net not in self.inverted_copy:
            self.inverted_copy[net] = self.gate_from(self.options['inverter'], [net])
        return self.inverted_copy[net]

    def build(self, target, old, plan):
        kind = plan[0]
        if kind == 'gate':
            return self.gate_from(plan[1], [self.source_net(plan[2]), self.source_net(plan[3])])
        if kind == 'inverted':
            return self.gate_from(plan[1], [old, self.invert(self.source_net(plan[3]))])
        inner = self.gate_from(plan[2], [self.source_net(plan[3]), self.source_net(plan[4])])
        return self.gate_from(plan[1], [old, inner])

    def plan_differs(self, target, old, plan):
        gates = dict(self.options['two_input'])

        def leaf(source):
            return ('1:' if source[0] == 'reference' else '2:') + source[1]

        kind = plan[0]
        if kind == 'gate':
            leaves = [leaf(plan[2]), leaf(plan[3])]
            outer = gates[plan[1]]
            combine = lambda bits: outer(1, bits & 1, bits >> 1 & 1)
        elif kind == 'inverted':
            leaves = ['2:' + old, leaf(plan[3])]
            outer = gates[plan[1]]
            combine = lambda bits: outer(1, bits & 1, 1 ^ bits >> 1 & 1)
        else:
            leaves = ['2:' + old, leaf(plan[3]), leaf(plan[4])]
            outer, inner = gates[plan[1]], gates[plan[2]]
            combine = lambda bits: outer(1, bits & 1, inner(1, bits >> 1 & 1, bits >> 2 & 1))
        return self.differs(target, leaves, combine)

    def patch_net(self, target, old):
        """the patched net for a changed endpoint, from a small patch or from the reference cone"""
        if target in self.memo or self.settled(target):
            return self.resolve(target)
        copied = self.dry_cost(target)
        rejected = set()
        for attempt in range(8):
            found = self.search(target, old, rejected)
            if not found or found[0] >= copied:
                break
            if self.plan_differs(target, old, found[1]):
                rejected.add(found[1])
                continue
            net = self.build(target, old, found[1])
            if (self.start_key[net], self.start_support[net]) != (self.reference_key[target],
                                                                  self.reference_support[target]):
                raise EcoError('small patch for %s does not give the reference function' % target)
            self.memo[target] = net
            self.how[target] = 'pattern'
            return net
        return self.resolve(target)

    # endpoints

    def private_buffers(self, point, net):
        """move a reconnection back through buffers that serve this endpoint alone"""
        netlist = self.start.netlist
        while len(netlist.sinks.get(net, ())) == 1:
            driver = netlist.driver.get(net)
            if not driver or driver[0] != 'cell' or netlist.cell_kind(driver[1]) != 'comb':
                break
            master, pins = netlist.cells[driver[1]]
            function = self.library[master].outputs[driver[2]]
            if len(self.library[master].outputs) != 1 or len(function.inputs) != 1 or function.truth_table() != 2:
                break
            point = (driver[1], function.inputs[0])
            net = pins[function.inputs[0]]
        return point, net

    def private_gate(self, old, target):
        """the gate that drives old for this endpoint alone, where the reference drives target with
        a gate of the same function"""
        netlist = self.start.netlist
        if target in self.memo or self.settled(target) or len(netlist.sinks.get(old, ())) != 1:
            return None
        if any(old in record['pins'].values() for record in self.cells) or \
                any(change['net'] == old for change in self.reconnect):
            return None
        driver = netlist.driver.get(old)
        if not driver or driver[0] != 'cell' or netlist.cell_kind(driver[1]) != 'comb':
            return None
        master, pins = netlist.cells[driver[1]]
        cell = self.library[master]
        if any(pins.get(pin) in netlist.sinks for pin in cell.outputs if pin != driver[2]):
            return None
        function = cell.outputs[driver[2]]
        instance, pin, reference_master, reference_pins = self.reference_driver(target)
        reference_function = self.library[reference_master].outputs[pin]
        if function.inputs != reference_function.inputs or function.truth_table() != reference_function.truth_table():
            return None
        return driver[1], function, reference_pins

    def rewire_gate(self, old, target, found):
        """connect the inputs of the start gate as the reference gate has them"""
        instance, function, reference_pins = found
        pins = self.start.netlist.cells[instance][1]
        wanted = {pin: self.resolve(reference_pins[pin]) for pin in function.inputs}
        chosen = {}
        for group in symmetric_classes(function):
            nets = [wanted[pin] for pin in group]
            free = []
            for pin in group:
                if pins[pin] in nets:
                    nets.remove(pins[pin])
                    chosen[pin] = pins[pin]
                else:
                    free.append(pin)
            for pin, net in zip(free, nets):
                chosen[pin] = net
        for pin in function.inputs:
            if chosen[pin] != pins[pin]:
                self.reconnect.append({'inst': instance, 'pin': pin, 'net': chosen[pin]})
        key = self.start_key[old]
        if old in self.index.get(key, ()):
            self.index[key].remove(old)
        self.start_node.pop(old, None)
        self.start_key[old] = self.reference_key[target]
        self.start_support[old] = self.reference_support[target]
        self.index[self.reference_key[target]].append(old)
        self.record_gate(old, function, [chosen[pin] for pin in function.inputs])
        self.memo[target] = old
        self.how[target] = 'rewired'
        self.rewired += 1

    def private_chain(self, old):
        """the gate behind old, through buffers and inverters that serve this endpoint alone, and the
        nets on the way with their inversion against old"""
        netlist = self.start.netlist
        used = {change['net'] for change in self.reconnect}
        for record in self.cells:
            used.update(record['pins'].values())
        net, inverted, nets = old, 0, []
        while len(netlist.sinks.get(net, ())) == 1 and net not in used:
            nets.append((net, inverted))
            driver = netlist.driver.get(net)
            if not driver or driver[0] != 'cell' or netlist.cell_kind(driver[1]) != 'comb':
                return None
            master, pins = netlist.cells[driver[1]]
            cell = self.library[master]
            if any(pins.get(pin) in netlist.sinks for pin in cell.outputs if pin != driver[2]):
                return None
            function = cell.outputs[driver[2]]
            if len(function.inputs) == 1 and function.truth_table() in (1, 2):
                inverted ^= function.truth_table() == 1
                net = pins[function.inputs[0]]
                continue
            return driver[1], function, nets
        return None

    def rewire_search(self, target, old, rejected):
        """one or two input groups of the private gate reconnected so that old carries target"""
        chain = self.private_chain(old)
        if chain is None or target in self.memo or self.settled(target):
            return None
        instance, function, nets = chain
        pins = self.start.netlist.cells[instance][1]
        mask = self.combined(self.mask_pair)
        wanted = self.combined(self.reference_key[target]) ^ (mask if nets[-1][1] else 0)
        support = self.reference_support[target]
        groups = defaultdict(list)
        for pin in function.inputs:
            groups[pins[pin]].append(pin)
        current = {net: self.combined(self.start_key[net]) for net in groups}
        candidates = self.candidates(target, old)
        best = None

        def evaluate(replaced):
            arguments = [replaced.get(pins[pin], current[pins[pin]]) for pin in function.inputs]
            return function.evaluate(mask, *arguments)

        def consider(cost, plan):
            nonlocal best
            if plan in rejected or (best and cost >= best[0]):
                return
            reached = 0
            for net in groups:
                replacement = dict(plan).get(net)
                reached |= self.start_support[net] if replacement is None else self.source_support(replacement[1])
            if reached == support:
                best = (cost, plan)

        for net in groups:
            for signature, (cost, source) in candidates:
                if evaluate({net: signature}) == wanted:
                    consider(cost, ((net, ('plain', source)),))
                elif evaluate({net: signature ^ mask}) == wanted:
                    consider(cost + 1, ((net, ('inverted', source)),))
        if best is None or best[0] > 0:
            shortlist = candidates[:60]
            group_nets = list(groups)
            forms = [('plain', 0, 0), ('inverted', mask, 1)]
            for first in range(len(group_nets)):
                for second in range(first + 1, len(group_nets)):
                    for signature_a, (cost_a, source_a) in shortlist:
                        for signature_b, (cost_b, source_b) in shortlist:
                            for form_a, flip_a, extra_a in forms:
                                for form_b, flip_b, extra_b in forms:
                                    cost = cost_a + cost_b + extra_a + extra_b
                                    if best and cost >= best[0]:
                                        continue
                                    replaced = {group_nets[first]: signature_a ^ flip_a,
                                                group_nets[second]: signature_b ^ flip_b}
                                    if evaluate(replaced) == wanted:
                                        consider(cost, ((group_nets[first], (form_a, source_a)),
                                                        (group_nets[second], (form_b, source_b))))
        if best is None:
            return None
        return best[0], (instance, function, nets, best[1])

    def rewire_differs(self, target, found):
        instance, function, nets, plan = found
        pins = self.start.netlist.cells[instance][1]
        replacements = dict(plan)
        leaves = []
        flips = []
        for net in dict.fromkeys(pins[pin] for pin in function.inputs):
            replacement = replacements.get(net)
            if replacement is None:
                leaves.append('2:' + net)
                flips.append(0)
            else:
                kind, source = replacement
                leaves.append(('1:' if source[0] == 'reference' else '2:') + source[1])
                flips.append(kind == 'inverted')
        position = {net: k for k, net in enumerate(dict.fromkeys(pins[pin] for pin in function.inputs))}
        inverted = nets[-1][1]

        def combine(bits):
            arguments = [(bits >> position[pins[pin]] & 1) ^ flips[position[pins[pin]]] for pin in function.inputs]
            return function.evaluate(1, *arguments) ^ inverted

        return self.differs(target, leaves, combine)

    def rewire_inputs(self, old, target, found):
        instance, function, nets, plan = found
        pins = self.start.netlist.cells[instance][1]
        new_inputs = {}
        for net, (kind, source) in plan:
            replacement = self.source_net(source)
            new_inputs[net] = self.invert(replacement) if kind == 'inverted' else replacement
        for pin in function.inputs:
            if pins[pin] in new_inputs:
                self.reconnect.append({'inst': instance, 'pin': pin, 'net': new_inputs[pins[pin]]})
        for net, inverted in nets:
            key = self.reference_key[target]
            if inverted:
                key = self.complement(key)
            if net in self.index.get(self.start_key[net], ()):
                self.index[self.start_key[net]].remove(net)
            self.start_node.pop(net, None)
            self.start_key[net] = key
            self.start_support[net] = self.reference_support[target]
            self.index[key].append(net)
        self.record_gate(nets[-1][0], function, [new_inputs.get(pins[pin], pins[pin]) for pin in function.inputs])
        self.memo[target] = old
        self.how[target] = 'rewired'
        self.rewired += 1

    def rewire(self, point, old, target):
        point, old = self.private_buffers(point, old)
        self.set_locality([old])
        options = []
        found = self.private_gate(old, target)
        if found is not None:
            options.append((self.dry_cost(target) - 1, 0, 'same'))
        rejected = set()
        for attempt in range(8):
            general = self.rewire_search(target, old, rejected)
            if general is None or (options and general[0] >= options[0][0]):
                break
            if self.rewire_differs(target, general[1]):
                rejected.add(general[1][3])
                continue
            options.append((general[0], 1, general[1]))
            break
        if options:
            cost, order, choice = min(options, key=lambda item: item[:2])
            pattern = self.search(target, old, set())
            copied = self.dry_cost(target)
            # a small patch keeps the old gates in use as well, a copy of the reference cone does not
            if cost <= copied and (pattern is None or cost < pattern[0]):
                if choice == 'same':
                    self.rewire_gate(old, target, found)
                else:
                    self.rewire_inputs(old, target, choice)
                return
        net = self.patch_net(target, old)
        if net == old:
            return
        if point[0] is None:
            change = {'port': point[1], 'net': net}
            if old == point[1]:
                change['renamed'] = self.new_net()
            self.reconnect.append(change)
        else:
            self.reconnect.append({'inst': point[0], 'pin': point[1], 'net': net})

    def endpoint(self, name):
        kind, item = self.reference.endpoints[name]
        start = self.start.netlist
        reference = self.reference.netlist
        if kind == 'net' and '/' in name:
            instance, pin = name.split('/', 1)
            self.rewire((instance, pin), start.cells[instance][1][pin], reference.cells[instance][1][pin])
            return
        if kind == 'net':
            self.rewire((None, name), start.port_net[name], reference.port_net[name])
            return
        master, pins = reference.cells[item]
        cell = self.library[master]
        function = cell.next_state if kind == 'next' else cell.asynchronous[kind]
        start_pins = start.cells[item][1]
        for pin in function.inputs:
            if pin in SCAN_PINS:
                continue
            if pin not in start_pins:
                raise EcoError('register %s has no pin %s in the start netlist' % (item, pin))
            self.rewire((item, pin), start_pins[pin], pins[pin])

    def new_register(self, instance):
        record = self.register(instance)
        master, pins = self.reference.netlist.cells[instance]
        cell = self.library[master]
        self.locality = {}
        for pin, net in sorted(pins.items()):
            if cell.pin_direction(pin) == 'output' or pin in cell.clock_pins or pin in SCAN_PINS:
                continue
            record['pins'][pin] = self.patch_net(net, None)


# the patched netlist

def netlist_from_parts(template, cells, alias, label):
    netlist = Netlist.__new__(Netlist)
    netlist.path = label
    netlist.library = template.library
    netlist.ports = template.ports
    netlist.port_direction = template.port_direction
    netlist.ranges = template.ranges
    netlist.module = template.module
    netlist.cells = cells
    netlist.alias = alias
    netlist.build()
    return netlist


def apply_patch(start, patch, label):
    cells = {instance: [master, dict(pins)] for instance, (master, pins) in start.cells.items()}
    alias = dict(start.alias)
    for record in patch['cells']:
        if record['name'] in cells:
            raise EcoError('the patch adds %s, which the start netlist has' % record['name'])
        pins = dict(record['pins'])
        if record['register']:
            pins[record['clock_pin']] = record['clock']
        cells[record['name']] = [record['master'], pins]
    for change in patch['reconnect']:
        if 'port' in change:
            bit = change['port']
            old = start.port_net[bit]
            if old == bit:
                renamed = change['renamed']
                for master, pins in cells.values():
                    for pin, net in pins.items():
                        if net == bit:
                            pins[pin] = renamed
            alias[bit] = change['net']
            continue
        master, pins = cells[change['inst']]
        if change['pin'] not in pins:
            raise EcoError('%s has no pin %s to reconnect' % (change['inst'], change['pin']))
        pins[change['pin']] = change['net']
    return netlist_from_parts(start, cells, alias, label)


SIMPLE_NAME = re.compile(r'[A-Za-z_][A-Za-z0-9_$]*$')


def verilog_name(name, port_bits):
    if SIMPLE_NAME.match(name) or name in port_bits or name in CONSTANTS:
        return name
    return '\\%s ' % name


def write_verilog(netlist, path):
    port_bits = set(netlist.port_direction)
    lines = ['// written by flow/eco_netlist.py from %s' % os.path.basename(netlist.path)]
    lines.append('module %s (%s);' % (netlist.module, ',\n    '.join(name for name, direction, bounds in netlist.ports)))
    for name, direction, bounds in netlist.ports:
        width = ' [%d:%d]' % bounds if bounds else ''
        lines.append('  %s%s %s;' % (direction, width, name))
    nets = set()
    for master, pins in netlist.cells.values():
        nets.update(pins.values())
    nets.update(netlist.port_net.values())
    for net in sorted(nets - port_bits - set(CONSTANTS)):
        lines.append('  wire %s;' % verilog_name(net, port_bits))
    for bit, direction in netlist.port_direction.items():
        net = netlist.port_net[bit]
        if net != bit:
            if direction == 'input':
                lines.append('  assign %s = %s;' % (verilog_name(net, port_bits), bit))
            else:
                lines.append('  assign %s = %s;' % (bit, verilog_name(net, port_bits)))
    for instance, (master, pins) in netlist.cells.items():
        groups = {}
        for pin, net in pins.items():
            match = re.match(r'(.+)\[(\d+)\]$', pin)
            if match and pin not in netlist.library[master].direction:
                groups.setdefault(match.group(1), {})[int(match.group(2))] = net
            else:
                groups[pin] = net
        connections = []
        for pin, value in groups.items():
            if isinstance(value, dict):
                if sorted(value) != list(range(len(value))):
                    raise EcoError('bus %s of %s is not connected in full' % (pin, instance))
                bits = ', '.join(verilog_name(value[k], port_bits) for k in range(len(value) - 1, -1, -1))
                connections.append('.%s({%s})' % (pin, bits))
            else:
                connections.append('.%s(%s)' % (pin, verilog_name(value, port_bits)))
        lines.append('  %s %s (%s);' % (master, verilog_name(instance, set()), ',\n    '.join(connections)))
    lines.append('endmodule')
    with open(path, 'w') as handle:
        handle.write('\n'.join(lines) + '\n')


# checks

def signatures(model, stimuli):
    """net -> (functional value, value with the held test inputs random)"""
    functional = model.simulate(stimuli[0])
    test = model.simulate(stimuli[1])
    return {net: (functional[net], test[net]) for net in functional}, functional


def make_stimuli(seed, width, hold, models, options, log):
    functional = Stimulus(seed, width, hold)
    functional = enrich(functional, models, hold, options['rare'], options['repeats'], options['extra'], log)
    test = Stimulus(seed, functional.width, hold, hold_random=True)
    test.overlay = functional.overlay
    return functional, test


def compare_endpoints(first, first_values, second, second_values, mask):
    first_end = first.endpoint_values(first_values, mask)
    second_end = second.endpoint_values(second_values, mask)
    differing = sorted(name for name in second_end if name in first_end and first_end[name] != second_end[name])
    only_first = sorted(name for name in first_end if name not in second_end)
    only_second = sorted(name for name in second_end if name not in first_end)
    return differing, only_first, only_second


def endpoint_proof(miter, reference, other, name, hold):
    """'differs', 'equal' or 'open' for one endpoint of reference against the same one of other"""
    kind, item = reference.endpoints[name]
    if kind == 'net':
        pairs = [(item, other.endpoints[name][1])]
    else:
        cell = reference.netlist.library[reference.netlist.cells[item][0]]
        function = cell.next_state if kind == 'next' else cell.asynchronous[kind]
        pairs = [(reference.netlist.cells[item][1][pin], other.netlist.cells[item][1][pin])
                 for pin in function.inputs if pin not in SCAN_PINS]
    results = [miter.distinguish('1:' + first, ['2:' + second], lambda bits: bits, hold)[0] for first, second in pairs]
    if 'differs' in results:
        return 'differs'
    return 'open' if 'open' in results else 'equal'


def check_patched(patched, reference, rebuilt, hold, options, log):
    seed = '%s/check' % options['seed']
    stimulus = Stimulus(seed, options['bits'], hold)
    stimulus = enrich(stimulus, [patched, reference], hold, options['rare'], options['repeats'], options['extra'], log)
    differing, only_patched, only_reference = compare_endpoints(
        patched, patched.simulate(stimulus), reference, reference.simulate(stimulus), stimulus.mask)
    bits = {}
    patched_support = patched.endpoint_supports(patched.supports(bits))
    reference_support = reference.endpoint_supports(reference.supports(bits))
    reaching = sorted(name for name in rebuilt
                      if name in patched_support and patched_support[name] != reference_support[name])
    # the rebuilt endpoints are proved against the reference, where the solver finishes
    miter = Miter(reference, patched)
    proofs = defaultdict(list)
    for name in sorted(rebuilt):
        proofs[endpoint_proof(miter, reference, patched, name, hold)].append(name)
    told_apart = proofs['differs']
    log('check: %d rebuilt endpoints proved equal to the reference, %d not decided%s' % (
        len(proofs['equal']), len(proofs['open']), (' (%s)' % ', '.join(proofs['open'][:4])) if proofs['open'] else ''))
    problems = []
    if differing:
        problems.append('%d endpoints differ from the reference: %s' % (len(differing), ', '.join(differing[:8])))
    if told_apart:
        problems.append('%d rebuilt endpoints differ from the reference on an input that the solver found: %s' % (
            len(told_apart), ', '.join(told_apart[:8])))
    if reaching:
        problems.append('%d endpoints reach other boundary signals than in the reference: %s' % (
            len(reaching), ', '.join(reaching[:8])))
    if only_patched:
        problems.append('%d endpoints only in the patched netlist: %s' % (len(only_patched), ', '.join(only_patched[:8])))
    if only_reference:
        problems.append('%d endpoints missing from the patched netlist: %s' % (
            len(only_reference), ', '.join(only_reference[:8])))
    return len(reference.endpoints), problems


def changed_gate(patched, patch, library):
    """the patched netlist with one gate given another function, for the self-test"""
    netlist = patched.netlist
    victims = [record['name'] for record in patch['cells'] if not record['register']]
    for change in patch['reconnect']:
        if 'inst' in change:
            victims.append(change['inst'])
    for instance in sorted(netlist.registers()):
        net = netlist.cells[instance][1].get('D')
        driver = netlist.driver.get(net)
        if driver and driver[0] == 'cell':
            victims.append(driver[1])
    for instance in victims:
        master, pins = netlist.cells[instance]
        cell = library[master]
        if cell.kind != 'comb':
            continue
        for other in sorted(library):
            replacement = library[other]
            if replacement.kind != 'comb' or replacement.direction != cell.direction or other == master:
                continue
            if all(replacement.outputs[pin].inputs == cell.outputs[pin].inputs for pin in cell.outputs) and \
                    any(replacement.outputs[pin].truth_table() != cell.outputs[pin].truth_table() for pin in cell.outputs):
                cells = {name: [m, dict(p)] for name, (m, p) in netlist.cells.items()}
                cells[instance][0] = other
                return instance, master, other, netlist_from_parts(netlist, cells, dict(netlist.alias), netlist.path)
    raise EcoError('no gate found to change for the self-test')


def live_nets(model):
    netlist = model.netlist
    library = netlist.library
    live = set()
    stack = []
    for kind, item in model.endpoints.values():
        if kind == 'net':
            stack.append(item)
    for instance, (master, pins) in netlist.cells.items():
        cell = library[master]
        if cell.kind != 'comb':
            stack.extend(net for pin, net in pins.items() if cell.pin_direction(pin) != 'output')
    for bit, direction in netlist.port_direction.items():
        if direction != 'input':
            stack.append(netlist.port_net[bit])
    while stack:
        net = stack.pop()
        if net in live:
            continue
        live.add(net)
        driver = netlist.driver.get(net)
        if driver and driver[0] == 'cell' and netlist.cell_kind(driver[1]) == 'comb':
            master, pins = netlist.cells[driver[1]]
            cell = library[master]
            stack.extend(pins[pin] for pin in pins if cell.pin_direction(pin) != 'output')
    return live


def dead_cells(start, patched):
    """start gates that drove a live net before the patch and drive none after it"""
    before = live_nets(start)
    after = live_nets(patched)
    dead = []
    for instance, (master, pins) in start.netlist.cells.items():
        cell = start.netlist.library[master]
        if cell.kind != 'comb':
            continue
        outputs = [pins[pin] for pin in cell.outputs if pin in pins]
        patched_pins = patched.netlist.cells[instance][1]
        patched_outputs = [patched_pins[pin] for pin in cell.outputs if pin in patched_pins]
        if any(net in before for net in outputs) and not any(net in after for net in patched_outputs):
            dead.append(instance)
    return sorted(dead)


# main

def main():
    parser = argparse.ArgumentParser(
        description='Compute a functional ECO patch: the gates that make the start netlist '
                    'equal to the reference netlist, reusing what the start netlist already has.')
    parser.add_argument('--start', required=True, help='final netlist of the routed start database')
    parser.add_argument('--reference', required=True, help='synthesized netlist of the changed RTL')
    parser.add_argument('--liberty', required=True, nargs='+', help='Liberty files of the slow corner')
    parser.add_argument('--out', required=True, help='output folder')
    parser.add_argument('--macro', nargs='*', default=['fakeregfile_128x64', 'fakeram7_128x64'])
    parser.add_argument('--hold', nargs='*', default=['scan_en=0', 'test_mode=0', 'test_tx_capture=0', 'test_fb_capture=0'],
                        help='input ports held in functional mode')
    parser.add_argument('--unchecked-port', nargs='*', default=['scan_out'],
                        help='output ports that scan rewires and that are not compared')
    parser.add_argument('--prefix', default='eco1')
    parser.add_argument('--inverter', default='INVx1_ASAP7_75t_R')
    parser.add_argument('--tie-high', default='TIEHIx1_ASAP7_75t_L')
    parser.add_argument('--tie-low', default='TIELOx1_ASAP7_75t_L')
    parser.add_argument('--two-input-cells', nargs='*',
                        default=['AND2x2_ASAP7_75t_R', 'OR2x2_ASAP7_75t_R', 'XOR2x2_ASAP7_75t_R',
                                 'XNOR2x2_ASAP7_75t_R', 'NAND2x1_ASAP7_75t_R', 'NOR2x1_ASAP7_75t_R'],
                        help='gates that a small patch on the old function may use')
    parser.add_argument('--candidates', type=int, default=200, help='nets that a small patch may draw on')
    parser.add_argument('--bits', type=int, default=2048, help='random vectors')
    parser.add_argument('--extra', type=int, default=2048, help='most vectors added for rare values')
    parser.add_argument('--rare', type=int, default=16, help='a net is rare below this count of its minority value')
    parser.add_argument('--repeats', type=int, default=8, help='vectors sought for each rare net')
    parser.add_argument('--seed', default='1')
    parser.add_argument('--self-test', action='store_true',
                        help='also change one gate of the patched netlist and pass only if the check finds it')
    args = parser.parse_args()

    began = time.time()

    def log(text):
        print('eco_netlist: %s' % text, flush=True)

    hold = {}
    for item in args.hold:
        name, value = item.split('=')
        hold[name] = int(value)
    options = {'prefix': args.prefix, 'inverter': args.inverter, 'tie': {0: args.tie_low, 1: args.tie_high},
               'unchecked_ports': set(args.unchecked_port), 'bits': args.bits, 'extra': args.extra,
               'rare': args.rare, 'repeats': args.repeats, 'seed': args.seed}

    library = read_liberty(args.liberty, set(args.macro))
    for master in [args.inverter, args.tie_high, args.tie_low] + args.two_input_cells:
        if master not in library:
            raise EcoError('no Liberty cell %s' % master)
    options['two_input'] = []
    for master in args.two_input_cells:
        outputs = library[master].outputs
        if library[master].kind != 'comb' or len(outputs) != 1 or len(next(iter(outputs.values())).inputs) != 2:
            raise EcoError('%s is not a gate of two inputs' % master)
        options['two_input'].append((master, next(iter(outputs.values())).evaluate))
    options['candidates'] = args.candidates
    options['hold'] = hold
    start_netlist = Netlist(args.start, library)
    reference_netlist = Netlist(args.reference, library)
    start = Model(start_netlist, hold, options['unchecked_ports'])
    reference = Model(reference_netlist, hold, options['unchecked_ports'])
    for model in (start, reference):
        for warning in model.warnings:
            log('%s: %s' % (os.path.basename(model.netlist.path), warning))
    log('start %s: %d cells, %d registers; reference %s: %d cells, %d registers' % (
        args.start, len(start_netlist.cells), len(start.registers),
        args.reference, len(reference_netlist.cells), len(reference.registers)))

    # boundaries
    only_start = sorted(set(start.registers) - set(reference.registers))
    if only_start:
        raise EcoError('%d registers only in the start netlist: %s' % (len(only_start), ', '.join(only_start[:8])))
    new_registers = sorted(set(reference.registers) - set(start.registers))
    for name in sorted(set(start.netlist.port_direction) ^ set(reference.netlist.port_direction)):
        raise EcoError('port %s is not in both netlists' % name)

    # signatures
    stimuli = make_stimuli(args.seed, args.bits, hold, [start, reference], options, log)
    start_key, start_values = signatures(start, stimuli)
    reference_key, reference_values = signatures(reference, stimuli)
    mask = stimuli[0].mask
    changed, only_start_end, only_reference_end = compare_endpoints(start, start_values, reference, reference_values, mask)
    bits = {}
    start_support = start.supports(bits)
    reference_support = reference.supports(bits)
    start_reach = start.endpoint_supports(start_support)
    reference_reach = reference.endpoint_supports(reference_support)
    start_signals = 0
    for value in start_support.values():
        start_signals |= value
    # a cone that reaches a new register has changed, however rarely the register shows at the endpoint
    reaching = sorted(name for name in reference_reach
                      if name in start_reach and name not in changed and reference_reach[name] & ~start_signals)
    changed = sorted(changed + reaching)
    other_cones = sorted(name for name in reference_reach
                         if name in start_reach and name not in changed and start_reach[name] != reference_reach[name])
    miter = Miter(reference, start)
    cone_proofs = {name: endpoint_proof(miter, reference, start, name, hold) for name in other_cones}
    told_apart = [name for name in other_cones if cone_proofs[name] == 'differs']
    if told_apart:
        changed = sorted(changed + told_apart)
        other_cones = [name for name in other_cones if name not in told_apart]
    if only_start_end:
        raise EcoError('%d endpoints only in the start netlist: %s' % (len(only_start_end), ', '.join(only_start_end[:8])))
    for name in only_reference_end:
        if reference.endpoints[name][0] == 'net' or reference.endpoints[name][1] not in new_registers:
            raise EcoError('endpoint %s of the reference has no place in the start netlist' % name)

    structure = Structure()
    start_node = structure.nodes(start)
    reference_node = structure.nodes(reference)
    same_structure = 0
    for name, (kind, item) in reference.endpoints.items():
        if name in changed or name not in start.endpoints:
            continue
        if kind == 'net':
            same = start_node[start.endpoints[name][1]] == reference_node[item]
        else:
            start_pins = start.netlist.cells[item][1]
            reference_pins = reference.netlist.cells[item][1]
            cell = library[reference.netlist.cells[item][0]]
            function = cell.next_state if kind == 'next' else cell.asynchronous[kind]
            same = all(start_node.get(start_pins.get(pin)) == reference_node[reference_pins[pin]]
                       for pin in function.inputs if pin not in SCAN_PINS)
        same_structure += same
    compared = len([name for name in reference.endpoints if name in start.endpoints])
    log('endpoints compared: %d, changed: %d (%d by a new register in the cone alone, %d by the solver alone), '
        'equal: %d (%d with the same structure, %d by simulation, %d of them with cones that reach other signals)' % (
            compared, len(changed), len(reaching), len(told_apart), compared - len(changed), same_structure,
            compared - len(changed) - same_structure, len(other_cones)))
    log('  of those, proved equal by the solver: %d, not decided: %d' % (
        sum(cone_proofs[name] == 'equal' for name in other_cones), sum(cone_proofs[name] == 'open' for name in other_cones)))
    for name in other_cones[:5]:
        log('  equal by simulation, other cone: %s' % name)
    log('new registers: %d' % len(new_registers))
    for name in changed:
        log('  changed %s' % name)
    for name in new_registers:
        log('  new register %s' % name)

    # patch
    options['mask_pair'] = (mask, stimuli[1].mask)
    options['functional_width'] = stimuli[0].width
    builder = PatchBuilder(start, reference, (start_key, reference_key), (start_node, reference_node),
                           (start_support, reference_support), options)
    for name in changed:
        builder.endpoint(name)
    for name in new_registers:
        builder.new_register(name)
    patch = {'cells': builder.cells, 'nets': builder.new_nets, 'reconnect': builder.reconnect,
             'changed_endpoints': changed, 'new_registers': new_registers}
    patched = Model(apply_patch(start_netlist, patch, args.start), hold, options['unchecked_ports'])

    added = defaultdict(int)
    for record in builder.cells:
        added[record['master']] += 1
    reused = {how: sum(1 for net in builder.memo if builder.how.get(net) == how)
              for how in ('structure', 'signature', 'boundary')}
    log('cells added: %d%s' % (len(builder.cells), ''.join('\n    %4d %s' % (count, master)
                                                           for master, count in sorted(added.items()))))
    log('nets reused: %d (%d same structure, %d same signature, %d register, port or macro outputs), '
        'gates of small patches: %d, inverters added: %d, reconnected pins: %d' % (
            len({builder.memo[net] for net in builder.memo if builder.how.get(net) in reused}),
            reused['structure'], reused['signature'], reused['boundary'], builder.patterns,
            sum(1 for net in builder.how if builder.how[net] == 'inverter'), len(builder.reconnect)))
    log('start gates rewired: %d; proofs of reuse: %d equal, %d told apart and rejected, %d not decided' % (
        builder.rewired, builder.proofs['equal'], builder.proofs['differs'], builder.proofs['open']))
    dead = dead_cells(start, patched)
    log('start gates left without a load: %d%s' % (len(dead), (' (%s)' % ', '.join(dead[:6])) if dead else ''))

    # self-check
    rebuilt = set(changed) | {name for name, (kind, item) in reference.endpoints.items()
                              if kind != 'net' and item in new_registers}
    count, problems = check_patched(patched, reference, rebuilt, hold, options, log)
    if problems:
        for problem in problems:
            log('check: %s' % problem)
        print('ECO NETLIST FAIL: the patched netlist is not equal to the reference')
        return 1
    log('check: all %d endpoints of the patched netlist equal the reference on new vectors' % count)

    os.makedirs(args.out, exist_ok=True)
    for change in patch['reconnect']:
        change.pop('renamed', None)
    cells = []
    for record in builder.cells:
        entry = {'name': record['name'], 'master': record['master'], 'pins': record['pins'], 'register': record['register']}
        if record['register']:
            entry['clock'] = record['clock']
            entry['reset'] = record['reset']
        cells.append(entry)
    patch['cells'] = cells
    patch_path = os.path.join(args.out, '%s_patch.json' % args.prefix)
    with open(patch_path, 'w') as handle:
        json.dump(patch, handle, indent=1)
        handle.write('\n')
    netlist_path = os.path.join(args.out, '%s_netlist.v' % args.prefix)
    write_verilog(patched.netlist, netlist_path)
    log('wrote %s and %s in %.0f s' % (patch_path, netlist_path, time.time() - began))

    if args.self_test:
        instance, master, other, broken = changed_gate(patched, patch, library)
        log('self-test: %s changed from %s to %s' % (instance, master, other))
        count, problems = check_patched(Model(broken, hold, options['unchecked_ports']), reference, rebuilt, hold,
                                        options, log)
        for problem in problems:
            log('self-test: %s' % problem)
        if not problems:
            print('ECO NETLIST FAIL: self-test, the changed gate is not found')
            return 1
        print('ECO NETLIST SELF-TEST PASS: the changed gate is found')
        return 0
    print('ECO NETLIST PASS')
    return 0


if __name__ == '__main__':
    try:
        sys.exit(main())
    except (EcoError, OSError) as error:
        print('ECO NETLIST FAIL: %s' % error)
        sys.exit(1)
