#!/usr/bin/env python3
"""Net activity to pin activity"""

import argparse
import os
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "scripts"))
import netlist  # noqa: E402

TOKEN = re.compile(r'\(|\)|"[^"]*"|(?:\\.|[^\s()\\"])+')
MACRO = re.compile(r"^fakeram7_")


class SaifError(Exception):
    pass


class Scope:
    def __init__(self, name):
        self.name = name
        self.nets = {}
        self.children = {}


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def escape(name):
    return re.sub(r"([^A-Za-z0-9_])", r"\\\1", name)


def parse(path):
    """Read a SAIF file into its header and a tree of scopes"""
    with open(path) as handle:
        tokens = TOKEN.findall(handle.read())
    header = {}
    root = Scope("")
    position = 0

    def expect(token):
        nonlocal position
        if position >= len(tokens) or tokens[position] != token:
            found = tokens[position] if position < len(tokens) else "the end"
            raise SaifError(f"{path}: expected '{token}' at token {position}, found {found}")
        position += 1

    def skip_group():
        nonlocal position
        depth = 0
        while position < len(tokens):
            token = tokens[position]
            position += 1
            if token == "(":
                depth += 1
            elif token == ")":
                depth -= 1
                if depth == 0:
                    return
        raise SaifError(f"{path}: unbalanced parentheses")

    def read_net_list(scope):
        nonlocal position
        while tokens[position] == "(":
            position += 1
            name = unescape(tokens[position])
            position += 1
            values = {}
            while tokens[position] == "(":
                key, value = tokens[position + 1], tokens[position + 2]
                if tokens[position + 3] != ")":
                    raise SaifError(f"{path}: net {name}: unexpected token {tokens[position + 3]}")
                values[key] = int(value)
                position += 4
            expect(")")
            if not {"T0", "T1", "TC"} <= values.keys():
                raise SaifError(f"{path}: net {name} in {scope.name} lacks T0, T1 or TC")
            scope.nets[name] = (values["T0"], values["T1"], values.get("TX", 0), values["TC"])
        expect(")")

    def read_instance(parent):
        nonlocal position
        name = unescape(tokens[position])
        position += 1
        if tokens[position] not in ("(", ")"):
            position += 1
        scope = Scope(name)
        parent.children[name] = scope
        while tokens[position] == "(":
            word = tokens[position + 1]
            if word == "NET":
                position += 2
                read_net_list(scope)
            elif word == "INSTANCE":
                position += 2
                read_instance(scope)
            else:
                skip_group()
        expect(")")

    expect("(")
    expect("SAIFILE")
    while tokens[position] == "(":
        word = tokens[position + 1]
        if word == "INSTANCE":
            position += 2
            read_instance(root)
        elif word in ("DURATION", "TIMESCALE", "DIVIDER"):
            header[word] = " ".join(tokens[position + 2:tokens.index(")", position)])
            skip_group()
        else:
            skip_group()
    expect(")")
    if "DURATION" not in header:
        raise SaifError(f"{path}: no DURATION")
    return header, root


def find_scope(root, path):
    scope = root
    for part in path.split("/"):
        if part not in scope.children:
            raise SaifError(f"scope {path}: no instance {part} in {scope.name or 'the file'}")
        scope = scope.children[part]
    return scope


