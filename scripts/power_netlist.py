"""Readers shared by the power scripts: Liberty, the flat Verilog netlist,
the power check's instance table and pin activity."""

import bisect
import re


class InputError(Exception):
    pass


# Liberty

TOKEN = re.compile(r'\s*(?:("(?:[^"\\]|\\.)*")|((?:[A-Za-z0-9_.+\-!\'*&|^$]|\[\d+(?::\d+)?\])+)|(\{|\}|\(|\)|:|;|,))')


def liberty_tokens(text):
    text = re.sub(r'/\*.*?\*/', ' ', text, flags=re.S).replace('\\\n', ' ')
    position = 0
    while True:
        match = TOKEN.match(text, position)
        if not match:
            if text[position:].strip():
                raise InputError(f'Liberty text not understood near: {text[position:position + 60]!r}')
            return
        position = match.end()
        quoted, word, mark = match.groups()
        yield quoted[1:-1] if quoted is not None else (word if word is not None else mark)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attrs = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse_liberty(path):
    tokens = list(liberty_tokens(open(path).read()))
    position = 0

    def statement(parent):
        nonlocal position
        name = tokens[position]
        following = tokens[position + 1]
        if following == ':':
            # A simple attribute has one value, and some files leave out its semicolon.
            parent.attrs[name] = tokens[position + 2]
            position += 3
            if tokens[position] == ';':
                position += 1
            return
        if following != '(':
            raise InputError(f'{path}: unexpected {following!r} after {name!r}')
        end = tokens.index(')', position + 2)
        args = [token for token in tokens[position + 2:end] if token != ',']
        position = end + 1
        if tokens[position] == ';':
            parent.attrs.setdefault(name, args)
            position += 1
            return
        if tokens[position] != '{':
            raise InputError(f'{path}: {name} ({args}) has no body')
        position += 1
        group = Group(name, args)
        while tokens[position] != '}':
            statement(group)
        position += 1
        if tokens[position:position + 1] == [';']:
            position += 1
        parent.groups.append(group)

    root = Group('root', [])
    while position < len(tokens):
        statement(root)
    libraries = root.find('library')
    if not libraries:
        raise InputError(f'{path} holds no library group')
    return libraries[0]


class Table:
    def __init__(self, group):
        self.index_1 = [float(value) for value in group.attrs.get('index_1', ['0'])[0].split(',')] \
            if 'index_1' in group.attrs else None
        self.index_2 = [float(value) for value in group.attrs['index_2'][0].split(',')] \
            if 'index_2' in group.attrs else None
        rows = group.attrs.get('values')
        if rows is None:
            raise InputError(f'table {group.kind} has no values')
        self.values = [[float(value) for value in row.split(',')] for row in rows]

    @staticmethod
    def _interpolate(axis, values, point):
        if len(axis) == 1:
            return values[0]
        index = min(max(bisect.bisect_left(axis, point), 1), len(axis) - 1)
        low, high = axis[index - 1], axis[index]
        weight = (point - low) / (high - low)
        return values[index - 1] + weight * (values[index] - values[index - 1])

    def value(self, slew, load=0.0):
        if self.index_1 is None:
            return self.values[0][0]
        if len(self.values) == 1 and self.index_2 is None:
            return self._interpolate(self.index_1, self.values[0], slew)
        rows = [self._interpolate(self.index_2, row, load) if self.index_2 else row[0] for row in self.values]
        return self._interpolate(self.index_1, rows, slew)


class Pin:
    def __init__(self, group):
        self.name = group.args[0]
        self.direction = group.attrs.get('direction', '').strip('"')
        self.clock = group.attrs.get('clock', 'false') == 'true'
        self.capacitance = float(group.attrs.get('capacitance', 0.0))
        self.function = group.attrs.get('function', '').strip('"')
        self.internal = []
        for power in group.find('internal_power'):
            tables = [Table(table) for table in power.groups if table.kind in ('rise_power', 'fall_power', 'power')]
            self.internal.append((power.attrs.get('related_pin'), power.attrs.get('when'), tables))


