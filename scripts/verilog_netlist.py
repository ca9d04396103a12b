"""Reader for flat structural Verilog netlists, as synthesis and the layout write them."""

import re

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<directive>`[A-Za-z_]\w*[^\n]*)
  | (?P<symbol>[()\[\]{}.,;:=\#])
  | (?P<other>\S)
""", re.S | re.X)

DECLARATIONS = {"input", "output", "inout", "wire", "tri", "supply0", "supply1"}


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.widths = {}
        self.instances = []
        self.assigns = []


class Instance:
    def __init__(self, master, name, line):
        self.master = master
        self.name = name
        self.line = line
        self.pins = {}


def tokens(text, path):
    """Words of the netlist with their line numbers, without comments and spaces."""
    line = 1
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        value = match.group()
        if kind in ("space", "comment", "directive"):
            line += value.count("\n")
            continue
        if kind == "other":
            raise NetlistError(f"{path}:{line}: unexpected character {value!r}")
        if kind == "escaped":
            value = value[1:]
        yield kind, value, line


def split_statements(text, path):
    """Group the words into statements, each ended by ';' or standing alone."""
    statement = []
    for kind, value, line in tokens(text, path):
        if not statement and kind == "name" and value == "endmodule":
            yield [(kind, value, line)]
            continue
        statement.append((kind, value, line))
        if value == ";" and kind == "symbol":
            yield statement
            statement = []
    if statement:
        raise NetlistError(f"{path}:{statement[0][2]}: statement without an end")


class Cursor:
    def __init__(self, words, path):
        self.words = words
        self.position = 0
        self.path = path

    def line(self):
        index = min(self.position, len(self.words) - 1)
        return self.words[index][2]

    def peek(self):
        return self.words[self.position][1] if self.position < len(self.words) else None

    def take(self, expected=None):
        if self.position >= len(self.words):
            raise NetlistError(f"{self.path}:{self.words[-1][2]}: statement ends early")
        kind, value, line = self.words[self.position]
        if expected is not None and value != expected:
            raise NetlistError(f"{self.path}:{line}: expected {expected!r}, found {value!r}")
        self.position += 1
        return value

    def take_name(self):
        kind, value, line = self.words[self.position]
        if kind not in ("name", "escaped"):
            raise NetlistError(f"{self.path}:{line}: expected a name, found {value!r}")
        self.position += 1
        return value


def constant_bits(text):
    """Bits of a sized constant, most significant first, as '0', '1', 'x' or 'z'."""
    match = re.fullmatch(r"(\d*)'[sS]?([bBoOdDhH])([0-9a-fA-FxXzZ_?]+)", text)
    if not match:
        value = int(text)
        width = max(value.bit_length(), 1)
        return [str((value >> bit) & 1) for bit in reversed(range(width))]
    width = int(match.group(1)) if match.group(1) else None
    base = match.group(2).lower()
    digits = match.group(3).replace("_", "").lower()
    per_digit = {"b": 1, "o": 3, "h": 4}.get(base)
    if per_digit is None:
        bits = [str((int(digits) >> bit) & 1) for bit in reversed(range(max(int(digits).bit_length(), 1)))]
    else:
        bits = []
        for digit in digits:
            if digit in "xz?":
                bits += [digit.replace("?", "z")] * per_digit
            else:
                bits += list(format(int(digit, 16), f"0{per_digit}b"))
    if width is not None:
        bits = (["0"] * width + bits)[-width:]
    return bits


def parse_range(cursor):
    cursor.take("[")
    high = int(cursor.take())
    cursor.take(":")
    low = int(cursor.take())
    cursor.take("]")
    return high, low


def parse_expression(cursor, module):
    """Bits of a connection, most significant first. A bit is a net name such
    as 'a' or 'a[3]', or a constant '0', '1', 'x' or 'z'."""
    word = cursor.peek()
    if word == "{":
        cursor.take("{")
        bits = []
        while True:
            bits += parse_expression(cursor, module)
            if cursor.peek() == ",":
                cursor.take(",")
                continue
            cursor.take("}")
            return bits
    kind = cursor.words[cursor.position][0]
    if kind == "number":
        return constant_bits(cursor.take())
    name = cursor.take_name()
    if cursor.peek() == "[":
        cursor.take("[")
        high = int(cursor.take())
        if cursor.peek() == ":":
            cursor.take(":")
            low = int(cursor.take())
            cursor.take("]")
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        cursor.take("]")
        return [f"{name}[{high}]"]
    width = module.widths.get(name)
    if width is None:
        return [name]
    high, low = width
    step = -1 if high >= low else 1
    return [f"{name}[{index}]" for index in range(high, low + step, step)]


def parse_declaration(cursor, module, keyword):
    width = None
    while cursor.peek() in ("wire", "reg", "signed", "logic"):
        cursor.take()
    if cursor.peek() == "[":
        width = parse_range(cursor)
    while True:
        name = cursor.take_name()
        if width is not None:
            module.widths[name] = width
        if keyword in ("input", "output", "inout"):
            module.directions[name] = keyword
        if keyword == "supply0":
            module.assigns.append(([name], ["0"]))
        if keyword == "supply1":
            module.assigns.append(([name], ["1"]))
        word = cursor.take()
        if word == ";":
            return
        if word != ",":
            raise NetlistError(f"{cursor.path}:{cursor.line()}: unexpected {word!r} in a declaration")


def parse_instance(cursor, module):
    line = cursor.line()
    master = cursor.take_name()
    if cursor.peek() == "#":
        raise NetlistError(f"{cursor.path}:{line}: parameters on instance of {master} are not read")
    instance = Instance(master, cursor.take_name(), line)
    cursor.take("(")
    position = 0
    if cursor.peek() != ")":
        while True:
            if cursor.peek() == ".":
                cursor.take(".")
                pin = cursor.take_name()
                cursor.take("(")
                bits = [] if cursor.peek() == ")" else parse_expression(cursor, module)
                cursor.take(")")
            else:
                pin = f"#{position}"
                bits = parse_expression(cursor, module)
            instance.pins[pin] = bits
            position += 1
            if cursor.peek() == ",":
                cursor.take(",")
                continue
            break
    cursor.take(")")
    cursor.take(";")
    module.instances.append(instance)


def parse_module_header(cursor, module):
    if cursor.peek() == "(":
        cursor.take("(")
        while cursor.peek() != ")":
            word = cursor.peek()
            if word in ("input", "output", "inout"):
                keyword = cursor.take()
                width = None
                while cursor.peek() in ("wire", "reg", "signed", "logic"):
                    cursor.take()
                if cursor.peek() == "[":
                    width = parse_range(cursor)
                name = cursor.take_name()
                module.directions[name] = keyword
                if width is not None:
                    module.widths[name] = width
                module.ports.append(name)
            else:
                module.ports.append(cursor.take_name())
            if cursor.peek() == ",":
                cursor.take(",")
        cursor.take(")")
    cursor.take(";")


def read(path):
    """Modules of the netlist by name. Any statement that is not a port or net
    declaration, a plain assign or a cell instance stops the reading."""
    with open(path, errors="replace") as handle:
        text = handle.read()
    modules = {}
    module = None
    for words in split_statements(text, path):
        cursor = Cursor(words, path)
        first = cursor.peek()
        if first == "module":
            if module is not None:
                raise NetlistError(f"{path}:{cursor.line()}: module inside module {module.name}")
            cursor.take()
            module = Module(cursor.take_name())
            parse_module_header(cursor, module)
            continue
        if module is None:
            raise NetlistError(f"{path}:{cursor.line()}: {first!r} outside a module")
        if first == "endmodule":
            modules[module.name] = module
            module = None
            continue
        if first in DECLARATIONS:
            cursor.take()
            parse_declaration(cursor, module, first)
            continue
        if first == "assign":
            cursor.take()
            while True:
                left = parse_expression(cursor, module)
                cursor.take("=")
                right = parse_expression(cursor, module)
                if len(left) != len(right):
                    if len(right) > len(left):
                        right = right[-len(left):]
                    else:
                        right = ["0"] * (len(left) - len(right)) + right
                module.assigns.append((left, right))
                if cursor.peek() == ",":
                    cursor.take(",")
                    continue
                break
            cursor.take(";")
            continue
        if cursor.words[0][0] in ("name", "escaped"):
            parse_instance(cursor, module)
            continue
        raise NetlistError(f"{path}:{cursor.line()}: statement not understood, starting {first!r}")
    if module is not None:
        raise NetlistError(f"{path}: module {module.name} has no endmodule")
    if not modules:
        raise NetlistError(f"{path}: no module found")
    return modules


def top_module(modules, name=None):
    """The named module, or the one module that no other instantiates."""
    if name is not None:
        if name not in modules:
            raise NetlistError(f"module {name} is not in the netlist")
        return modules[name]
    used = {instance.master for module in modules.values() for instance in module.instances}
    tops = [module for module in modules.values() if module.name not in used]
    if len(tops) != 1:
        raise NetlistError(f"cannot tell the top module among {sorted(m.name for m in tops)}")
    return tops[0]
