import re
from pathlib import Path

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")


class NetlistError(Exception):
    pass


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for token in TOKEN.findall(text):
        yield token[1:] if token.startswith("\\") else token


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


class Instance:
    def __init__(self, master, name, pins):
        self.master = master
        self.name = name
        self.pins = pins


class Stream:
    def __init__(self, items):
        self.items = items
        self.at = 0

    def __bool__(self):
        return self.at < len(self.items)

    def peek(self):
        return self.items[self.at] if self.at < len(self.items) else None

    def take(self):
        if self.at >= len(self.items):
            raise NetlistError("the text ends inside a statement")
        self.at += 1
        return self.items[self.at - 1]


def parse_expression(stream, module):
    token = stream.take()
    if token == "{":
        bits = []
        while True:
            bits += parse_expression(stream, module)
            token = stream.take()
            if token == "}":
                return bits
            if token != ",":
                raise NetlistError(f"{module.name}: unexpected {token!r} in a concatenation")
    if "'" in token:
        width, value = token.split("'")
        base = {"b": 2, "h": 16, "d": 10, "o": 8}[value[0].lower()]
        number = int(value[1:].replace("_", ""), base)
        return [f"1'b{(number >> index) & 1}" for index in range(int(width) - 1, -1, -1)]
    if stream.peek() == "[":
        stream.take()
        first = int(stream.take())
        if stream.peek() == ":":
            stream.take()
            second = int(stream.take())
            stream.take()
            step = -1 if first >= second else 1
            return [f"{token}[{index}]" for index in range(first, second + step, step)]
        stream.take()
        return [f"{token}[{first}]"]
    return module.bits(token)


def parse(paths):
    modules = {}
    for path in paths:
        stream = Stream(list(tokens(Path(path).read_text())))
        while stream:
            token = stream.take()
            if token != "module":
                continue
            module = Module(stream.take())
            modules[module.name] = module
            statement = []
            while True:
                if not stream:
                    raise NetlistError(f"{path}: module {module.name} has no endmodule")
                token = stream.take()
                if token == "endmodule":
                    break
                if token != ";":
                    statement.append(token)
                    continue
                read_statement(module, statement)
                statement = []
    return modules


def read_statement(module, statement):
    if not statement:
        return
    head = statement[0]
    if head == "(" and not module.ports:
        module.ports = [token for token in statement if token not in "(),"]
        return
    if head in ("input", "output", "inout", "wire", "supply0", "supply1", "tri"):
        body = statement[1:]
        span = None
        if body and body[0] == "[":
            span = (int(body[1]), int(body[3]))
            body = body[5:]
        for name in (token for token in body if token != ","):
            if span:
                module.ranges[name] = span
            if head in ("input", "output", "inout"):
                module.directions[name] = head
        return
    if head == "assign":
        equals = statement.index("=")
        left = parse_expression(Stream(statement[1:equals]), module)
        right = parse_expression(Stream(statement[equals + 1:]), module)
        if len(left) != len(right):
            raise NetlistError(f"{module.name}: assign of {len(right)} bits to {len(left)}")
        module.assigns += list(zip(left, right))
        return
    if head == "(" or head in ("parameter", "localparam", "timeunit", "timeprecision"):
        return
    master, name = statement[0], statement[1]
    if statement[2] != "(":
        raise NetlistError(f"{module.name}: cannot read the statement starting {' '.join(statement[:6])}")
    pins = {}
    stream = Stream(statement[3:-1])
    while stream:
        token = stream.take()
        if token == ",":
            continue
        if token != ".":
            raise NetlistError(f"{module.name}: instance {name} connects pins by order, which is not read")
        pin = stream.take()
        stream.take()
        if stream.peek() == ")":
            stream.take()
            pins[pin] = []
            continue
        pins[pin] = parse_expression(stream, module)
        if stream.take() != ")":
            raise NetlistError(f"{module.name}: instance {name} pin {pin} is not closed")
    module.instances.append(Instance(master, name, pins))


def cell_models(paths):
    """Pins of the kit's cells and memories, from their Verilog models."""
    return {module.name: module for module in parse_models(paths)}


def parse_models(paths):
    found = []
    for path in paths:
        text = Path(path).read_text()
        for match in re.finditer(r"^\s*module\s+(\w+)(.*?)^\s*endmodule", text, re.S | re.M):
            module = Module(match.group(1))
            for kind, span, names in re.findall(r"^\s*(input|output|inout)\b\s*(\[\s*\d+\s*:\s*\d+\s*\])?\s*([^;]*);",
                                                match.group(2), re.M):
                for name in re.split(r"[\s,]+", names.strip()):
                    if name:
                        module.directions[name] = kind
                        if span:
                            module.ranges[name] = tuple(int(value) for value in re.findall(r"\d+", span))
            found.append(module)
    return found