class Cell:
    def __init__(self, group, types):
        self.name = group.args[0]
        self.pins = {}
        for pin in group.find('pin'):
            for name in pin.args:
                self.pins[name] = Pin(pin)
                self.pins[name].name = name
        self.buses = {}
        for bus in group.find('bus'):
            kind = bus.attrs.get('bus_type', '').strip('"')
            if kind not in types:
                raise InputError(f'bus {bus.args[0]} of {self.name} has an unknown type {kind!r}')
            first, last = types[kind]
            step = -1 if first > last else 1
            bits = [f'{bus.args[0]}[{bit}]' for bit in range(first, last + step, step)]
            self.buses[bus.args[0]] = bits
            inner = {}
            for pin in bus.find('pin'):
                for name in pin.args:
                    inner[name] = pin
            for bit in bits:
                pin = Pin(bus)
                if bit in inner:
                    pin = Pin(inner[bit])
                    pin.direction = pin.direction or Pin(bus).direction
                pin.name = bit
                self.pins[bit] = pin
        self.sequential = bool(group.find('ff') or group.find('latch') or group.find('statetable'))
        self.flop = bool(group.find('ff'))
        self.clock_gate = 'clock_gating_integrated_cell' in group.attrs
        self.macro = group.attrs.get('is_macro_cell') == 'true' or bool(group.find('memory'))
        inputs = [pin for pin in self.pins.values() if pin.direction == 'input']
        outputs = [pin for pin in self.pins.values() if pin.direction == 'output']
        function = re.sub(r'[ ()]', '', outputs[0].function) if len(outputs) == 1 else ''
        self.buffer = (not self.sequential and len(inputs) == 1
                       and function in (inputs[0].name, '!' + inputs[0].name, inputs[0].name + "'"))

    def inputs(self):
        return [name for name, pin in self.pins.items() if pin.direction == 'input']

    def outputs(self):
        return [name for name, pin in self.pins.items() if pin.direction == 'output']


class Library:
    def __init__(self, paths):
        self.cells = {}
        self.voltage = None
        for path in paths:
            library = parse_liberty(path)
            if self.voltage is None and 'nom_voltage' in library.attrs:
                self.voltage = float(library.attrs['nom_voltage'])
            unit = library.attrs.get('capacitive_load_unit')
            if unit and [value.lower() for value in unit] not in (['1', 'pf'], ['1.0', 'pf']):
                raise InputError(f'{path}: capacitive_load_unit {unit} is not 1 pF')
            types = {}
            for kind in library.find('type'):
                types[kind.args[0]] = (int(kind.attrs['bit_from']), int(kind.attrs['bit_to']))
            for cell in library.find('cell'):
                self.cells.setdefault(cell.args[0], Cell(cell, types))
        if self.voltage is None:
            raise InputError('no Liberty file gives nom_voltage')

    def cell(self, name):
        if name not in self.cells:
            raise InputError(f'cell {name} is in no Liberty file read')
        return self.cells[name]


# When conditions, as probabilities of independent pins