class Writer:
    def __init__(self, handle, duration):
        self.handle = handle
        self.duration = duration
        self.pins = 0
        self.constant = 0
        self.missing = []
        self.unconnected = 0
        self.x_time = 0

    def entry(self, name, values):
        t0, t1, tx, tc = values
        self.x_time += tx
        self.handle.write(f"({escape(name)} (T0 {t0}) (T1 {t1}) (TX {tx}) (TC {tc}))\n")

    def value(self, scope, net):
        if net in ("1'b0", "1'b1"):
            self.constant += 1
            return (self.duration, 0, 0, 0) if net == "1'b0" else (0, self.duration, 0, 0)
        return scope.nets.get(net)

    def module(self, scope, module, modules, partition, label):
        self.handle.write("(NET\n")
        for port in module.ports:
            for bit in netlist.bits(port, module.widths):
                if bit in scope.nets:
                    self.entry(bit, scope.nets[bit])
        self.handle.write(")\n")
        for cell, name, pins in module.instances:
            if cell == partition:
                if name not in scope.children:
                    raise SaifError(f"{label}: partition instance {name} has no scope in the activity file")
                self.handle.write(f"(INSTANCE {escape(name)}\n")
                self.module(scope.children[name], modules[partition], modules, partition, f"{label}/{name}")
                self.handle.write(")\n")
                continue
            if not (netlist.CELL.match(cell) or MACRO.match(cell)):
                raise SaifError(f"{label}: instance {name} of unknown cell {cell}")
            lines = []
            for pin, expression in pins.items():
                nets = netlist.bits(expression, module.widths)
                if not nets:
                    self.unconnected += 1
                    continue
                width = len(nets)
                for index, net in enumerate(nets):
                    pin_bit = pin if width == 1 else f"{pin}[{width - 1 - index}]"
                    values = self.value(scope, net)
                    if values is None:
                        self.missing.append(f"{label}/{name}/{pin_bit} ({net})")
                        continue
                    lines.append((pin_bit, values))
            if lines:
                self.handle.write(f"(INSTANCE {escape(name)}\n(NET\n")
                for pin_bit, values in lines:
                    self.entry(pin_bit, values)
                    self.pins += 1
                self.handle.write(")\n)\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--saif", required=True, help="net activity written by the simulator")
    parser.add_argument("--scope", required=True, help="instance path of the design in that file, with / between levels")
    parser.add_argument("--top", required=True, help="netlist of the top level")
    parser.add_argument("--partition", required=True, help="netlist of the partition")
    parser.add_argument("--out", required=True, help="pin activity to write")
    arguments = parser.parse_args()

    try:
        header, root = parse(arguments.saif)
        scope = find_scope(root, arguments.scope)
        modules = netlist.read(arguments.top)
        partition_modules = netlist.read(arguments.partition)
    except (OSError, SaifError, netlist.NetlistError) as error:
        print(f"saif_pins: FAIL, {error}")
        return 1
    if len(modules) != 1 or len(partition_modules) != 1:
        print("saif_pins: FAIL, each netlist must hold exactly one module")
        return 1
    top = next(iter(modules.values()))
    partition = next(iter(partition_modules.values()))
    modules.update(partition_modules)

    duration = int(header["DURATION"])
    net_count = len(scope.nets)
    try:
        with open(arguments.out, "w") as handle:
            handle.write('(SAIFILE\n(SAIFVERSION "2.0")\n(DIRECTION "backward")\n(DESIGN )\n(PROGRAM_NAME "saif_pins")\n')
            handle.write(f"(DIVIDER / )\n(TIMESCALE {header.get('TIMESCALE', '1 ps')})\n(DURATION {duration})\n")
            parts = arguments.scope.split("/")
            for part in parts[:-1]:
                handle.write(f"(INSTANCE {escape(part)}\n")
            handle.write(f"(INSTANCE {escape(parts[-1])}\n")
            writer = Writer(handle, duration)
            writer.module(scope, top, modules, partition.name, parts[-1])
            handle.write(")\n" * len(parts))
            handle.write(")\n")
    except (OSError, SaifError) as error:
        print(f"saif_pins: FAIL, {error}")
        return 1

    print(f"saif_pins: {net_count} nets at the top, {writer.pins} pins written, {writer.constant} on constants, "
          f"{writer.unconnected} unconnected, {len(writer.missing)} with no activity")
    for line in writer.missing[:10]:
        print(f"  no activity: {line}")
    x_share = writer.x_time / max(1, writer.pins * duration)
    print(f"saif_pins: unknown for {100 * x_share:.3f}% of pin time")
    if writer.missing:
        print(f"saif_pins: FAIL, {len(writer.missing)} pins have no activity in {arguments.saif}")
        return 1
    print("saif_pins: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
