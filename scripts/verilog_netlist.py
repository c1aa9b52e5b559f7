"""Reader for the flat structural Verilog that synthesis and the layout flow write."""

import re

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bhdoBHDO][0-9a-fA-FxzXZ_]+|\d+|\S")
DIRECTIONS = ("input", "output", "inout")


class Module:
    def __init__(self, name):
        self.name = name
        self.port_order = []
        self.ports = {}      # port name -> (direction, msb, lsb) or (direction, None, None)
        self.ranges = {}     # bus name -> (msb, lsb)
        self.instances = []  # (cell, instance, {pin: [bits, MSB first]})
        self.assigns = []    # (left bit, right bit)

    def port_bits(self, name):
        """Bits of a port, MSB first."""
        _, msb, lsb = self.ports[name]
        return expand_range(name, msb, lsb)


def expand_range(name, msb, lsb):
    if msb is None:
        return [name]
    step = -1 if msb >= lsb else 1
    return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def statements(text):
    """Token lists of the statements, split at semicolons."""
    current = []
    for token in TOKEN.findall(strip_comments(text)):
        if token == ";":
            yield current
            current = []
        else:
            current.append(token)
    if current:
        yield current


def parse_range(tokens, position):
    """[msb:lsb] at tokens[position], returns (msb, lsb, next position)."""
    if position < len(tokens) and tokens[position] == "[":
        msb = int(tokens[position + 1])
        if tokens[position + 2] == ":":
            lsb = int(tokens[position + 3])
            return msb, lsb, position + 5
        return msb, msb, position + 3
    return None, None, position


def constant_bits(token):
    """Bits of a sized constant, MSB first, as 1'b0, 1'b1, 1'bx or 1'bz."""
    width, value = token.split("'")
    width = int(width)
    base = {"b": 1, "o": 3, "h": 4}.get(value[0].lower())
    digits = value[1:].replace("_", "").lower()
    if base is None:
        text = format(int(digits), "b")
    else:
        text = "".join(digit * base if digit in "xz" else format(int(digit, 16), f"0{base}b") for digit in digits)
    text = text.rjust(width, "0")[-width:]
    return [f"1'b{digit}" for digit in text]


def parse_expression(tokens, module):
    """Bits of a connection, MSB first: a name, a bit or part select, a constant or a concatenation."""
    bits = []
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token in "{},":
            position += 1
            continue
        if re.match(r"\d+'", token):
            bits += constant_bits(token)
            position += 1
            continue
        if position + 1 < len(tokens) and tokens[position + 1] == "[":
            msb, lsb, position = parse_range(tokens, position + 1)
            bits += expand_range(token, msb, lsb)
            continue
        if token in module.ranges:
            bits += expand_range(token, *module.ranges[token])
        else:
            bits.append(token)
        position += 1
    return bits


def parse_instance(tokens, module):
    cell, name = tokens[0], tokens[1]
    pins = {}
    position = 3
    while position < len(tokens):
        if tokens[position] == ".":
            pin = tokens[position + 1]
            depth = 0
            start = position + 3
            end = start
            while True:
                if tokens[end] == "(":
                    depth += 1
                elif tokens[end] == ")":
                    if depth == 0:
                        break
                    depth -= 1
                end += 1
            pins[pin] = parse_expression(tokens[start:end], module)
            position = end + 1
        else:
            position += 1
    module.instances.append((cell, name, pins))


def parse(text):
    """Modules of a netlist by name."""
    modules = {}
    module = None
    for tokens in statements(text):
        if not tokens:
            continue
        keyword = tokens[0]
        if keyword == "module":
            module = Module(tokens[1])
            module.port_order = [token for token in tokens[2:] if token not in "(),"]
            modules[module.name] = module
            continue
        if keyword == "endmodule":
            module = None
            if len(tokens) > 1 and tokens[1] == "module":
                module = Module(tokens[2])
                module.port_order = [token for token in tokens[3:] if token not in "(),"]
                modules[module.name] = module
            continue
        if module is None:
            continue
        if keyword in DIRECTIONS or keyword == "wire":
            position = 1
            while position < len(tokens) and tokens[position] in ("wire", "reg", "logic", "signed"):
                position += 1
            msb, lsb, position = parse_range(tokens, position)
            for name in tokens[position:]:
                if name == ",":
                    continue
                if msb is not None:
                    module.ranges[name] = (msb, lsb)
                if keyword in DIRECTIONS:
                    module.ports[name] = (keyword, msb, lsb)
        elif keyword == "assign":
            equal = tokens.index("=")
            left = parse_expression(tokens[1:equal], module)
            right = parse_expression(tokens[equal + 1:], module)
            module.assigns += list(zip(left, right))
        else:
            parse_instance(tokens, module)
    return modules


def read(path):
    with open(path) as handle:
        return parse(handle.read())


def cell_outputs(path):
    """Output pins of every module in a model file, by module name."""
    outputs = {}
    with open(path) as handle:
        text = strip_comments(handle.read())
    for match in re.finditer(r"^\s*module\s+(\w+)(.*?)^\s*endmodule", text, re.S | re.M):
        names = set()
        for declaration in re.finditer(r"\boutput\b([^;]*?)(?=;|\binput\b|\binout\b|\)\s*;)", match.group(2)):
            words = re.sub(r"\[[^\]]*\]", " ", declaration.group(1))
            for word in re.findall(r"[A-Za-z_]\w*", words):
                if word not in ("logic", "reg", "wire", "signed"):
                    names.add(word)
        outputs[match.group(1)] = names
    return outputs