WHEN_TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_]*|[01]|[!()*&|+^']|\s)")


def when_probability(text, duty):
    tokens = [token for token in WHEN_TOKEN.findall(text) if token.strip()]
    if ''.join(tokens) != re.sub(r'\s', '', text):
        raise InputError(f'when condition not understood: {text}')
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def primary():
        nonlocal position
        token = peek()
        position += 1
        if token == '!':
            value = 1.0 - primary()
        elif token == '(':
            value = either()
            if peek() != ')':
                raise InputError(f'unbalanced when condition: {text}')
            position += 1
        elif token in ('0', '1'):
            value = float(token)
        elif token and re.match(r'[A-Za-z_]', token):
            if token not in duty:
                raise InputError(f'when condition {text} names {token}, which has no activity')
            value = duty[token]
        else:
            raise InputError(f'when condition not understood: {text}')
        while peek() == "'":
            position += 1
            value = 1.0 - value
        return value

    def both():
        nonlocal position
        value = primary()
        while peek() in ('*', '&') or (peek() and (peek() in '!(' or re.match(r'[A-Za-z_01]', peek()))):
            if peek() in ('*', '&'):
                position += 1
            value *= primary()
        return value

    def either():
        nonlocal position
        value = both()
        while peek() in ('+', '|', '^'):
            mark = peek()
            position += 1
            other = both()
            value = value * (1 - other) + other * (1 - value) if mark == '^' else value + other - value * other
        return value

    result = either()
    if position != len(tokens):
        raise InputError(f'when condition not understood: {text}')
    return result


def pin_internal_power(cell, pin_name, slew, density, duty):
    """Internal power (W) of an input pin that has no related pin, as the
    timer computes it: the mean of its rise and fall energies, weighted by
    each condition's probability, times the pin's toggle density."""
    pin = cell.pins[pin_name]
    total = 0.0
    for related, when, tables in pin.internal:
        if related is not None and related.strip('"') != pin_name:
            continue
        if not tables:
            continue
        energy = sum(table.value(slew) for table in tables) / len(tables)
        probability = when_probability(when.strip('"'), duty) if when else 1.0
        total += energy * 1e-12 * probability * density
    return total


# Netlist

def verilog_statements(text):
    text = re.sub(r'//[^\n]*', '', text)
    text = re.sub(r'/\*.*?\*/', '', text, flags=re.S)
    statement = []
    position = 0
    length = len(text)
    while position < length:
        char = text[position]
        if char == '\\':
            end = position
            while end < length and not text[end].isspace():
                end += 1
            statement.append(text[position:end] + ' ')
            position = end
            continue
        if char == ';':
            yield ''.join(statement).strip()
            statement = []
        else:
            statement.append(char)
        position += 1
    if ''.join(statement).strip() not in ('', 'endmodule'):
        raise InputError('netlist ends inside a statement')


def identifier(text):
    text = text.strip()
    return text[1:].strip() if text.startswith('\\') else text


class Netlist:
    def __init__(self, path):
        self.ports = {}
        self.instances = {}
        self.module = None
        statements = verilog_statements(open(path).read())
        for statement in statements:
            if not statement:
                continue
            if statement.startswith('module'):
                if self.module is not None:
                    raise InputError(f'{path} holds more than one module')
                self.module = statement.split()[1].split('(')[0]
                continue
            if statement.startswith('endmodule'):
                statement = statement[len('endmodule'):].strip()
                if not statement:
                    continue
            first = statement.split(None, 1)[0]
            if first in ('input', 'output', 'inout'):
                rest = statement[len(first):].strip()
                width = re.match(r'\[(\d+):(\d+)\]\s*(.*)', rest, re.S)
                names = (width.group(3) if width else rest).split(',')
                for name in names:
                    name = identifier(name)
                    if width:
                        high, low = int(width.group(1)), int(width.group(2))
                        for bit in range(min(high, low), max(high, low) + 1):
                            self.ports[f'{name}[{bit}]'] = first
                    else:
                        self.ports[name] = first
                continue
            if first in ('wire', 'assign', 'supply0', 'supply1', 'tri'):
                if first == 'assign':
                    raise InputError(f'{path}: assign statements are not handled: {statement[:80]}')
                continue
            match = re.match(r'(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$', statement, re.S)
            if not match:
                raise InputError(f'{path}: statement not understood: {statement[:100]}')
            cell, name, body = match.group(1), identifier(match.group(2)), match.group(3)
            connections = {}
            for pin, net in re.findall(r'\.(\w+)\s*\(\s*((?:\\\S+\s*)|\{[^{}]*\}|[^()]*?)\s*\)', body):
                net = net.strip()
                if net.startswith('{'):
                    connections[pin] = tuple(identifier(part) for part in net.strip('{}').split(','))
                elif net:
                    connections[pin] = identifier(net)
            self.instances[name] = (cell, connections)
        if self.module is None:
            raise InputError(f'{path} holds no module')


# Instance table and activity

COLUMNS = ['instance', 'cell', 'internal_w', 'switching_w', 'leakage_w', 'total_w']


def read_instances(path):
    table = {}
    with open(path) as file:
        header = file.readline().rstrip('\n').split('\t')
        if header != COLUMNS:
            raise InputError(f'{path}: header {header} is not {COLUMNS}')
        for number, line in enumerate(file, 2):
            fields = line.rstrip('\n').split('\t')
            if len(fields) != 6:
                raise InputError(f'{path}:{number}: {len(fields)} fields')
            try:
                values = [float(value) for value in fields[2:]]
            except ValueError:
                raise InputError(f'{path}:{number}: not a number in {line.strip()}')
            table[fields[0]] = (fields[1], *values)
    if not table:
        raise InputError(f'{path} lists no instance')
    return table


ACTIVITY_LINE = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')


def read_activity(path):
    """Pin and port activity: toggles per second and duty. Takes the power
    check's annotation file or a tab-separated table (name, density, duty)."""
    activity = {}
    with open(path) as file:
        lines = file.read().split('\n')
    trailer = False
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.startswith('#'):
            continue
        match = ACTIVITY_LINE.match(line)
        if match:
            name = re.sub(r'\\(.)', r'\1', match.group(1))
            values = match.group(2), match.group(3)
        elif line.startswith('foreach {objects setter}'):
            trailer = True
            continue
        elif trailer:
            continue
        else:
            fields = line.split('\t')
            if len(fields) != 3:
                raise InputError(f'{path}:{number}: line not understood: {line[:80]}')
            name, values = fields[0], fields[1:]
        try:
            activity[name] = (float(values[0]), float(values[1]))
        except ValueError:
            raise InputError(f'{path}:{number}: not a number in {line[:80]}')
    if not activity:
        raise InputError(f'{path} holds no activity')
    return activity


# Register trace

def read_trace(path, wanted, clock):
    """Changes of the wanted VCD variables (full dotted names): the number of
    time steps at which each changes, per bit and as a whole, and the rising
    edges of the clock variable."""
    variables = {}
    scopes = []
    ids = {}
    with open(path) as file:
        for line in file:
            words = line.split()
            if not words:
                continue
            if words[0] == '$scope':
                scopes.append(words[2])
            elif words[0] == '$upscope':
                scopes.pop()
            elif words[0] == '$var':
                width, code, name = int(words[2]), words[3], words[4]
                msb, lsb = width - 1, 0
                if len(words) > 6 and re.fullmatch(r'\[\d+(:\d+)?\]', words[5]):
                    bounds = [int(value) for value in words[5].strip('[]').split(':')]
                    msb, lsb = bounds[0], bounds[-1]
                full = '.'.join(scopes + [name])
                if full in wanted or full == clock:
                    ids.setdefault(code, []).append(full)
                    variables[full] = dict(width=width, msb=msb, lsb=lsb, value=None, changes=0,
                                           bits=[0] * width, stamp=None)
            elif words[0] == '$enddefinitions':
                break
        if clock not in variables:
            raise InputError(f'{path} has no clock variable {clock}')
        edges = 0
        time = 0
        for line in file:
            head = line[0:1]
            if head == '#':
                if not line[1:].strip().isdigit():
                    raise InputError(f'{path}: time line not understood: {line.strip()[:60]}')
                time = int(line[1:])
                continue
            if head in 'bBrR':
                value, code = line[1:].split()
            elif head in '01xXzZ':
                value, code = line[0], line[1:].strip()
            elif head == '$' or not line.strip():
                continue
            else:
                raise InputError(f'{path}: trace line not understood: {line.strip()[:60]}')
            for full in ids.get(code, ()):
                entry = variables[full]
                value = value.lower().rjust(entry['width'], '0' if value[0] in '01' else value[0])
                old = entry['value']
                if full == clock:
                    if old == '0' and value == '1':
                        edges += 1
                elif old is not None and value != old:
                    if entry['stamp'] != time:
                        entry['changes'] += 1
                        entry['stamp'] = time
                    for position, (before, after) in enumerate(zip(old, value)):
                        if before != after:
                            entry['bits'][position] += 1
                entry['value'] = value
    if edges == 0:
        raise InputError(f'{path}: the clock {clock} never rises')
    return variables, edges
