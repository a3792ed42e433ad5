"""Reader for the structural Verilog that the router writes, bus pins split into bits."""

import re

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[bBdDhH][0-9a-fA-FxXzZ_]+|\d+|[(){}\[\]:;,.=#]")
CELL_OUTPUTS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}        # port -> (direction, [bits, most significant first])
        self.instances = {}    # instance -> (cell, {pin bit: net})
        self.assigns = {}      # net -> net


def bit_name(name, index=None):
    name = name[1:] if name.startswith("\\") else name
    return name if index is None else f"{name}[{index}]"


def read(paths):
    modules = {}
    for path in paths:
        with open(path) as source:
            text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", source.read(), flags=re.S)
        for body in re.finditer(r"\bmodule\b(.*?)\bendmodule\b", text, flags=re.S):
            module = parse_module(TOKEN.findall(body.group(1)))
            modules[module.name] = module
    if not modules:
        raise NetlistError(f"no module in {' '.join(paths)}")
    return modules


def split_statements(tokens):
    statement = []
    for token in tokens:
        if token == ";":
            yield statement
            statement = []
        else:
            statement.append(token)


def parse_expression(tokens, position, module):
    """Bits of one expression, most significant first, and the next position."""
    token = tokens[position]
    if token == "{":
        bits = []
        position += 1
        while tokens[position] != "}":
            more, position = parse_expression(tokens, position, module)
            bits += more
            if tokens[position] == ",":
                position += 1
        return bits, position + 1
    if "'" in token:
        width, value = token.split("'")
        digits = bin(int(value[1:].replace("_", ""), {"b": 2, "d": 10, "h": 16}[value[0].lower()]))[2:]
        width = int(width or len(digits))
        return [f"1'b{bit}" for bit in digits.zfill(width)[-width:]], position + 1
    if position + 1 < len(tokens) and tokens[position + 1] == "[":
        high = int(tokens[position + 2])
        if tokens[position + 3] == ":":
            low = int(tokens[position + 4])
            step = -1 if high >= low else 1
            return [bit_name(token, i) for i in range(high, low + step, step)], position + 6
        return [bit_name(token, high)], position + 4
    if token in module.ports:
        return list(module.ports[token][1]), position + 1
    return [bit_name(token)], position + 1


def parse_module(tokens):
    module = Module(tokens[0])
    statements = list(split_statements(tokens))
    for statement in statements[1:]:
        if not statement:
            continue
        keyword = statement[0]
        if keyword in ("input", "output", "inout"):
            rest = statement[1:]
            bits = None
            if rest[0] == "[":
                high, low = int(rest[1]), int(rest[3])
                step = -1 if high >= low else 1
                bits = range(high, low + step, step)
                rest = rest[5:]
            for name in [token for token in rest if token != ","]:
                port = bit_name(name)
                module.ports[port] = (keyword, [bit_name(port, i) for i in bits] if bits else [port])
        elif keyword == "assign":
            equals = statement.index("=")
            left, _ = parse_expression(statement, 1, module)
            right, _ = parse_expression(statement, equals + 1, module)
            module.assigns.update(zip(left, right))
        elif keyword not in ("wire", "reg", "supply0", "supply1", "tri"):
            cell, name = statement[0], bit_name(statement[1])
            pins = {}
            position = 3
            while position < len(statement) and statement[position] == ".":
                pin = bit_name(statement[position + 1])
                if statement[position + 3] == ")":
                    position += 4
                else:
                    bits, position = parse_expression(statement, position + 3, module)
                    position += 1
                    if len(bits) == 1:
                        pins[pin] = bits[0]
                    else:
                        for index, bit in enumerate(reversed(bits)):
                            pins[bit_name(pin, index)] = bit
                if position < len(statement) and statement[position] == ",":
                    position += 1
            module.instances[name] = (cell, pins)
    return module


def drivers(module, modules):
    """Map each net of a module to the instance pin or input port that drives it."""
    driven = {}
    for port, (direction, bits) in module.ports.items():
        if direction == "input":
            for bit in bits:
                driven[bit] = ("port", bit)
    for name, (cell, pins) in module.instances.items():
        inner = modules.get(cell)
        for pin, net in pins.items():
            if inner is not None:
                base = pin.split("[")[0]
                output = base in inner.ports and inner.ports[base][0] == "output"
            else:
                output = pin in CELL_OUTPUTS
            if output:
                driven[net] = (name, pin)
    for net, source in module.assigns.items():
        driven.setdefault(net, ("assign", source))
    return driven
