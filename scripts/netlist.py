import re
from dataclasses import dataclass, field

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+|[()\[\]{},;.=:#]|\S")


class NetlistError(Exception):
    pass


@dataclass
class Module:
    name: str
    ports: dict = field(default_factory=dict)
    widths: dict = field(default_factory=dict)
    instances: dict = field(default_factory=dict)
    aliases: list = field(default_factory=list)


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def plain(token):
    return token[1:] if token.startswith("\\") else token


def read(path):
    with open(path, errors="replace") as stream:
        tokens = TOKEN.findall(strip_comments(stream.read()))
    modules, at = {}, 0
    while at < len(tokens):
        if tokens[at] != "module":
            at += 1
            continue
        module = Module(plain(tokens[at + 1]))
        at = tokens.index(";", at) + 1
        while tokens[at] != "endmodule":
            at = _statement(tokens, at, module)
        modules[module.name] = module
        at += 1
    if not modules:
        raise NetlistError(f"{path}: no module")
    return modules


def _range(tokens, at):
    if tokens[at] != "[":
        return None, at
    close = tokens.index("]", at)
    high, low = int(tokens[at + 1]), int(tokens[at + 3])
    return (high, low), close + 1


def _statement(tokens, at, module):
    end = tokens.index(";", at)
    head = tokens[at]
    if head in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
        width, position = _range(tokens, at + 1)
        for name in tokens[position:end]:
            if name == ",":
                continue
            name = plain(name)
            if head in ("input", "output", "inout"):
                module.ports[name] = head
            if width:
                module.widths[name] = width
        return end + 1
    if head == "assign":
        equal = tokens.index("=", at)
        left, right = _expression(tokens[at + 1:equal], module), _expression(tokens[equal + 1:end], module)
        if len(left) != len(right):
            raise NetlistError(f"assign of {len(right)} bits to {len(left)} in {module.name}")
        module.aliases += list(zip(left, right))
        return end + 1
    if head in ("timeunit", "timeprecision", "`timescale"):
        return end + 1
    # an instance: CELL [#(...)] NAME ( .PIN(expr), ... );
    cell, position = plain(head), at + 1
    if tokens[position] == "#":
        depth, position = 0, position + 1
        while True:
            depth += tokens[position] == "("
            depth -= tokens[position] == ")"
            position += 1
            if depth == 0:
                break
    name = plain(tokens[position])
    connections = {}
    position += 2
    while position < end - 1:
        if tokens[position] == ".":
            pin = plain(tokens[position + 1])
            depth, start = 0, position + 2
            position = start
            while True:
                depth += tokens[position] == "("
                depth -= tokens[position] == ")"
                position += 1
                if depth == 0:
                    break
            connections[pin] = _expression(tokens[start + 1:position - 1], module)
        else:
            position += 1
    module.instances[name] = (cell, connections)
    return end + 1


def _expression(tokens, module):
    """The bits of a connection, most significant first; constants become '1'b0' style strings."""
    if not tokens:
        return []
    if tokens[0] == "{":
        bits, depth, part = [], 0, []
        for token in tokens[1:-1]:
            depth += token == "{"
            depth -= token == "}"
            if token == "," and depth == 0:
                bits += _expression(part, module)
                part = []
            else:
                part.append(token)
        return bits + _expression(part, module)
    if "'" in tokens[0]:
        size, _, value = tokens[0].partition("'")
        base, digits = value[0].lower(), value[1:].replace("_", "")
        if base == "b":
            return [f"1'b{bit}" for bit in digits.rjust(int(size or len(digits)), "0")]
        number = int(digits, {"h": 16, "d": 10, "o": 8}[base])
        width = int(size or 32)
        return [f"1'b{(number >> bit) & 1}" for bit in reversed(range(width))]
    name = plain(tokens[0])
    if len(tokens) == 1:
        if name in module.widths:
            high, low = module.widths[name]
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        return [name]
    if tokens[1] == "[" and tokens[3] == "]":
        return [f"{name}[{tokens[2]}]"]
    if tokens[1] == "[" and tokens[3] == ":":
        high, low = int(tokens[2]), int(tokens[4])
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
    raise NetlistError(f"cannot read connection {' '.join(tokens)} in {module.name}")


class Nets:
    """Net connectivity of one flat module, with assign aliases merged."""

    def __init__(self, module):
        self.parent = {}
        for left, right in module.aliases:
            self.join(left, right)
        self.sinks, self.drivers = {}, {}
        self.module = module

    def find(self, name):
        while self.parent.get(name, name) != name:
            self.parent[name] = self.parent.get(self.parent[name], self.parent[name])
            name = self.parent[name]
        return name

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[first] = second

    def connect(self, outputs):
        """outputs: pin names that drive their net (X, Y, Q and the like)."""
        for instance, (cell, connections) in self.module.instances.items():
            for pin, bits in connections.items():
                if len(bits) != 1:
                    continue
                table = self.drivers if pin in outputs else self.sinks
                table.setdefault(self.find(bits[0]), []).append((instance, pin))
