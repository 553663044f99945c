# Liberty reader for cell functions

import re

TOKEN = re.compile(r'"(?:[^"\\]|\\.|\\\n)*"|[A-Za-z0-9_.!\'*+^&|-]+(?:\[[^\]]*\])*|[{}();,:]', re.S)
COMMENT = re.compile(r'/\*.*?\*/', re.S)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.children = []

    def find(self, kind):
        return [child for child in self.children if child.kind == kind]


class LibertyError(Exception):
    pass


def _tokens(text):
    text = COMMENT.sub(' ', text)
    text = text.replace('\\\n', ' ')
    for token in TOKEN.findall(text):
        if token.startswith('"'):
            yield ('string', token[1:-1])
        elif token in '{}();,' or token == ':':
            yield ('punct', token)
        else:
            yield ('word', token)


def parse(path):
    with open(path) as handle:
        tokens = list(_tokens(handle.read()))
    position = 0
    root = Group('file', [])
    stack = [root]

    # Walk the token stream as statements: groups, simple and complex attributes
    while position < len(tokens):
        kind, value = tokens[position]
        if kind == 'punct' and value == '}':
            stack.pop()
            position += 1
            if not stack:
                raise LibertyError(f'{path}: unbalanced braces')
            continue
        if kind == 'punct' and value == ';':
            position += 1
            continue
        if kind == 'punct':
            raise LibertyError(f'{path}: unexpected "{value}" at token {position}')
        name = value
        following = tokens[position + 1] if position + 1 < len(tokens) else ('punct', ';')
        if following == ('punct', ':'):
            # Take one value token, since some libraries leave out the semicolon
            if position + 2 >= len(tokens) or tokens[position + 2][0] == 'punct':
                raise LibertyError(f'{path}: attribute {name} has no value')
            stack[-1].attributes[name] = tokens[position + 2][1]
            position += 3
            continue
        if following == ('punct', '('):
            position += 2
            args = []
            depth = 1
            while position < len(tokens):
                token = tokens[position]
                if token == ('punct', '('):
                    depth += 1
                elif token == ('punct', ')'):
                    depth -= 1
                    if depth == 0:
                        break
                elif token != ('punct', ','):
                    args.append(token[1])
                position += 1
            position += 1
            if position < len(tokens) and tokens[position] == ('punct', '{'):
                group = Group(name, args)
                stack[-1].children.append(group)
                stack.append(group)
                position += 1
            else:
                stack[-1].attributes.setdefault(name, args)
            continue
        raise LibertyError(f'{path}: cannot read statement "{name}" at token {position}')
    if len(stack) != 1:
        raise LibertyError(f'{path}: file ends inside group {stack[-1].kind}')
    return root


# Boolean expressions of Liberty, as truth tables over a list of variables

class Expression:
    def __init__(self, text):
        self.text = text
        self.tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!'*&+|^()]", text)
        if ''.join(self.tokens) != re.sub(r'\s+', '', text):
            raise LibertyError(f'cannot read function "{text}"')
        self.names = []
        for token in self.tokens:
            if re.match(r'[A-Za-z_]', token) and token not in self.names:
                self.names.append(token)

    def table(self, variables):
        count = len(variables)
        full = (1 << (1 << count)) - 1
        masks = {}
        for index, name in enumerate(variables):
            mask = 0
            for row in range(1 << count):
                if row >> index & 1:
                    mask |= 1 << row
            masks[name] = mask
        for name in self.names:
            if name not in masks:
                raise LibertyError(f'function "{self.text}" uses {name}, which is not among {variables}')
        self.position = 0
        value = self._or(masks, full)
        if self.position != len(self.tokens):
            raise LibertyError(f'cannot read function "{self.text}"')
        return value

    def _peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def _or(self, masks, full):
        value = self._and(masks, full)
        while self._peek() in ('+', '|'):
            self.position += 1
            value |= self._and(masks, full)
        return value

    def _and(self, masks, full):
        value = self._xor(masks, full)
        while True:
            token = self._peek()
            if token in ('*', '&'):
                self.position += 1
            elif token is None or token in ('+', '|', ')', '^', "'"):
                return value
            value &= self._xor(masks, full)

    def _xor(self, masks, full):
        value = self._unary(masks, full)
        while self._peek() == '^':
            self.position += 1
            value ^= self._unary(masks, full)
        return value

    def _unary(self, masks, full):
        inverted = False
        while self._peek() == '!':
            self.position += 1
            inverted = not inverted
        token = self._peek()
        if token is None:
            raise LibertyError(f'function "{self.text}" ends early')
        self.position += 1
        if token == '(':
            value = self._or(masks, full)
            if self._peek() != ')':
                raise LibertyError(f'function "{self.text}" misses a parenthesis')
            self.position += 1
        elif token == '0':
            value = 0
        elif token == '1':
            value = full
        elif token in masks:
            value = masks[token]
        else:
            raise LibertyError(f'function "{self.text}" has "{token}" out of place')
        while self._peek() == "'":
            self.position += 1
            inverted = not inverted
        return value ^ full if inverted else value


# Cell descriptions

