#!/usr/bin/env python3
# Chip netlist without the shift-mode clock delay
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("target")
parser.add_argument("--bypass-latches", action="store_true", help="also join each lockup latch's load to its D net")
args = parser.parse_args()
source, target = args.source, args.target
with open(source) as file:
    text = file.read()

# Read each instance's cell, name and connections
instances = {}
for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", text, flags=re.M | re.S):
    cell, name, body = match.groups()
    connections = re.findall(r"\.(\w+)\(([^()]*)\)", body)
    pins = {pin: net.strip() for pin, net in connections}
    # Keep each escaped net name's closing space for writing
    raw = {pin: net.strip() + (" " if net.strip().startswith("\\") else "") for pin, net in connections}
    instances[name] = {"cell": cell, "pins": pins, "raw": raw, "start": match.start(3), "end": match.end(3)}

edits = []
for port in ["adc_clk", "spi_sclk"]:
    # Follow the delay buffers from the first to the last
    delays = sorted((int(match.group(1)), name) for name in instances
                    if (match := re.fullmatch(rf"{port}_shift_delay_(\d+)", name)))
    if not delays or [index for index, _ in delays] != list(range(len(delays))):
        sys.exit(f"shift_clock_bad: no unbroken run of {port}_shift_delay_N buffers in {source}")
    for (_, name), (_, following) in zip(delays, delays[1:]):
        if instances[name]["pins"].get("X") != instances[following]["pins"].get("A"):
            sys.exit(f"shift_clock_bad: {name} does not drive {following}")
    first = instances[delays[0][1]]["pins"]["A"]
    first_raw = instances[delays[0][1]]["raw"]["A"]
    last = instances[delays[-1][1]]["pins"]["X"]

    # Find the test multiplexer that the last buffer drives
    muxes = [name for name, instance in instances.items()
             if instance["cell"].startswith("sg13g2_mux2") and instance["pins"].get("A1") == last]
    if len(muxes) != 1:
        sys.exit(f"shift_clock_bad: {delays[-1][1]} drives {len(muxes)} multiplexer A1 pins, where one was expected")
    mux = instances[muxes[0]]
    body = text[mux["start"]:mux["end"]]
    body = re.sub(r"\.A1\([^()]*\)", lambda _: f".A1({first_raw})", body, count=1)
    edits.append((mux["start"], mux["end"], body))
    print(f"shift_clock_bad: {muxes[0].strip()} A1 moved from {last} to {first}, ahead of {len(delays)} delay buffers")

# Join the scan input after each lockup latch to the latch's D net
if args.bypass_latches:
    latches = [name for name, instance in instances.items()
               if name.startswith("scan_lockup_") and instance["cell"].startswith("sg13g2_dllrq")]
    if not latches:
        sys.exit(f"shift_clock_bad: no lockup latch in {source}")
    for latch in latches:
        data, output = instances[latch]["raw"]["D"], instances[latch]["pins"]["Q"]
        loads = [(name, pin) for name, instance in instances.items() if name != latch
                 for pin, net in instance["pins"].items() if net == output]
        if len(loads) != 1 or loads[0][1] != "SCD":
            sys.exit(f"shift_clock_bad: {latch} drives {loads}, where one scan input was expected")
        name = loads[0][0]
        load = instances[name]
        body = text[load["start"]:load["end"]]
        body = re.sub(r"\.SCD\([^()]*\)", lambda _: f".SCD({data})", body, count=1)
        edits.append((load["start"], load["end"], body))
        print(f"shift_clock_bad: {name.strip()} SCD moved from {latch} to its D net {data.strip()}")

# Write the netlist with the edits, last first
for start, end, body in sorted(edits, reverse=True):
    text = text[:start] + body + text[end:]
with open(target, "w") as file:
    file.write(text)
print(f"shift_clock_bad: wrote {target}")
