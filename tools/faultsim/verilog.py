# Structural Verilog reader for flat netlists

import re

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<constant>\d*'[bBhHdD][0-9a-fA-FxXzZ_]+)
  | (?P<number>\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<punct>[()\[\]{}:;,.=])
""", re.S | re.X)


class VerilogError(Exception):
    pass


class Instance:
    def __init__(self, master, name, pins, line):
        self.master = master
        self.name = name
        self.pins = pins
        self.line = line


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []


def _tokenize(text, path):
    tokens = []
    line = 1
    position = 0
    for match in TOKEN.finditer(text):
        if match.start() != position:
            raise VerilogError(f'{path}:{line}: cannot read "{text[position:match.start()][:20]}"')
        position = match.end()
        kind = match.lastgroup
        value = match.group()
        if kind == 'space':
            line += value.count('\n')
            continue
        if kind == 'escaped':
            kind, value = 'name', value[1:]
        tokens.append((kind, value, line))
    if position != len(text):
        raise VerilogError(f'{path}:{line}: cannot read "{text[position:position + 20]}"')
    return tokens


class _Reader:
    def __init__(self, tokens, path):
        self.tokens = tokens
        self.position = 0
        self.path = path

    def peek(self):
        return self.tokens[self.position][1] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        if self.position >= len(self.tokens):
            raise VerilogError(f'{self.path}: file ends early')
        kind, value, line = self.tokens[self.position]
        if expected is not None and value != expected:
            raise VerilogError(f'{self.path}:{line}: expected "{expected}", found "{value}"')
        self.position += 1
        return value

    def line(self):
        return self.tokens[min(self.position, len(self.tokens) - 1)][2]

    def kind(self):
        return self.tokens[self.position][0]


def bits(module, name):
    if name in module.ranges:
        high, low = module.ranges[name]
        step = -1 if high >= low else 1
        return [f'{name}[{index}]' for index in range(high, low + step, step)]
    return [name]


def _expression(reader, module):
    # Read a net expression as a list of bit names, most significant first
    value = reader.peek()
    if value == '{':
        reader.take('{')
        collected = []
        while True:
            collected.extend(_expression(reader, module))
            if reader.peek() == ',':
                reader.take(',')
                continue
            reader.take('}')
            return collected
    if reader.kind() == 'constant':
        text = reader.take()
        width, _, digits = text.partition("'")
        base = digits[0].lower()
        digits = digits[1:].replace('_', '')
        if base != 'b' or any(digit not in '01' for digit in digits):
            raise VerilogError(f'{reader.path}:{reader.line()}: constant {text} is not modelled')
        count = int(width) if width else len(digits)
        digits = digits.rjust(count, '0')[-count:]
        return [f"1'b{digit}" for digit in digits]
    if reader.kind() != 'name':
        raise VerilogError(f'{reader.path}:{reader.line()}: expected a net, found "{value}"')
    name = reader.take()
    if reader.peek() == '[':
        reader.take('[')
        high = int(reader.take())
        if reader.peek() == ':':
            reader.take(':')
            low = int(reader.take())
            reader.take(']')
            step = -1 if high >= low else 1
            return [f'{name}[{index}]' for index in range(high, low + step, step)]
        reader.take(']')
        return [f'{name}[{high}]']
    return bits(module, name)


def read(path):
    with open(path) as handle:
        reader = _Reader(_tokenize(handle.read(), path), path)
    modules = {}
    while reader.peek() is not None:
        reader.take('module')
        module = Module(reader.take())
        reader.take('(')
        while reader.peek() != ')':
            reader.take()
        reader.take(')')
        reader.take(';')

        # Read declarations, assignments and instances up to endmodule
        while reader.peek() != 'endmodule':
            keyword = reader.peek()
            if keyword in ('input', 'output', 'inout', 'wire'):
                reader.take()
                span = None
                if reader.peek() == '[':
                    reader.take('[')
                    high = int(reader.take())
                    reader.take(':')
                    low = int(reader.take())
                    reader.take(']')
                    span = (high, low)
                while True:
                    name = reader.take()
                    if span:
                        module.ranges[name] = span
                    if keyword != 'wire':
                        module.ports[name] = keyword
                    if reader.peek() == ',':
                        reader.take(',')
                        continue
                    reader.take(';')
                    break
            elif keyword == 'assign':
                reader.take()
                line = reader.line()
                left = _expression(reader, module)
                reader.take('=')
                right = _expression(reader, module)
                reader.take(';')
                if len(left) != len(right):
                    raise VerilogError(f'{path}:{line}: assignment of {len(right)} bits to {len(left)}')
                module.assigns.extend(zip(left, right))
            else:
                line = reader.line()
                master = reader.take()
                if reader.peek() == '#':
                    raise VerilogError(f'{path}:{line}: parameters on {master} are not modelled')
                name = reader.take()
                reader.take('(')
                pins = {}
                while reader.peek() != ')':
                    reader.take('.')
                    pin = reader.take()
                    reader.take('(')
                    pins[pin] = _expression(reader, module) if reader.peek() != ')' else []
                    reader.take(')')
                    if reader.peek() == ',':
                        reader.take(',')
                reader.take(')')
                reader.take(';')
                module.instances.append(Instance(master, name, pins, line))
        reader.take('endmodule')
        modules[module.name] = module
    return modules
