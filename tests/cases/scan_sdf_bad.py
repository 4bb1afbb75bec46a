#!/usr/bin/env python3
# SDF with one late capture clock or one wide hold window
import re
import sys

EXTRA_NS = 1.0
HOLD_NS = 1.0

if len(sys.argv) != 5 or sys.argv[1] not in ("late-clock", "hold-window"):
    sys.exit("usage: scan_sdf_bad.py late-clock|hold-window SDF NETLIST TARGET")
mode, source, netlist, target = sys.argv[1:]


def sdf_name(name):
    return re.sub(r"([^A-Za-z0-9_])", r"\\\1", name[1:] if name.startswith("\\") else name)


# Pick the middle scan register whose scan input comes straight from another scan register's output
with open(netlist) as file:
    text = file.read()
registers = re.findall(r"sg13g2_sdf\w+\s+(\\\S+|\S+)\s*\((.*?)\);", text, flags=re.S)
outputs = {}
pairs = []
for name, pins in registers:
    output = re.search(r"\.Q\(\s*(\\\S+\s|[^()\s]+)\s*\)", pins)
    if output:
        outputs[output.group(1).strip()] = name
for name, pins in registers:
    scan_input = re.search(r"\.SCD\(\s*(\\\S+\s|[^()\s]+)\s*\)", pins)
    if scan_input and scan_input.group(1).strip() in outputs:
        pairs.append((outputs[scan_input.group(1).strip()], name))
if not pairs:
    sys.exit(f"scan_sdf_bad: no register in {netlist} takes its scan input straight from another")
launch, capture = pairs[len(pairs) // 2]
launch, capture = sdf_name(launch), sdf_name(capture)
with open(source) as file:
    lines = file.readlines()


# Add a delay to every value of a construct's triples
def shifted(line, extra):
    return re.sub(r"\(([-0-9.]*):([-0-9.]*):([-0-9.]*)\)",
                  lambda match: "(" + ":".join(f"{float(value) + extra:.4f}" if value else ""
                                               for value in match.groups()) + ")", line)


# Values of a construct's triples
def values(line):
    return [float(value) for triple in re.findall(r"\(([-0-9.:]*)\)", line) for value in triple.split(":") if value]


def find(pattern):
    for index, line in enumerate(lines):
        if re.search(pattern, line):
            return index
    sys.exit(f"scan_sdf_bad: no line of {source} matches {pattern}")


if mode == "late-clock":
    # Delay the capture clock by the launch's clock-to-output and scan wire, and a nanosecond more
    cell = find(rf"\(INSTANCE {re.escape(launch)}\)$")
    path = next(index for index in range(cell, len(lines)) if re.search(r"\(IOPATH CLK Q ", lines[index]))
    wire = find(rf"\(INTERCONNECT {re.escape(launch)}\.Q {re.escape(capture)}\.SCD ")
    data = max(values(lines[path])) + max(values(lines[wire]))
    clock = find(rf"\(INTERCONNECT \S+ {re.escape(capture)}\.CLK ")
    lines[clock] = shifted(lines[clock], data + EXTRA_NS)
    print(f"scan_sdf_bad: clock of {capture} delayed by {data + EXTRA_NS:.4f} ns, {EXTRA_NS} ns after its data from "
          f"{launch}")
else:
    # Widen the capture register's hold window on its scan input past the launch's clock-to-output
    cell = find(rf"\(INSTANCE {re.escape(capture)}\)$")
    count = 0
    for index in range(cell, len(lines)):
        if re.search(r"\(HOLD \((posedge|negedge) SCD\) \(posedge CLK\)", lines[index]):
            lines[index] = re.sub(r"\([-0-9.:]*\)\)$", f"({HOLD_NS:.4f}::{HOLD_NS:.4f}))", lines[index].rstrip()) + "\n"
            count += 1
        if count == 2:
            break
    if count != 2:
        sys.exit(f"scan_sdf_bad: no hold checks of SCD for {capture} in {source}")
    print(f"scan_sdf_bad: hold of SCD at {capture} set to {HOLD_NS} ns")
with open(target, "w") as file:
    file.writelines(lines)