class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.clock_pins = set()
        self.flop = None
        self.gate = None
        self.buses = {}
        self.latch = False
        self.memory = False
        self.scan_in = None
        self.scan_enable = None
        self.problem = None

    @property
    def physical(self):
        return not self.outputs and self.flop is None and self.gate is None


def _unquote(value):
    return value.strip().strip('"')


def _statetable_enable(cell, group):
    # Read the latch value that a precontrol clock gate holds while its clock is low
    inputs = group.args[0].split()
    rows = group.attributes.get('table', '')
    rows = [row.strip() for row in _unquote(rows).split(',') if row.strip()]
    clock = [pin for pin in inputs if pin in cell.clock_pins]
    if len(clock) != 1:
        raise LibertyError(f'{cell.name}: the statetable has no single clock among {inputs}')
    enables = [pin for pin in inputs if pin != clock[0]]
    table = 0
    for row in range(1 << len(enables)):
        levels = {pin: 'H' if row >> index & 1 else 'L' for index, pin in enumerate(enables)}
        levels[clock[0]] = 'L'
        found = None
        for line in rows:
            fields = line.split(':')
            if len(fields) != 3:
                raise LibertyError(f'{cell.name}: cannot read statetable row "{line}"')
            pattern = fields[0].split()
            if all(want in ('-', levels[pin]) for want, pin in zip(pattern, inputs)):
                found = fields[2].strip()
                break
        if found not in ('H', 'L'):
            raise LibertyError(f'{cell.name}: the latch value is not set while the clock is low')
        if found == 'H':
            table |= 1 << row
    return enables, table


def read_cells(paths):
    cells = {}
    for path in paths:
        root = parse(path)
        for library in root.find('library'):
            for group in library.find('cell'):
                cell = Cell(group.args[0])
                try:
                    _read_cell(cell, group)
                except LibertyError as error:
                    cell.problem = str(error)
                cells[cell.name] = cell
    return cells


def _read_cell(cell, group):
    if True:
        if True:
                for pin in group.find('pin') + group.find('bus'):
                    direction = _unquote(pin.attributes.get('direction', ''))
                    name = pin.args[0]
                    if pin.kind == 'bus':
                        cell.buses[name] = direction
                    if direction == 'input':
                        cell.inputs.append(name)
                        if _unquote(pin.attributes.get('clock', 'false')) == 'true' or \
                                _unquote(pin.attributes.get('clock_gate_clock_pin', 'false')) == 'true':
                            cell.clock_pins.add(name)
                    elif direction == 'output':
                        if 'three_state' in pin.attributes:
                            raise LibertyError(f'{cell.name}: three-state output {name} is not modelled')
                        function = pin.attributes.get('function')
                        cell.outputs[name] = Expression(_unquote(function)) if function else None
                    elif direction == 'internal':
                        continue
                    elif direction:
                        raise LibertyError(f'{cell.name}: {direction} pin {name} is not modelled')
                for ff in group.find('ff'):
                    attributes = {key: _unquote(value) for key, value in ff.attributes.items()}
                    if 'clear_preset_var1' in attributes:
                        raise LibertyError(f'{cell.name}: clear and preset together are not modelled')
                    clock = attributes.get('clocked_on', '')
                    if clock not in cell.inputs:
                        raise LibertyError(f'{cell.name}: flip-flop clocked on "{clock}", not on a plain pin')
                    cell.clock_pins.add(clock)
                    cell.flop = {
                        'state': ff.args[0],
                        'inverted': ff.args[1] if len(ff.args) > 1 else None,
                        'clock': clock,
                        'next': Expression(attributes['next_state']),
                        'clear': Expression(attributes['clear']) if 'clear' in attributes else None,
                        'preset': Expression(attributes['preset']) if 'preset' in attributes else None,
                    }
                for test in group.find('test_cell'):
                    for pin in test.find('pin'):
                        kind = _unquote(pin.attributes.get('signal_type', ''))
                        if kind == 'test_scan_in':
                            cell.scan_in = pin.args[0]
                        elif kind == 'test_scan_enable':
                            cell.scan_enable = pin.args[0]
                cell.latch = bool(group.find('latch'))
                cell.memory = bool(group.find('memory'))
                integrated = group.attributes.get('clock_gating_integrated_cell')
                if integrated:
                    kind = _unquote(integrated)
                    if kind not in ('latch_posedge', 'latch_posedge_precontrol'):
                        raise LibertyError(f'{cell.name}: clock gate kind {kind} is not modelled')
                    tables = group.find('statetable')
                    if len(tables) != 1:
                        raise LibertyError(f'{cell.name}: clock gate without one statetable')
                    enables, table = _statetable_enable(cell, tables[0])
                    out = [pin for pin in group.find('pin') if
                           _unquote(pin.attributes.get('clock_gate_out_pin', 'false')) == 'true']
                    if len(out) != 1:
                        raise LibertyError(f'{cell.name}: clock gate without one output')
                    cell.gate = {'enables': enables, 'table': table, 'output': out[0].args[0]}
                    cell.outputs = {out[0].args[0]: None}
