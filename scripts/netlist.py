"""Structural netlist reader"""

import re

CELL = re.compile(r"^(\w+?)_ASAP7_75t_(R|L|SL)$")
DECLARATIONS = ("input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1")
INSTANCE = re.compile(r"^(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\{[^{}]*\}|[^(){}]*?)\s*\)\s*(,|$)", re.S)
RANGE = re.compile(r"\[\s*(\d+)\s*:\s*(\d+)\s*\]")


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.widths = {}
        self.instances = []
        self.assigns = []


def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return re.sub(r"\s+", "", name)


def split_top_level(text):
    parts, depth, start = [], 0, 0
    for index, char in enumerate(text):
        if char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
        elif char == "," and depth == 0:
            parts.append(text[start:index])
            start = index + 1
    parts.append(text[start:])
    return [part.strip() for part in parts if part.strip()]


def bits(expression, widths):
    """Expand a connection into bit names, most significant first"""
    expression = expression.strip()
    if not expression:
        return []
    if expression.startswith("{"):
        return [bit for part in split_top_level(expression[1:-1]) for bit in bits(part, widths)]
    if re.fullmatch(r"\d*'[bB][01xXzZ]+", expression):
        return ["1'b" + value for value in expression.split("'")[1][1:]]
    match = re.fullmatch(r"(\\\S+\s|[A-Za-z_][\w$.]*)\s*\[\s*(\d+)\s*:\s*(\d+)\s*\]", expression)
    if match:
        base, high, low = clean(match.group(1)), int(match.group(2)), int(match.group(3))
        step = -1 if high >= low else 1
        return [f"{base}[{bit}]" for bit in range(high, low + step, step)]
    name = clean(expression)
    if name in widths and widths[name] is not None:
        high, low = widths[name]
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
    return [name]


def read(path):
    """Read a netlist into a dictionary of modules, raising NetlistError on any statement not understood"""
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"(?m)^\s*`[^\n]*", " ", text)
    text = re.sub(r"\bendmodule\b", "endmodule;", text)
    modules = {}
    module = None
    for number, statement in enumerate(text.split(";")):
        statement = statement.strip()
        if not statement:
            continue
        word = statement.split(None, 1)[0]
        if word == "module":
            match = re.match(r"module\s+(\\\S+|\w+)", statement)
            module = Module(clean(match.group(1)))
            modules[module.name] = module
        elif module is None:
            raise NetlistError(f"{path}: statement outside a module: {statement[:80]}")
        elif word == "endmodule":
            module = None
        elif word in DECLARATIONS:
            body = statement[len(word):].strip()
            width = RANGE.match(body)
            names = body[width.end():] if width else body
            for name in split_top_level(names):
                name = clean(name)
                module.widths[name] = (int(width.group(1)), int(width.group(2))) if width else None
                if word in ("input", "output", "inout"):
                    module.ports[name] = word
        elif word == "assign":
            left, right = statement[len("assign"):].split("=", 1)
            module.assigns.append((bits(left, module.widths), bits(right, module.widths)))
        else:
            match = INSTANCE.match(statement)
            if not match:
                raise NetlistError(f"{path}: statement not understood: {statement[:80]}")
            cell, name, body = clean(match.group(1)), clean(match.group(2)), match.group(3)
            pins = {pin.group(1): pin.group(2) for pin in PIN.finditer(body)}
            if PIN.sub("", body).strip():
                raise NetlistError(f"{path}: connections not understood in {name}")
            module.instances.append((cell, name, pins))
    if module is not None:
        raise NetlistError(f"{path}: module {module.name} has no endmodule")
    if not modules:
        raise NetlistError(f"{path}: no module")
    return modules
