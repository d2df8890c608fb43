#!/usr/bin/env python3
"""Scan chain tracer"""

import argparse
import json
import os
import re
import sys
from collections import defaultdict

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(__file__))
import netlist  # noqa: E402

OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}
TRANSPARENT = {"BUF": ("A", "Y", False), "HB": ("A", "Y", False), "INV": ("A", "Y", True),
               "DLL": ("D", "Q", False), "DHL": ("D", "Q", False)}
SCAN_FLOP = re.compile(r"^SDF[HL]x")


class ChainError(Exception):
    pass


def build_graph(module, partition):
    """Map every net to the input pins that it drives, following assigns"""
    loads = defaultdict(list)
    drivers = {}
    for cell, name, pins in module.instances:
        match = netlist.CELL.match(cell)
        for pin, expression in pins.items():
            if partition is not None and cell == partition.name:
                direction = partition.ports.get(pin)
                if direction is None:
                    raise ChainError(f"{name}: partition has no port {pin}")
                port_bits = netlist.bits(pin, partition.widths)
                for port_bit, net in zip(port_bits, netlist.bits(expression, module.widths)):
                    if direction == "input":
                        loads[net].append((name, cell, port_bit))
                    else:
                        drivers[(name, port_bit)] = net
            else:
                for net in netlist.bits(expression, module.widths):
                    if pin in OUTPUT_PINS or (not match and pin.startswith("rd_out")):
                        drivers[(name, pin)] = net
                    else:
                        loads[net].append((name, cell, pin))
    aliases = defaultdict(list)
    for left, right in module.assigns:
        if len(left) != len(right):
            raise ChainError(f"assign of unequal widths in {module.name}")
        for target, source in zip(left, right):
            aliases[source].append(target)
    return loads, drivers, aliases


def trace(module, chain, loads, drivers, aliases, partition_chains):
    """Follow one chain from its scan_in bit to its scan_out bit"""
    counts = {"flops": 0, "own": 0, "half_cycles": 0, "latches": 0, "buffers": 0, "inverters": 0, "partitions": 0}
    first_falling = None
    inverted = False
    net = f"scan_in[{chain}]"
    end = f"scan_out[{chain}]"
    visited = set()
    while True:
        # Search through buffers, inverters and lockup latches for the next flop, partition or the output
        frontier = [(net, inverted, dict(counts))]
        found = []
        seen = set()
        while frontier:
            current, parity, tally = frontier.pop()
            if current in seen:
                continue
            seen.add(current)
            targets = [current] + aliases.get(current, [])
            for target in targets[1:]:
                frontier.append((target, parity, tally))
            if current == end:
                found.append(("end", None, parity, tally))
            for name, cell, pin in loads.get(current, []):
                match = netlist.CELL.match(cell)
                base = match.group(1) if match else cell
                kind = next((key for key in TRANSPARENT if base.startswith(key)), None)
                if match and SCAN_FLOP.match(base) and pin == "SI":
                    found.append(("flop", (name, base[3]), parity, tally))
                elif match and kind and pin == TRANSPARENT[kind][0]:
                    output = drivers.get((name, TRANSPARENT[kind][1]))
                    if output is not None:
                        counted = dict(tally)
                        counted["latches" if kind in ("DLL", "DHL") else "inverters" if kind == "INV" else "buffers"] += 1
                        frontier.append((output, parity ^ TRANSPARENT[kind][2], counted))
                elif not match and pin.startswith("scan_in["):
                    found.append(("partition", (name, pin), parity, tally))
        if len(found) != 1:
            places = ", ".join(f"{kind} {where}" for kind, where, _, _ in found) or "nothing"
            raise ChainError(f"chain {chain}: net {net} reaches {places}")
        kind, where, inverted, counts = found[0]
        if kind == "end":
            return {"chain": chain, **counts, "cycles": (counts["half_cycles"] + 1) // 2, "inverted": inverted,
                    "first_falling": bool(first_falling)}
        if where in visited:
            raise ChainError(f"chain {chain}: loop at {where}")
        visited.add(where)
        if kind == "flop":
            # Advance to the flop's next active edge, rising on even half cycles and falling on odd ones
            name, edge = where
            if first_falling is None:
                first_falling = edge == "L"
            counts["flops"] += 1
            counts["own"] += 1
            counts["half_cycles"] += 2 if (counts["half_cycles"] % 2 == 0) == (edge == "H") else 1
            inverted = not inverted
            net = drivers.get((name, "QN"))
        else:
            name, pin = where
            bit = int(re.search(r"\[(\d+)\]", pin).group(1))
            if bit not in partition_chains:
                raise ChainError(f"chain {chain}: no figures for partition chain {bit}")
            inner = partition_chains[bit]
            if first_falling is None:
                first_falling = inner.get("first_falling", False)
            if counts["half_cycles"] % 2:
                raise ChainError(f"chain {chain}: enters {name} half a cycle late")
            counts["half_cycles"] += inner["half_cycles"]
            counts["flops"] += inner["flops"]
            counts["latches"] += inner["latches"]
            counts["partitions"] += 1
            inverted ^= inner["inverted"]
            net = drivers.get((name, f"scan_out[{bit}]"))
        if net is None:
            raise ChainError(f"chain {chain}: {where} drives nothing")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--partition", help="partition netlist, whose chains pass through the top")
    parser.add_argument("--json", help="write the chains here")
    parser.add_argument("--bench", help="write the shift bench's chain table and DUT instance here")
    arguments = parser.parse_args()

    try:
        partition_chains = {}
        partition = None
        if arguments.partition:
            print(f"scan_chains: tracing the partition {arguments.partition}", flush=True)
            (_, partition), = netlist.read(arguments.partition).items()
            partition_chains = {entry["chain"]: entry for entry in run(partition, None, {})}
        print(f"scan_chains: tracing {arguments.netlist}", flush=True)
        (_, module), = netlist.read(arguments.netlist).items()
        chains = run(module, partition, partition_chains)
        if arguments.bench:
            write_bench(arguments.bench, module, chains)
    except (OSError, ValueError, netlist.NetlistError, ChainError) as error:
        print(f"scan_chains: FAIL, {error}")
        return 1

    # Print a line per chain, and count the flops on chains
    print(f"{'chain':>5} {'flops':>6} {'cycles':>6} {'latches':>7} {'buffers':>7} {'inverters':>9} {'partitions':>10} {'inverted':>8}")
    for entry in chains:
        print(f"{entry['chain']:5} {entry['flops']:6} {entry['cycles']:6} {entry['latches']:7} {entry['buffers']:7} "
              f"{entry['inverters']:9} {entry['partitions']:10} {'yes' if entry['inverted'] else 'no':>8}")
    own = sum(1 for cell, _, _ in module.instances if SCAN_FLOP.match(cell))
    on_chains = sum(entry["own"] for entry in chains)
    print(f"scan_chains: {own} scan flops in {module.name}, {on_chains} of them on its chains")
    if arguments.json:
        with open(arguments.json, "w") as handle:
            json.dump({"module": module.name, "chains": chains}, handle, indent=1)
    if on_chains != own:
        print("scan_chains: FAIL, some scan flops are on no chain")
        return 1
    print(f"FIGURE scan_chains {len(chains)}")
    print("scan_chains: PASS")
    return 0


