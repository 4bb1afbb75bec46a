#!/usr/bin/env python3
"""Chip power by unit and group, with the clock tree charged to the units it clocks."""
import argparse
import collections
import csv
import re
import sys

# Units as the split names them, deepest first
UNITS = [
    ("u_core.u_steering.u_cordic.", "steering CORDIC"),
    ("u_core.u_steering.", "steering and loop filters"),
    ("u_core.u_canceller.u_replica.", "replica bank logic"),
    ("u_core.u_canceller.", "canceller"),
    ("u_core.u_regs.", "registers"),
    ("u_core.u_collector.", "dump collector"),
    ("u_core.u_rx.", "receive interface"),
    ("u_core.u_tx.", "transmit generator"),
    ("u_core.u_spi.", "SPI"),
    ("u_core.u_port_regs.", "port registers"),
    ("u_core.u_station.", "sample station"),
    ("u_core.g_channel", "tiles (top cells)"),
    ("u_pad_", "pads"),
    ("IO_", "pads"),
]
THROUGH = re.compile(r"sg13g2_(buf|inv|mux2|dlygate|slgcp|lgcp|IOPadIn)")
FLOP = re.compile(r"sg13g2_s?dfr|sg13g2_dll")
GATE = re.compile(r"sg13g2_s?lgcp")


def unit_of(name):
    for prefix, unit in UNITS:
        if name.startswith(prefix):
            return unit
    return "rest of the top"


def read_graph(path):
    loads = collections.defaultdict(list)
    outputs = collections.defaultdict(list)
    masters = {}
    for number, line in enumerate(open(path), 1):
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 5:
            sys.exit(f"power_split: {path}:{number}: unparsed line")
        inst, master, pin, direction, net = fields
        inst = inst.replace("\\", "")
        masters[inst] = master
        if direction in ("INPUT", "INOUT"):
            loads[net].append((inst, master, pin))
        if direction == "OUTPUT" or (master.startswith("sg13g2_IOPadIn") and pin == "p2c"):
            outputs[inst].append(net)
    return loads, outputs, masters


def read_power(path):
    power = {}
    with open(path) as table:
        for row in csv.DictReader(table, delimiter="\t"):
            power[row["instance"]] = (row["cell"], float(row["total_w"]))
    if not power:
        sys.exit(f"power_split: {path} holds no instance")
    return power


def clock_tree(loads, outputs, root):
    """Children of each clock cell, from the root net down to the clock pins."""
    children = collections.defaultdict(list)
    sinks = set()
    seen = set()
    stack = [("ROOT", root)]
    while stack:
        parent, net = stack.pop()
        for inst, master, pin in loads[net]:
            if (inst, pin) in seen:
                continue
            seen.add((inst, pin))
            children[parent].append(inst)
            if THROUGH.match(master) and pin not in ("S", "SCE", "GATE"):
                stack.extend((inst, out) for out in outputs[inst])
            else:
                sinks.add(inst)
    if not sinks:
        sys.exit(f"power_split: no clock pin below net {root}")
    return children, sinks


def leaves(node, children, sinks):
    """Clock pins below a clock cell."""
    found = []
    stack = [node]
    while stack:
        item = stack.pop()
        if item in sinks:
            found.append(item)
        stack.extend(children.get(item, []))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--graph", required=True)
    parser.add_argument("--power", required=True)
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--label", default="")
    parser.add_argument("--sinks", help="write each clock pin's share of the clock tree's power here")
    args = parser.parse_args()

    loads, outputs, masters = read_graph(args.graph)
    power = read_power(args.power)
    children, sinks = clock_tree(loads, outputs, args.clock)
    parent = {kid: node for node, kids in children.items() for kid in kids}

    # Count the clock pins below each clock cell, by unit
    below = {}

    def count(node):
        if node in below:
            return below[node]
        counter = collections.Counter()
        if node in sinks:
            counter[unit_of(node)] += 1
        for kid in children.get(node, []):
            counter += count(kid)
        below[node] = counter
        return counter

    sys.setrecursionlimit(100000)
    count("ROOT")
    clock_cells = {node for node in parent if node not in sinks and not masters.get(node, "").startswith("sg13g2_IOPad")}

    # Charge each clock cell to the units below it, a dummy load to its driver's units
    groups = collections.defaultdict(collections.Counter)
    dummies = collections.Counter()
    gates = collections.Counter()
    for node in clock_cells:
        watts = power.get(node, ("", 0.0))[1]
        share = below[node]
        dummy = sum(share.values()) == 0
        if dummy:
            share = below[parent[node]]
        total = sum(share.values())
        for unit, pins in share.items():
            groups[unit]["clock dummy loads" if dummy else "clock buffers"] += watts * pins / total
        if dummy:
            dummies[max(share, key=share.get)] += 1
        if GATE.match(masters.get(node, "")):
            gates[unit_of(node)] += 1

    # Share each clock cell's power among the clock pins below it
    if args.sinks:
        share = collections.Counter()
        for node in clock_cells:
            watts = power.get(node, ("", 0.0))[1]
            pins = [sink for sink in leaves(node, children, sinks)] or leaves(parent[node], children, sinks)
            for sink in pins:
                share[sink] += watts / len(pins)
        with open(args.sinks, "w") as table:
            for sink in sorted(share):
                table.write(f"{sink}\t{share[sink]:.6e}\n")

    # Split the other cells by unit and kind
    registers = collections.Counter()
    for name, (cell, watts) in power.items():
        if name in clock_cells:
            continue
        unit = "SRAMs" if cell.startswith("RM_IHPSG13") else unit_of(name)
        if unit == "pads":
            kind = "pads"
        elif FLOP.match(cell):
            kind = "registers"
            registers[unit] += 1
        else:
            kind = "other logic"
        groups[unit][kind] += watts

    kinds = ["registers", "clock buffers", "clock dummy loads", "other logic", "pads"]
    print(f"power_split: {args.label} {len(clock_cells)} clock cells, "
          f"{sum(dummies.values())} dummy loads, {sum(gates.values())} clock gates")
    print(f"{'unit':<28}{'regs':>6}{'gates':>6}{'loads':>6}" + "".join(f"{kind:>18}" for kind in kinds) + f"{'total':>10}")
    for unit in sorted(groups, key=lambda name: -sum(groups[name].values())):
        row = groups[unit]
        print(f"{unit:<28}{registers[unit]:>6}{gates[unit]:>6}{dummies[unit]:>6}"
              + "".join(f"{row[kind] * 1e3:>18.3f}" for kind in kinds) + f"{sum(row.values()) * 1e3:>10.3f}")
    print(f"{'total':<28}{sum(registers.values()):>6}{sum(gates.values()):>6}{sum(dummies.values()):>6}"
          + "".join(f"{sum(groups[unit][kind] for unit in groups) * 1e3:>18.3f}" for kind in kinds)
          + f"{sum(sum(row.values()) for row in groups.values()) * 1e3:>10.3f}")


if __name__ == "__main__":
    main()