def write_bench(path, module, chains):
    """Write the chain table and the instance of the netlist for the shift bench"""
    count = len(chains)
    if [entry["chain"] for entry in chains] != list(range(count)):
        raise ChainError("chains are not numbered from 0 without gaps")
    driven = {"scan_en": "1'b1", "test_mode": "1'b1", "rst_n": "1'b1", "trst_n": "1'b1",
              "clk": "clk", "tck": "tck", "scan_in": "scan_in", "scan_out": "scan_out"}
    lines = [f"localparam int CHAINS = {count};",
             f"localparam int CYCLES [CHAINS] = '{{{', '.join(str(entry['cycles']) for entry in chains)}}};",
             f"localparam bit INVERTED [CHAINS] = '{{{', '.join(str(int(entry['inverted'])) for entry in chains)}}};",
             f"localparam bit FIRST_FALLING [CHAINS] = "
             f"'{{{', '.join(str(int(entry.get('first_falling', False))) for entry in chains)}}};",
             f"localparam int LONGEST = {max(entry['cycles'] for entry in chains)};",
             "logic clk = 0;", "logic tck = 0;",
             "logic [CHAINS-1:0] scan_in = '0;", "wire [CHAINS-1:0] scan_out;", "",
             f"{module.name} dut ("]
    connections = []
    for port, direction in module.ports.items():
        if port in driven:
            connections.append(f"  .{port}({driven[port]})")
        elif direction == "input":
            connections.append(f"  .{port}('0)")
        else:
            connections.append(f"  .{port}()")
    lines.append(",\n".join(connections))
    lines.append(");")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def run(module, partition, partition_chains):
    loads, drivers, aliases = build_graph(module, partition)
    numbers = sorted(int(bit[len("scan_in["):-1]) for bit in netlist.bits("scan_in", module.widths))
    chains = []
    for number in numbers:
        chains.append(trace(module, number, loads, drivers, aliases, partition_chains))
    return chains


if __name__ == "__main__":
    sys.exit(main())
