#!/usr/bin/env python3
# Scan shift simulation of a netlist
import argparse
import os
import random
import re
import subprocess
import sys
import threading
import time

HERE = os.path.dirname(os.path.abspath(__file__))
KIT = os.path.join(os.environ.get("PDK_ROOT", "/nonexistent"), "ihp-sg13g2", "libs.ref")
CELL_MODELS = os.path.join(KIT, "sg13g2_stdcell", "verilog")
PAD_MODEL = os.path.join(KIT, "sg13g2_io", "verilog", "sg13g2_io.v")
SRAM_MODELS = os.path.join(KIT, "sg13g2_sram", "verilog")
SRAM_FILES = [
    "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
    "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
    "RM_IHPSG13_2P_256x32_c2_bm_bist.v",
    "RM_IHPSG13_1P_256x64_c2_bm_bist.v",
]

# Chains of each level: scan input port, scan output port
CHAINS = {
    "tile": [("scan_in", "scan_out")],
    "chip": [(f"adc_i[{chain}]", f"dac_data[{chain}]") for chain in range(4)],
}
TILE_MODULE = "tlt_channel"
EXTRA_BITS = 96
PERIOD_NS = 40

# Tester timing of the shift mode: inputs change 5 ns after the clk edge, outputs are strobed 10 ns before the next
INPUT_DELAY_NS = 5
STROBE_NS = 30

# Delay of each SDF triple that the simulation takes, per corner
SDF_SELECTION = {"slow": "max", "typ": "max", "fast": "min"}
# Clock-to-output delays must match the SDF to the simulation's 1 ps step, clock arrivals STA's within a few steps
OUTPUT_TOLERANCE_NS = 0.0015
ARRIVAL_TOLERANCE_NS = 0.010
LISTED = 10


def fail(message):
    print(f"scan_shift: {message}")
    print("scan_shift: FAIL")
    sys.exit(1)


# Cells that pass the chain through: input pin, output pin, inverting
def pass_through(cell):
    if re.fullmatch(r"sg13g2_(buf_\d+|dlygate\w+)", cell):
        return ("A", "X", False)
    if re.fullmatch(r"sg13g2_inv_\d+", cell):
        return ("A", "Y", True)
    if cell == "sg13g2_IOPadIn":
        return ("pad", "p2c", False)
    if re.fullmatch(r"sg13g2_IOPadOut\w+", cell):
        return ("c2p", "pad", False)
    return None


def is_scan_register(cell):
    return re.fullmatch(r"sg13g2_sdf\w+", cell) is not None


def is_lockup_latch(cell):
    return re.fullmatch(r"sg13g2_dllrq_\d+", cell) is not None


# Cells that a clock passes backwards: output pin, input pin, inverting
def clock_stage(cell):
    if re.fullmatch(r"sg13g2_(buf_\d+|dlygate\w+)", cell):
        return ("X", "A", False)
    if re.fullmatch(r"sg13g2_inv_\d+", cell):
        return ("Y", "A", True)
    if re.fullmatch(r"sg13g2_s?lgcp_\d+", cell):
        return ("GCLK", "CLK", False)
    if cell == "sg13g2_IOPadIn":
        return ("p2c", "pad", False)
    return None


def plain(name):
    return name[1:] if name.startswith("\\") else name


# Name an instance path from the bench, escaping each level that is not a simple identifier
def verilog_path(path):
    return ".".join(name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else f"\\{name} " for name in path)


# Split an SDF or STA name at its unescaped dividers, and drop the escapes
def split_name(name, divider):
    parts = [""]
    index = 0
    while index < len(name):
        if name[index] == "\\" and index + 1 < len(name):
            parts[-1] += name[index + 1]
            index += 2
            continue
        if name[index] == divider:
            parts.append("")
        else:
            parts[-1] += name[index]
        index += 1
    return tuple(parts)


# Read the modules of a structural netlist: ports, assigns and instances with named pins
def read_netlist(path):
    if not os.path.isfile(path):
        fail(f"missing netlist {path}")
    with open(path) as file:
        text = file.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    modules = {}
    for match in re.finditer(r"\bmodule\s+(\S+)\s*\((.*?)\);(.*?)\bendmodule\b", text, flags=re.S):
        name, body = match.group(1), match.group(3)
        module = {"ports": {}, "assigns": [], "insts": []}
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement:
                continue
            words = statement.split()
            if words[0] in ("input", "output", "inout"):
                rest = statement[len(words[0]):].strip()
                width = None
                bus = re.match(r"\[(\d+):(\d+)\]\s*(.*)", rest, flags=re.S)
                if bus:
                    high, low, rest = int(bus.group(1)), int(bus.group(2)), bus.group(3)
                    width = (high, low)
                for port in rest.replace(",", " ").split():
                    module["ports"][port] = (words[0], width)
            elif words[0] in ("wire", "supply0", "supply1", "tri"):
                continue
            elif words[0] == "assign":
                left, right = statement[len("assign"):].split("=", 1)
                module["assigns"].append((left.strip(), right.strip()))
            else:
                inst = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, flags=re.S)
                if not inst:
                    fail(f"unparsed statement in {path}: {statement[:120]}")
                pins = {}
                for pin in re.finditer(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)", inst.group(3)):
                    if pin.group(2).strip():
                        pins[pin.group(1)] = pin.group(2).strip()
                module["insts"].append((inst.group(1), inst.group(2), pins))
        modules[name] = module
    if not modules:
        fail(f"no module in {path}")
    return modules


# Map each net to its loads, with assigns joined
def net_loads(module):
    alias = {}
    for left, right in module["assigns"]:
        alias.setdefault(right, []).append(left)
    loads = {}
    for cell, name, pins in module["insts"]:
        for pin, net in pins.items():
            loads.setdefault(net, []).append((cell, name, pin))
    return loads, alias


# Walk a clock net back through buffers, inverters and clock gates: the nets passed, each with its parity
def clock_sources(module, net):
    drivers = {}
    for cell, name, pins in module["insts"]:
        stage = clock_stage(cell)
        if stage and stage[0] in pins:
            drivers[pins[stage[0]]] = (pins.get(stage[1]), stage[2])
    sources = {left: right for left, right in module["assigns"]}
    passed = []
    parity = False
    while net is not None and net not in [item[0] for item in passed]:
        passed.append((net, parity))
        if net in sources:
            net = sources[net]
        elif net in drivers:
            net, inverting = drivers[net]
            parity ^= inverting
        else:
            net = None
    return passed


# Accept a lockup latch only with its reset tied high and its gate on the launching register's clock
def check_lockup_latch(module, name, pins, launcher, head):
    if launcher is None:
        fail(f"lockup latch {plain(name)} follows {head} directly, with no launching register")
    reset = pins.get("RESET_B")
    tied = reset in ("1'b1", "1'h1")
    if not tied:
        for cell, _, other in module["insts"]:
            if re.fullmatch(r"sg13g2_tiehi\w*", cell) and other.get("L_HI") == reset:
                tied = True
    if not tied:
        fail(f"lockup latch {plain(name)} has RESET_B on {reset}, not tied high")
    launch_name, launch_cell, launch_pins = launcher
    launch_clock = launch_pins.get("clk" if launch_cell == TILE_MODULE else "CLK")
    gate = pins.get("GATE_N")
    if launch_clock is None or gate is None:
        fail(f"lockup latch {plain(name)} or its launching {plain(launch_name)} has no clock net")
    launch_nets = dict(clock_sources(module, launch_clock))
    for net, parity in clock_sources(module, gate):
        if net in launch_nets:
            if launch_nets[net] != parity:
                fail(f"lockup latch {plain(name)} has GATE_N on the inverse of the clock of {plain(launch_name)}")
            return
    fail(f"lockup latch {plain(name)} has GATE_N on {gate}, which is not the clock of {plain(launch_name)}")


# Follow a chain from its scan input to its last register: its length, its parity and its elements with their cells
def trace_chain(modules, top, head, tail, tile_length):
    module = modules[top]
    loads, alias = net_loads(module)
    by_name = {name: (cell, pins) for cell, name, pins in module["insts"]}
    length = 0
    inverted = False
    elements = []
    launcher = None
    net = head
    visited = set()
    while True:
        found = []
        frontier = [(net, False)]
        seen = set()
        while frontier:
            current, parity = frontier.pop()
            if current in seen:
                continue
            seen.add(current)
            for other in alias.get(current, []):
                frontier.append((other, parity))
            for cell, name, pin in loads.get(current, []):
                rule = pass_through(cell)
                if rule and pin == rule[0]:
                    output = by_name[name][1].get(rule[1])
                    if output:
                        frontier.append((output, parity ^ rule[2]))
                elif is_scan_register(cell) and pin == "SCD":
                    found.append((cell, name, parity))
                elif is_lockup_latch(cell) and pin == "D":
                    found.append((cell, name, parity))
                elif cell == TILE_MODULE and pin == "scan_in":
                    found.append((cell, name, parity))
        if not found:
            if tail not in seen:
                # The trace does not evaluate logic such as a test multiplexer: the simulation decides
                print(f"scan_shift: chain {head} ends at {plain(elements[-1][0]) if elements else head}, "
                      f"which reaches {tail} only through logic")
            return length, inverted, elements
        if len(found) > 1:
            fail(f"chain from {head} forks after {length} registers: {[plain(item[1]) for item in found]}")
        cell, name, parity = found[0]
        if name in visited:
            fail(f"chain from {head} loops at {plain(name)}")
        visited.add(name)
        inverted ^= parity
        elements.append((name, cell))
        pins = by_name[name][1]
        if cell == TILE_MODULE:
            length += tile_length
            net = pins.get("scan_out")
            launcher = (name, cell, pins)
        elif is_lockup_latch(cell):
            # The latch holds the launched bit through the clock's high phase and adds no shift cycle
            check_lockup_latch(module, name, pins, launcher, head)
            net = pins.get("Q")
        else:
            length += 1
            net = pins.get("Q")
            if net is None and "Q_N" in pins:
                net = pins["Q_N"]
                inverted ^= True
            launcher = (name, cell, pins)
        if net is None:
            fail(f"{plain(name)} on the chain from {head} has no output net")


# List the storage elements of every chain at both levels: chain, path below the top, cell
def chain_storage(chain_elements, tile_elements):
    storage = []
    for chain, elements in enumerate(chain_elements):
        for name, cell in elements:
            if cell == TILE_MODULE:
                storage += [(chain, (plain(name), plain(inner)), inner_cell) for inner, inner_cell in tile_elements]
            else:
                storage.append((chain, (plain(name),), cell))
    return storage


# Write one corner's SDF over both levels in OpenSTA, and read back every register clock pin's arrival
def write_sdf(args, corner, path):
    level_netlist = {"TILE_NETLIST": args.tile_netlist or args.netlist, "CHIP_NETLIST": ""}
    if args.level == "chip":
        level_netlist = {"TILE_NETLIST": args.tile_netlist, "CHIP_NETLIST": args.netlist}
    if not args.tile_spef or (args.level == "chip" and not args.chip_spef):
        fail(f"--sdf needs --tile-spef{' and --chip-spef' if args.level == 'chip' else ''}")
    chip_spef = ""
    if args.chip_spef:
        chip_spef = "none" if args.chip_spef == "none" else args.chip_spef.format(corner=corner)
    environment = dict(os.environ, LEVEL=args.level, MODE="shift", CORNER=corner, SDF_FILE=path,
                       TILE_SPEF=args.tile_spef.format(corner=corner), CHIP_SPEF=chip_spef, **level_netlist)
    command = ["sta", "-no_init", "-no_splash", "-exit", os.path.join(HERE, "scan_sdf.tcl")]
    print(f"scan_shift: writing the {corner} corner's SDF in OpenSTA")
    started = time.time()
    try:
        result = subprocess.run(command, env=environment, capture_output=True, text=True, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        fail(f"the SDF session timed out after {args.timeout} s")
    except FileNotFoundError:
        fail("no sta on the path")
    log = os.path.join(args.work, f"scan_sdf_{corner}.log")
    with open(log, "w") as file:
        file.write(result.stdout + result.stderr)
    for line in result.stdout.splitlines():
        if line.startswith(("flat_session:", "scan_sdf:", "Found ")):
            print(f"  {line}")
    if result.returncode != 0 or "scan_sdf: session done" not in result.stdout or not os.path.isfile(path):
        print(result.stdout[-1500:] + result.stderr[-1500:])
        fail(f"the SDF session failed, see {log}")
    arrivals = {}
    for line in result.stdout.splitlines():
        if line.startswith("ARRIVAL "):
            fields = line.split()
            try:
                arrivals[split_name(fields[1], "/")] = {"max": float(fields[2]), "min": float(fields[3])}
            except (IndexError, ValueError):
                fail(f"unparsed line in the SDF session: {line}")
    if not arrivals:
        fail("the SDF session gave no clock pin arrival")
    print(f"scan_shift: SDF written in {time.time() - started:.0f} s, {len(arrivals)} clock pin arrivals")
    return arrivals


# Take one value out of an SDF triple such as (0.13::0.14), or None when it is empty
def sdf_value(text, selection):
    fields = text.strip("()").split(":")
    if fields == [""]:
        return None
    if len(fields) == 1:
        return float(fields[0])
    if len(fields) != 3:
        raise ValueError(text)
    value = fields[{"min": 0, "typ": 1, "max": 2}[selection]]
    return float(value) if value else None


# Escape an SDF name as OpenSTA does, every character but letters, digits and underscores
def sdf_name(path):
    return ".".join(re.sub(r"([^A-Za-z0-9_])", r"\\\1", part) for part in path)


# Rename the instances whose names hold a dot, because Icarus splits an INTERCONNECT's pin path at every dot,
# escaped or not. The map gives each module's renamed instances.
def dotless_names(modules):
    renames = {}
    for module_name, module in modules.items():
        names = {plain(name) for _, name, _ in module["insts"]}
        renames[module_name] = {}
        for name in sorted(names):
            if "." not in name:
                continue
            new = name.replace(".", "_")
            suffix = 0
            while new in names:
                suffix += 1
                new = f"{name.replace('.', '_')}_{suffix}"
            names.add(new)
            renames[module_name][name] = new
    return renames


# Rename an instance path below the top, level by level
def rename_path(path, renames, top):
    module = top
    renamed = []
    for name in path:
        renamed.append(renames.get(module, {}).get(name, name))
        module = TILE_MODULE if module != TILE_MODULE else None
    return tuple(renamed)


# Copy a netlist with its instances renamed
def write_dotless_netlist(source, target, renames):
    module = None
    count = 0
    with open(source) as file, open(target, "w") as out:
        for line in file:
            match = re.match(r"\s*module\s+(\S+)", line)
            if match:
                module = match.group(1).rstrip("(")
            match = re.match(r"(\s*\w+\s+)\\(\S+)(\s+\(.*)", line, flags=re.S)
            if match and match.group(2) in renames.get(module, {}):
                line = f"{match.group(1)}\\{renames[module][match.group(2)]}{match.group(3)}"
                count += 1
            out.write(line)
    return count


# Rewrite a run of INTERCONNECTs for Icarus, which cannot insert a wire delay at a bit of a vector port or pin, at an
# inout pin, or across a module boundary. A wire at a top-level port goes to the bench, which delays the port by
# it. A wire into a tile is given from the tile's input port to the load, and a wire out of a tile from the driver to
# the tile's output port, with the rest from that port to each load, so every load keeps its delay. A wire at a bit
# of a macro's bus pin, through a bit of a tile's bus port or between inout pins (a pad and its bond pad) is left out
# and counted. Each wire is given with the
# scope that it is annotated in, None for the top or a tile instance, and names relative to that scope.
def icarus_wires(wires, layout, counts, port_delays):
    top, renames = layout["top"], layout["renames"]

    def end(parts):
        if len(parts) == 1:
            return {"port": parts[0]}
        if len(parts) == 3 and parts[0] in layout["tiles"]:
            return {"tile": parts[0], "cell": parts[1], "pin": parts[2]}
        if len(parts) == 2:
            return {"tile": None, "cell": parts[0], "pin": parts[1]}
        fail(f"INTERCONNECT pin {'.'.join(parts)} is deeper than the tiles")

    def inout(place):
        cell_type = (layout["tile_cells"] if place["tile"] else layout["top_cells"]).get(place["cell"])
        return place["pin"] in layout["inout"].get(cell_type, ())

    def tile_port(place):
        net = layout["tile_nets"].get((place["cell"], place["pin"]))
        if net in layout["tile_ports"] and layout["tile_ports"][net][1] is None:
            return net
        bus = re.fullmatch(r"(.+)\[\d+\]", net or "")
        if bus and bus.group(1) in layout["tile_ports"]:
            return None
        fail(f"the wire at {place['tile']}/{place['cell']}/{place['pin']} crosses the tile on no port")

    # Name a pin from the top, or from inside its own tile
    def name(place, inside=False):
        if place["tile"] and inside:
            return sdf_name((renames[TILE_MODULE].get(place["cell"], place["cell"]), place["pin"]))
        path = (place["tile"], place["cell"]) if place["tile"] else (place["cell"],)
        return sdf_name(rename_path(path, renames, top) + (place["pin"],))

    def port_name(tile, port):
        return sdf_name(rename_path((tile,), renames, top) + (port,))

    def line(source, load, delays):
        triples = " ".join("(" + ":".join([f"{value:.4f}"] * 3) + ")" if value is not None else "()"
                           for value in delays)
        return f"    (INTERCONNECT {source} {load} {triples})\n"

    def outside(place):
        path = (place["tile"], place["cell"]) if place["tile"] else (place["cell"],)
        return layout["cone"] is not None and path not in layout["cone"]

    lines = []
    outward = {}
    for source_parts, load_parts, delays in wires:
        source, load = end(source_parts), end(load_parts)
        if "port" not in load and outside(load):
            counts["outside"] += 1
            continue
        if "port" in source and "port" in load:
            fail(f"INTERCONNECT from port {source['port']} straight to port {load['port']}")
        if "port" in source or "port" in load:
            port, other = (source["port"], load) if "port" in source else (load["port"], source)
            if "[" in port or inout(other):
                earlier = port_delays.get(port, (0.0, 0.0))
                port_delays[port] = tuple(max(item or 0.0, old) for item, old in zip(delays, earlier))
                counts["port"] += 1
            elif "port" in source:
                lines.append((None, line(port, name(load), delays)))
            else:
                lines.append((None, line(name(source), port, delays)))
            continue
        if "[" in source["pin"] or "[" in load["pin"]:
            counts["bus pin"] += 1
            continue
        if inout(source) or inout(load):
            counts["inout"] += 1
            continue
        if source["tile"] == load["tile"]:
            tile = source["tile"]
            lines.append((tile, line(name(source, tile), name(load, tile), delays)))
            continue
        if source["tile"]:
            outward.setdefault(source_parts, []).append((load, delays))
            continue
        port = tile_port(load)
        if port is None:
            counts["tile bus"] += 1
            continue
        counts["crossing"] += 1
        lines.append((load["tile"], line(sdf_name((port,)), name(load, True), delays)))

    # Split each wire out of a tile at the tile's output port
    for source_parts, loads in outward.items():
        source = end(source_parts)
        port = tile_port(source)
        if port is None:
            counts["tile bus"] += len(loads)
            continue
        inner = tuple(min(delays[index] or 0.0 for _, delays in loads) for index in range(2))
        lines.append((source["tile"], line(name(source, True), sdf_name((port,)), inner)))
        for load, delays in loads:
            counts["crossing"] += 1
            rest = tuple((delay or 0.0) - first for delay, first in zip(delays, inner))
            if not load["tile"]:
                lines.append((None, line(port_name(source["tile"], port), name(load), rest)))
                continue
            load_port = tile_port(load)
            if load_port is None:
                counts["tile bus"] += 1
                continue
            lines.append((load["tile"], line(sdf_name((load_port,)), name(load, True), rest)))
    return lines


# Read an SDF as OpenSTA writes it, one construct a line: the count of each construct, and for every cell
# instance its type, its unconditional IOPATH delays and its timing checks. The copy for Icarus leaves out what
# Icarus cannot annotate (COND, TIMINGCHECK and the wires of icarus_wires) and takes the renames. It is split into
# one file for the top and one for each tile instance, annotated in the tile's scope, because Icarus looks every
# name up by a search through its scope.
def read_sdf(path, selection, copy=None, layout=None):
    if not os.path.isfile(path):
        fail(f"missing SDF {path}")
    header = ("DELAYFILE", "SDFVERSION", "DESIGN", "VENDOR", "PROGRAM", "VERSION", "DIVIDER", "VOLTAGE", "PROCESS",
              "TEMPERATURE", "DATE", "TIMESCALE")
    value = r"\(([-0-9.:]*)\)"
    counts = {"CELL": 0, "IOPATH": 0, "COND": 0, "INTERCONNECT": 0, "TIMINGCHECK": 0, "check": 0,
              "conditional check": 0, "port": 0, "bus pin": 0, "tile bus": 0, "crossing": 0, "inout": 0, "outside": 0,
              "bus iopath": 0,
              "cells outside": 0}
    cells = {}
    port_delays = {}
    wires = []
    cell = None
    conditional = False
    checking = False
    scopes = [None] + sorted(layout["tiles"]) if layout else [None]
    texts = {scope: [] for scope in scopes}
    tile_wires = {scope: [] for scope in scopes}
    pending = []
    target = None
    opened = None
    paths = 0

    # Drop a cell left with no IOPATH, because Icarus rejects an empty ABSOLUTE block
    def close_cell():
        if opened and opened[2] and paths == 0:
            del texts[opened[0]][opened[1]:]

    with open(path) as file:
        for number, line in enumerate(file, 1):
            text = line.strip()
            word = re.match(r"\((\w+)", text)
            word = word.group(1) if word else None
            keep = not checking and not conditional
            try:
                if text in (")", "))", ")))") or word in ("DELAY", "ABSOLUTE") or word in header:
                    if checking and text == ")":
                        checking = keep = False
                    if word == "TIMESCALE" and text != "(TIMESCALE 1ns)":
                        fail(f"{path}:{number}: timescale other than 1ns: {text}")
                elif word == "CELL":
                    close_cell()
                    opened = None
                    paths = 0
                    counts["CELL"] += 1
                    cell = {"type": None, "iopath": {}, "checks": {}, "conditional": []}
                    target = "pending"
                elif word == "CELLTYPE":
                    cell["type"] = re.fullmatch(r'\(CELLTYPE "(\S+)"\)', text).group(1)
                elif word == "INSTANCE":
                    name = re.fullmatch(r"\(INSTANCE\s*(\S*)\)", text).group(1)
                    instance = split_name(name, ".") if name else ()
                    cells[instance] = cell
                    target = None
                    if instance and layout and layout["cone"] is not None and instance not in layout["cone"]:
                        target = "outside"
                        counts["cells outside"] += 1
                    elif instance and layout:
                        if len(instance) == 2 and instance[0] in layout["tiles"]:
                            target = instance[0]
                            renamed = (layout["renames"][TILE_MODULE].get(instance[1], instance[1]),)
                        else:
                            renamed = rename_path(instance, layout["renames"], layout["top"])
                        line = line.replace(name, sdf_name(renamed))
                    if target != "outside":
                        opened = (target, len(texts[target]), instance)
                        texts[target] += pending
                    pending = []
                elif word == "INTERCONNECT":
                    match = re.fullmatch(rf"\(INTERCONNECT (\S+) (\S+) {value}( {value})?\)", text)
                    counts["INTERCONNECT"] += 1
                    rise = sdf_value(match.group(3), selection)
                    fall = sdf_value(match.group(5), selection) if match.group(5) is not None else rise
                    wires.append((split_name(match.group(1), "."), split_name(match.group(2), "."), (rise, fall)))
                    keep = False
                elif word == "COND":
                    counts["COND"] += 1
                    conditional = True
                    keep = False
                elif word == "IOPATH":
                    match = re.fullmatch(rf"\(IOPATH (\S+) (\S+) {value}( {value})?\)+", text)
                    counts["IOPATH"] += 1
                    rise = sdf_value(match.group(3), selection)
                    fall = sdf_value(match.group(5), selection) if match.group(5) is not None else rise
                    if conditional:
                        cell["conditional"].append(((match.group(1), match.group(2)), (rise, fall)))
                    else:
                        cell["iopath"][(match.group(1), match.group(2))] = (rise, fall)
                    conditional = False

                    # Icarus stops reading the file at a pin with a bit index, here an SRAM's data output
                    if "[" in match.group(1) or "[" in match.group(2):
                        counts["bus iopath"] += 1
                        keep = False
                    paths += keep
                elif word == "TIMINGCHECK":
                    counts["TIMINGCHECK"] += 1
                    checking = True
                    keep = False
                elif word in ("SETUP", "HOLD", "RECOVERY", "REMOVAL", "WIDTH") and checking and "(COND " in text:
                    re.fullmatch(rf"\({word} \(.+\) {value}\)", text).group(0)
                    counts["conditional check"] += 1
                elif word in ("SETUP", "HOLD", "RECOVERY", "REMOVAL"):
                    # A data pin without an edge holds for both of its edges
                    match = re.fullmatch(rf"\({word} (?:\((posedge|negedge) (\S+)\)|([^\s()]+)) "
                                         rf"\((posedge|negedge) (\S+)\) {value}\)", text)
                    edges = [match.group(1)] if match.group(1) else ["posedge", "negedge"]
                    for edge in edges:
                        cell["checks"][(word, edge, match.group(2) or match.group(3), match.group(4),
                                        match.group(5))] = sdf_value(match.group(6), selection)
                    counts["check"] += 1
                elif word == "WIDTH":
                    match = re.fullmatch(rf"\(WIDTH \((posedge|negedge) (\S+)\) {value}\)", text)
                    cell["checks"][(word, match.group(1), match.group(2))] = sdf_value(match.group(3), selection)
                    counts["check"] += 1
                else:
                    raise ValueError(text)
            except (AttributeError, TypeError, ValueError):
                fail(f"unparsed line {number} of {path}: {text[:160]}")
            if wires and word != "INTERCONNECT":
                for scope, rewritten in icarus_wires(wires, layout, counts, port_delays) if layout else []:
                    (texts if scope is None else tile_wires)[scope].append(rewritten)
                wires = []
            if not keep:
                continue
            if cell is None or word in header or line.rstrip("\n") == ")":
                if line.rstrip("\n") == ")":
                    close_cell()
                    opened = None
                for scope in scopes:
                    texts[scope].append(line)
            elif target == "pending":
                pending.append(line)
            elif target != "outside":
                texts[target].append(line)
    if counts["CELL"] == 0:
        fail(f"{path} holds no cell")

    # Write the top's file and each tile's, the tile's wires in a cell of its own ahead of its instances
    files = []
    if copy:
        for index, scope in enumerate(scopes):
            body = texts[scope]
            if scope is not None:
                first = next(index for index, line in enumerate(body) if line.strip().startswith("(CELL"))
                body = body[:first] + [f' (CELL\n  (CELLTYPE "{TILE_MODULE}")\n  (INSTANCE)\n  (DELAY\n'
                                       f'   (ABSOLUTE\n'] + tile_wires[scope] + ["   )\n  )\n )\n"] + body[first:]
            target_path = f"{copy}_{'top' if scope is None else index}.sdf"
            with open(target_path, "w") as out:
                out.writelines(body)
            files.append((None if scope is None else rename_path((scope,), layout["renames"], layout["top"]),
                          target_path))
    counts["files"] = files

    # Compare each conditional arc with the unconditional one that Icarus takes in its place
    counts["alone"] = 0
    counts["widest"] = (0.0, None)
    for entry in cells.values():
        for arc, delays in entry["conditional"]:
            plain_delays = entry["iopath"].get(arc)
            if plain_delays is None:
                counts["alone"] += 1
                continue
            for value, other in zip(delays, plain_delays):
                if value is not None and other is not None and abs(value - other) > counts["widest"][0]:
                    counts["widest"] = (abs(value - other), entry["type"])
    return counts, cells, port_delays


# Timing check windows of one chain element from its SDF entry, in the probe's parameter names
def probe_parameters(path, cell_type, entry):
    latch = is_lockup_latch(cell_type)
    clock, data = ("GATE_N", "D") if latch else ("CLK", "SCD")
    checks = entry["checks"]

    def check(kind, edge, pin, clock_edge="posedge", required=False):
        value = checks.get((kind, edge, pin, clock_edge, clock) if kind != "WIDTH" else (kind, edge, pin))
        if value is None and required:
            fail(f"the SDF gives no {kind} of {edge} {pin} for {'/'.join(path)}")
        return value or 0.0

    parameters = {
        "REGISTER": 0 if latch else 1,
        "DATA_SETUP_RISE": check("SETUP", "posedge", data, required=True),
        "DATA_SETUP_FALL": check("SETUP", "negedge", data, required=True),
        "DATA_HOLD_RISE": check("HOLD", "posedge", data, required=True),
        "DATA_HOLD_FALL": check("HOLD", "negedge", data, required=True),
        "RECOVERY": check("RECOVERY", "posedge", "RESET_B"),
        "REMOVAL": check("REMOVAL", "posedge", "RESET_B"),
    }
    if latch:
        parameters.update(LOW_WIDTH=check("WIDTH", "negedge", clock))
    else:
        parameters.update(
            ENABLE_SETUP=max(check("SETUP", "posedge", "SCE"), check("SETUP", "negedge", "SCE")),
            ENABLE_HOLD=max(check("HOLD", "posedge", "SCE"), check("HOLD", "negedge", "SCE")),
            HIGH_WIDTH=check("WIDTH", "posedge", clock), LOW_WIDTH=check("WIDTH", "negedge", clock))
    pins = {"clock": clock, "data": data, "enable": None if latch else "SCE", "reset_n": "RESET_B", "out": "Q"}
    return parameters, pins


# Probe on one chain element's pins: timing check windows, clock arrival and clock-to-output delay. Icarus
# annotates no timing check, so the probes take the SDF's windows and count what falls inside them.
PROBE = """
module scan_timing_probe #(
  parameter int INDEX = 0,
  parameter bit REGISTER = 1,
  parameter real DATA_SETUP_RISE = 0.0, DATA_SETUP_FALL = 0.0, DATA_HOLD_RISE = 0.0, DATA_HOLD_FALL = 0.0,
  parameter real ENABLE_SETUP = 0.0, ENABLE_HOLD = 0.0, RECOVERY = 0.0, REMOVAL = 0.0,
  parameter real HIGH_WIDTH = 0.0, LOW_WIDTH = 0.0
) (input clock, input data, input enable, input reset_n, input out);
  realtime clock_rise = -1.0e6;
  realtime clock_fall = -1.0e6;
  realtime data_change = -1.0e6;
  realtime earlier_change = -1.0e6;
  realtime enable_change = -1.0e6;
  realtime reset_rise = -1.0e6;
  realtime arrival = -1.0;
  realtime out_rise = -1.0;
  realtime out_fall = -1.0;
  realtime setup_margin = 1.0e6;
  realtime hold_margin = 1.0e6;
  bit data_rose;
  bit earlier_rose;
  int violations = 0;

  task automatic violation(input string check, input realtime margin);
    violations++;
    if (violations <= 2)
      $display("scan_shift: VIOLATION %s of probe %0d at %.3f ns by %.4f ns", check, INDEX, $realtime, -margin);
  endtask

  // Check the closing edge against the data, the enable, the reset and the low phase. A data change after the end
  // of a negative hold window belongs to this edge's hold side, and the change before it to the setup side.
  always @(posedge clock) begin
    realtime margin;
    realtime change;
    bit rose;
    change = data_change;
    rose = data_rose;
    if (data_change - $realtime > (data_rose ? DATA_HOLD_RISE : DATA_HOLD_FALL)) begin
      margin = data_change - $realtime - (data_rose ? DATA_HOLD_RISE : DATA_HOLD_FALL);
      if (scan_shift_tb.shifting && margin < hold_margin) hold_margin = margin;
      change = earlier_change;
      rose = earlier_rose;
    end
    margin = $realtime - change - (rose ? DATA_SETUP_RISE : DATA_SETUP_FALL);
    if (scan_shift_tb.shifting && margin < setup_margin) setup_margin = margin;
    if (margin < 0) violation("setup", margin);
    if ($realtime - enable_change < ENABLE_SETUP) violation("enable setup", $realtime - enable_change - ENABLE_SETUP);
    if ($realtime - reset_rise < RECOVERY) violation("recovery", $realtime - reset_rise - RECOVERY);
    if ($realtime - clock_fall < LOW_WIDTH) violation("low width", $realtime - clock_fall - LOW_WIDTH);
    clock_rise = $realtime;
    arrival = $realtime - scan_shift_tb.clock_edge;
  end

  always @(negedge clock) begin
    if ($realtime - clock_rise < HIGH_WIDTH) violation("high width", $realtime - clock_rise - HIGH_WIDTH);
    clock_fall = $realtime;
  end

  // Check every data change against the last closing edge
  always @(data) begin
    realtime margin;
    margin = $realtime - clock_rise - (data === 1'b1 ? DATA_HOLD_RISE : DATA_HOLD_FALL);
    if (scan_shift_tb.shifting && margin < hold_margin) hold_margin = margin;
    if (margin < 0) violation("hold", margin);
    earlier_change = data_change;
    earlier_rose = data_rose;
    data_change = $realtime;
    data_rose = data === 1'b1;
  end

  always @(enable) begin
    if ($realtime - clock_rise < ENABLE_HOLD) violation("enable hold", $realtime - clock_rise - ENABLE_HOLD);
    enable_change = $realtime;
  end

  always @(posedge reset_n) begin
    if ($realtime - clock_rise < REMOVAL) violation("removal", $realtime - clock_rise - REMOVAL);
    reset_rise = $realtime;
  end

  // Measure the clock-to-output delay of each direction
  always @(out) begin
    if (REGISTER && $realtime - clock_rise < 5.0) begin
      if (out === 1'b1) out_rise = $realtime - clock_rise;
      if (out === 1'b0) out_fall = $realtime - clock_rise;
    end
  end

  final $display("PROBE %0d %.4f %.4f %.4f %.4f %.4f %0d", INDEX, arrival, out_rise, out_fall, setup_margin,
                 hold_margin, violations);
endmodule
"""


# Write the bench: reset, then shift a random pattern through every chain at once with the tester's timing
def write_bench(path, top, ports, chains, pattern_bits, seed, sdf=None, probes=(), port_delays=None):
    lines = ["`timescale 1ns/1ps", "module scan_shift_tb;"]
    inputs = [name for name, (direction, _) in ports.items() if direction == "input"]
    outputs = [name for name, (direction, _) in ports.items() if direction == "output"]
    pins = {}
    for name, (direction, width) in ports.items():
        if direction == "inout":
            continue
        kind = "logic" if direction == "input" else "wire"
        span = f"[{width[0]}:{width[1]}] " if width else ""
        lines.append(f"  {kind} {span}{name};")

        # Delay the port by the wires to its pads that Icarus cannot take
        bits = [f"{name}[{index}]" for index in range(min(width), max(width) + 1)] if width else [name]
        if any(bit in (port_delays or {}) for bit in bits):
            pins[name] = f"{name}_pin"
            lines.append(f"  wire {span}{name}_pin;")
            for bit in bits:
                rise, fall = port_delays.get(bit, (0.0, 0.0))
                pin = f"{name}_pin{bit[len(name):]}"
                target, source = (pin, bit) if direction == "input" else (bit, pin)
                lines.append(f"  assign #({rise:.4f}, {fall:.4f}) {target} = {source};")
    connections = ", ".join(f".{name}({pins.get(name, name)})" for name in inputs + outputs)
    lines.append(f"  {top} dut ({connections});")
    lines.append(f"  localparam int BITS = {pattern_bits};")
    lines.append(f"  logic [BITS-1:0] pattern [{len(chains)}];")
    lines.append(f"  logic [BITS-1:0] seen [{len(chains)}];")
    lines.append("  realtime clock_edge = 0.0;")
    lines.append("  bit shifting = 1'b0;")
    lines.append("  initial begin")
    for name in inputs:
        lines.append(f"    {name} = '0;")
    lines.append("    test_mode = 1'b1;")
    lines.append("    scan_en = 1'b1;")
    random.seed(seed)
    for index in range(len(chains)):
        bits = "".join(random.choice("01") for _ in range(pattern_bits))
        lines.append(f"    pattern[{index}] = {pattern_bits}'b{bits};")
    lines.append("  end")
    if sdf:
        lines.append("  initial begin")
        for scope, file in sdf:
            target = f"dut.{verilog_path(scope)}" if scope else "dut"
            lines.append(f"    $sdf_annotate(\"{os.path.abspath(file)}\", {target});")
        lines.append("    $display(\"scan_shift: SDF read\");")
        lines.append("    $fflush();")
        lines.append("  end")
    lines.append(f"  always #{PERIOD_NS / 2} clk = ~clk;")
    lines.append("  always @(posedge clk) clock_edge = $realtime;")
    lines.append("  initial begin")
    lines.append("    $display(\"scan_shift: reset\");")
    lines.append(f"    #{PERIOD_NS * 3} rst_n = 1'b1;")
    lines.append("    shifting = 1'b1;")
    lines.append("    $display(\"scan_shift: shifting %0d bits\", BITS);")
    lines.append("    $fflush();")
    lines.append("    for (int bit_index = 0; bit_index <= BITS; bit_index++) begin")
    lines.append("      @(posedge clk);")
    lines.append(f"      #{INPUT_DELAY_NS};")
    lines.append("      if (bit_index < BITS) begin")
    for index, (head, tail) in enumerate(chains):
        lines.append(f"        {head} = pattern[{index}][bit_index];")
    lines.append("      end")
    lines.append(f"      #{STROBE_NS - INPUT_DELAY_NS};")
    lines.append("      if (bit_index > 0) begin")
    for index, (head, tail) in enumerate(chains):
        lines.append(f"        seen[{index}][bit_index - 1] = {tail};")
    lines.append("      end")
    lines.append("      if (bit_index % 500 == 499) begin")
    lines.append("        $display(\"scan_shift: %0d bits shifted\", bit_index + 1);")
    lines.append("        $fflush();")
    lines.append("      end")
    lines.append("    end")
    for index in range(len(chains)):
        lines.append(f"    $display(\"CHAIN {index} IN %b\", pattern[{index}]);")
        lines.append(f"    $display(\"CHAIN {index} OUT %b\", seen[{index}]);")
    lines.append("    $display(\"scan_shift: bench done\");")
    lines.append("    $finish;")
    lines.append("  end")
    for index, (instance, parameters, pins) in enumerate(probes):
        for direction in ("RISE", "FALL"):
            hold = parameters[f"DATA_HOLD_{direction}"]
            if hold < 0:
                lines.append(f"  defparam dut.{verilog_path(instance)}.DATA_HOLD_{direction} = {-hold};")
        settings = ", ".join(f".{name}({value})" for name, value in [("INDEX", index)] + list(parameters.items()))
        reference = f"dut.{verilog_path(instance)}"
        connections = ", ".join(f".{port}({reference}.{pin})" if pin else f".{port}(1'b1)"
                                for port, pin in pins.items())
        lines.append(f"  scan_timing_probe #({settings}) probe_{index} ({connections});")
    lines.append("endmodule")
    if probes:
        lines.append(PROBE)
    with open(path, "w") as file:
        file.write("\n".join(lines) + "\n")


# Copy the kit's cell models with a small Q delay on every storage cell, because with zero-delay
# models a register behind more clock buffers takes its neighbour's new value in the same edge
def write_cell_models(path):
    source = os.path.join(CELL_MODELS, "sg13g2_stdcell.v")
    if not os.path.isfile(source):
        fail(f"missing kit cell models {source}")
    with open(source) as file:
        text = file.read()
    delayed = 0

    def delay_outputs(match):
        nonlocal delayed
        body = match.group(0)
        if "ihp_dff" not in body and "ihp_latch" not in body:
            return body
        delayed += 1
        return re.sub(r"\bbuf\s*\(\s*(Q|Q_N|GCLK)\s*,", r"buf #(0.1) (\1,", body)

    text = re.sub(r"\bmodule\b.*?\bendmodule\b", delay_outputs, text, flags=re.S)
    if delayed == 0:
        fail("found no storage cell in the kit's models")
    with open(path, "w") as file:
        file.write(text)
    print(f"scan_shift: {delayed} storage cell models with a 0.1 ns clock-to-output delay")


# Copy a kit model file with a time precision of 1 ps, because Icarus rounds every annotated delay to the
# precision of the module that it lands in, and the kit's 10 ps would move each clock pin by up to 5 ps a stage
def write_precise_model(source, path):
    if not os.path.isfile(source):
        fail(f"missing kit model {source}")
    with open(source) as file:
        text = file.read()
    text = re.sub(r"`timescale\s+1ns\s*/\s*10ps", "`timescale 1ns/1ps", text)

    # Delay the scan data of the scan flip-flops and the data of the latches by their negative hold, set per instance
    # from the SDF, because Icarus makes the delayed signals of $setuphold plain copies. The model would otherwise
    # take at the edge a bit that arrives after the hold window has closed, where the cell keeps the old one.
    held = (
        "\tparameter real DATA_HOLD_RISE = 0.0;\n\tparameter real DATA_HOLD_FALL = 0.0;\n\twire held_data;\n"
        "\tassign #(DATA_HOLD_RISE, DATA_HOLD_FALL) held_data = {};\n")
    text = text.replace("\tihp_mux2 (int_fwire_d, delayed_D, delayed_SCD, delayed_SCE);",
                        held.format("delayed_SCD") + "\tihp_mux2 (int_fwire_d, delayed_D, held_data, delayed_SCE);")
    text = text.replace("\tihp_latch_r (int_fwire_IQ, notifier, int_fwire_clk, delayed_D, int_fwire_r);",
                        held.format("delayed_D") +
                        "\tihp_latch_r (int_fwire_IQ, notifier, int_fwire_clk, held_data, int_fwire_r);")
    with open(path, "w") as file:
        file.write(text)
    return text.count("wire held_data;")


# Read the pin directions of every cell type from the kit's models, and whether it holds a flip-flop. A cell
# without a model (bond pad, fill) has only inout pins.
def model_pins(sources, modules):
    pins = {}
    for source in sources:
        with open(source, errors="replace") as file:
            for match in re.finditer(r"\bmodule\s+(\w+)\s*\((.*?)\);(.*?)\bendmodule\b", file.read(), flags=re.S):
                entry = {"input": set(), "output": set(), "inout": set(),
                         "flop": "ihp_dff" in match.group(3) or match.group(1).startswith("RM_")}
                for kind, group in re.findall(r"\b(input|output|inout)\s+(?:reg\s+|wire\s+)?(?:\[[^]]*\]\s*)?"
                                              r"([\w\s,]+);", match.group(3)):
                    entry[kind].update(name.strip() for name in group.split(",") if name.strip())
                pins[match.group(1)] = entry
    for module in modules.values():
        for cell, _, connections in module["insts"]:
            if cell not in pins and cell not in modules:
                pins[cell] = {"input": set(), "output": set(), "inout": set(connections), "flop": False}
    return pins


# Find every instance that a chain bit or a chain clock can pass: the fan-in of each chain element's clock, scan,
# enable and reset pins and of the scan outputs, back to the flip-flops, SRAMs and ports, at both levels. Only
# these get delays in Icarus, because its annotation time grows with the number of names it looks up in a large
# scope, and no other cell drives a bit that a chain shifts.
def chain_cone(modules, top, storage, chains, pins):
    tiles = {plain(name): connections for cell, name, connections in modules[top]["insts"] if cell == TILE_MODULE}

    # Map each module's nets to their drivers and its instances to their cells
    drivers = {}
    instances = {}
    for module_name in {top} | ({TILE_MODULE} if tiles else set()):
        module = modules[module_name]
        drivers[module_name], instances[module_name] = {}, {}
        for cell, name, connections in module["insts"]:
            instances[module_name][plain(name)] = (cell, connections)
            rule = pass_through(cell)
            outputs = set(pins.get(cell, {}).get("output", set()))
            if rule and rule[1] == "pad":
                outputs.add("pad")
            if cell == TILE_MODULE:
                outputs = {port for port, (direction, _) in modules[TILE_MODULE]["ports"].items()
                           if direction == "output"}
            for pin in outputs & set(connections):
                drivers[module_name][connections[pin]] = (plain(name), pin)
    aliases = {name: {left: right for left, right in modules[name]["assigns"]} for name in drivers}

    def module_of(context):
        return top if context is None else TILE_MODULE

    cone = set()
    work = []
    for _, path, cell in storage:
        context, name = (path[0], path[1]) if len(path) == 2 else (None, path[0])
        cone.add(path)
        connections = instances[module_of(context)][name][1]
        for pin in ("CLK", "GATE_N", "SCD", "SCE", "RESET_B") + (("D",) if is_lockup_latch(cell) else ()):
            if pin in connections:
                work.append((context, connections[pin]))
    for _, tail in chains:
        work.append((None, tail))
    seen = set()
    while work:
        context, net = work.pop()
        if (context, net) in seen:
            continue
        seen.add((context, net))
        if net in aliases[module_of(context)]:
            work.append((context, aliases[module_of(context)][net]))
            continue
        driver = drivers[module_of(context)].get(net)
        if driver is None:
            # Leave a tile through one of its scalar input ports, to the chip's net on that port
            if context is not None and net in modules[TILE_MODULE]["ports"] and net in tiles[context]:
                work.append((None, tiles[context][net]))
            continue
        name, pin = driver
        cell, connections = instances[module_of(context)][name]
        if cell == TILE_MODULE:
            work.append((name, pin))
            continue
        cone.add((context, name) if context is not None else (name,))
        if pins.get(cell, {}).get("flop"):
            continue
        for other, other_net in connections.items():
            if other != pin:
                work.append((context, other_net))
    return cone


# Write empty models of the physical-only cells (bond pads, fill) that the kit's models lack
def write_stubs(path, modules, sources, top):
    defined = set()
    for source in sources:
        with open(source, errors="replace") as file:
            defined.update(re.findall(r"^\s*module\s+(\w+)", file.read(), flags=re.M))
    defined.update(modules)
    pins = {}
    for cell, _, connections in modules[top]["insts"]:
        if cell not in defined:
            pins.setdefault(cell, set()).update(connections)
    lines = []
    for cell, names in sorted(pins.items()):
        if not re.fullmatch(r"bondpad\w*|sg13g2_(fill|decap)\w*", cell):
            fail(f"no model for cell {cell}")
        lines.append(f"module {cell} ({', '.join(sorted(names))});")
        lines += [f"  inout {name};" for name in sorted(names)]
        lines.append("endmodule")
    with open(path, "w") as file:
        file.write("\n".join(lines) + "\n")
    if pins:
        print(f"scan_shift: empty models for {', '.join(sorted(pins))}")


# Run a tool into a log
def run_logged(command, timeout, log, what):
    started = time.time()
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        fail(f"{what} timed out after {timeout} s")
    except FileNotFoundError:
        fail(f"no {command[0]} on the path")
    with open(log, "w") as file:
        file.write(result.stdout + result.stderr)
    return result, time.time() - started


# Run the simulation into a log, showing its progress lines as they come
def run_streamed(command, timeout, log):
    started = time.time()
    lines = []
    try:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    except FileNotFoundError:
        fail(f"no {command[0]} on the path")
    timer = threading.Timer(timeout, process.kill)
    timer.start()
    with open(log, "w") as file:
        for line in process.stdout:
            file.write(line)
            lines.append(line)
            if line.startswith("scan_shift:") and "VIOLATION" not in line:
                print(f"{line.rstrip()} ({time.time() - started:.0f} s)", flush=True)
    process.wait()
    timer.cancel()
    if time.time() - started >= timeout:
        fail(f"simulation timed out after {timeout} s")
    return process.returncode, "".join(lines), time.time() - started


# Sort Icarus's messages about the kit's timing models by kind: the kinds that it is known to leave out are
# counted, and any other message fails the run
COMPILE_KINDS = {
    "timing checks left out": r"warning: Timing checks are not supported\.",
    "ifnone on an edge path left out": r"sorry: ifnone with an edge-sensitive path is not supported\.",
}


def sort_messages(text, kinds, pattern):
    counts = {kind: 0 for kind in kinds}
    others = []
    for line in text.splitlines():
        if not re.search(pattern, line):
            continue
        for kind, expression in kinds.items():
            if re.search(expression, line):
                counts[kind] += 1
                break
        else:
            others.append(line.strip())
    return counts, others


# Check the probes against the SDF and STA, and count the timing check violations
def judge_probes(output, probes, storage, cells, arrivals, selection):
    results = {}
    for line in output.splitlines():
        if line.startswith("PROBE "):
            fields = line.split()
            try:
                results[int(fields[1])] = [float(value) for value in fields[2:7]] + [int(fields[7])]
            except (IndexError, ValueError):
                fail(f"unparsed probe line: {line}")
    missing = [index for index in range(len(probes)) if index not in results]
    if missing:
        fail(f"{len(missing)} of {len(probes)} probes gave no result")
    failures = []
    matched = registers = 0
    arrival_errors = []
    violations = 0
    worst_setup = worst_hold = None
    races = []
    for index, ((instance, parameters, pins), (chain, _, cell_type)) in enumerate(zip(probes, storage)):
        arrival, out_rise, out_fall, setup_margin, hold_margin, count = results[index]
        name = "/".join(instance)
        violations += count
        if worst_setup is None or setup_margin < worst_setup[0]:
            worst_setup = (setup_margin, name, chain)
        if setup_margin < PERIOD_NS / 4:
            races.append((setup_margin, name, chain))
        if worst_hold is None or hold_margin < worst_hold[0]:
            worst_hold = (hold_margin, name, chain)
        if parameters["REGISTER"]:
            registers += 1
            rise, fall = cells[instance]["iopath"][("CLK", "Q")]
            if abs(out_rise - rise) <= OUTPUT_TOLERANCE_NS and abs(out_fall - fall) <= OUTPUT_TOLERANCE_NS:
                matched += 1
            else:
                failures.append(f"{name}: clock-to-output {out_rise:.4f}/{out_fall:.4f} ns in simulation against "
                                f"{rise:.4f}/{fall:.4f} ns in the SDF")
        expected = arrivals.get(instance + (pins["clock"],))
        if expected is None:
            failures.append(f"{name}: STA gave no arrival at {pins['clock']}")
            continue
        arrival_errors.append((abs(arrival - expected[selection]), name, arrival, expected[selection]))
    arrival_errors.sort(reverse=True)
    late = [item for item in arrival_errors if item[0] > ARRIVAL_TOLERANCE_NS]
    differences = [f"{name}: clock arrival {arrival:.4f} ns in simulation against {expected:.4f} ns in STA"
                   for _, name, arrival, expected in late]
    print(f"scan_shift: {matched} of {registers} chain registers show their SDF clock-to-output delay")
    if arrival_errors:
        error, name, arrival, expected = arrival_errors[0]
        print(f"scan_shift: {len(arrival_errors) - len(late)} of {len(probes)} chain clock pins within "
              f"{ARRIVAL_TOLERANCE_NS * 1000:.0f} ps of STA's arrival, worst {error * 1000:.1f} ps at {name} "
              f"({arrival:.4f} against {expected:.4f} ns)")
    print(f"scan_shift: {violations} timing check violations on {len(probes)} chain elements")
    print(f"scan_shift: worst setup margin {worst_setup[0]:.4f} ns at {worst_setup[1]} (chain {worst_setup[2]})")
    print(f"scan_shift: worst hold margin {worst_hold[0]:.4f} ns at {worst_hold[1]} (chain {worst_hold[2]})")
    # A scan input that changes late in the cycle was launched by the same edge that captures it
    for margin, name, chain in sorted(races)[:LISTED]:
        print(f"scan_shift: race: the scan input of {name} (chain {chain}) changes {margin:.4f} ns before the "
              f"setup window of its closing edge")
    if races:
        print(f"scan_shift: {len(races)} chain elements see their scan input change in the last quarter period")
    return failures, differences, violations


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=CHAINS)
    parser.add_argument("netlist")
    parser.add_argument("--tile-netlist")
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--sdf", choices=SDF_SELECTION, help="simulate with the delays of this corner")
    parser.add_argument("--tile-spef", help="tile SPEF, {corner} standing for the corner")
    parser.add_argument("--chip-spef", help="chip SPEF, {corner} standing for the corner, or none")
    parser.add_argument("--sdf-file", help="annotate this SDF instead of writing one")
    parser.add_argument("--write-sdf", action="store_true", help="write the SDF and stop")
    parser.add_argument("--full-sdf", action="store_true",
                        help="annotate every cell and wire, not only those that a chain bit or clock passes")
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)
    started = time.time()
    mode = f"{args.sdf} corner SDF" if args.sdf else "zero delay"
    print(f"scan_shift: {args.level}, {args.netlist}, {mode}")

    # Trace the chains
    modules = read_netlist(args.netlist)
    tile_length = 0
    tile_elements = []
    netlists = [args.netlist]
    if args.level == "chip":
        if not args.tile_netlist:
            fail("the chip needs --tile-netlist")
        tile_modules = read_netlist(args.tile_netlist)
        if TILE_MODULE not in tile_modules:
            fail(f"no module {TILE_MODULE} in {args.tile_netlist}")
        tile_length, tile_inverted, tile_elements = trace_chain(tile_modules, TILE_MODULE, "scan_in", "scan_out", 0)
        if tile_inverted:
            fail("the tile's chain inverts, which the chip trace does not handle")
        print(f"scan_shift: tile chain {tile_length} registers")
        netlists.append(args.tile_netlist)
        modules.update({TILE_MODULE: tile_modules[TILE_MODULE]})
    top = "tlt_chip" if args.level == "chip" else TILE_MODULE
    if top not in modules:
        fail(f"no module {top} in {args.netlist}")
    chains = CHAINS[args.level]
    lengths = []
    chain_elements = []
    for head, tail in chains:
        length, inverted, elements = trace_chain(modules, top, head, tail, tile_length)
        if length == 0:
            fail(f"no register follows {head}")
        latches = sum(1 for _, cell in elements if is_lockup_latch(cell))
        print(f"scan_shift: chain {head} to {tail}: {length} registers, {len(elements)} elements, "
              f"{latches} lockup latches, {'inverting' if inverted else 'not inverting'}")
        lengths.append((length, inverted))
        chain_elements.append(elements)
    pattern_bits = max(length for length, _ in lengths) + EXTRA_BITS

    # Write or take the SDF, and set a probe on every chain element
    sdf = None
    probes = []
    storage = []
    if args.sdf:
        sdf = args.sdf_file or os.path.join(args.work, f"{top}_{args.sdf}.sdf")
        arrivals = write_sdf(args, args.sdf, os.path.join(args.work, f"{top}_{args.sdf}.sdf"))
        if args.write_sdf:
            print(f"scan_shift: wrote {sdf}")
            return
        selection = SDF_SELECTION[args.sdf]
        renames = dotless_names(modules)
        simulated = os.path.join(args.work, f"{top}_{args.sdf}_icarus")
        kit = [os.path.join(CELL_MODELS, "sg13g2_stdcell.v")]
        if args.level == "chip":
            kit += [PAD_MODEL] + [os.path.join(SRAM_MODELS, name) for name in SRAM_FILES]
        for source in kit:
            if not os.path.isfile(source):
                fail(f"missing kit model {source}")
        tile = modules.get(TILE_MODULE, {"insts": [], "ports": {}})
        cell_pins = model_pins(kit, modules)
        storage = chain_storage(chain_elements, tile_elements)
        cone = None if args.full_sdf else chain_cone(modules, top, storage, chains, cell_pins)
        layout = {
            "top": top, "renames": renames,
            "tiles": {plain(name) for cell, name, _ in modules[top]["insts"] if cell == TILE_MODULE},
            "top_cells": {plain(name): cell for cell, name, _ in modules[top]["insts"]},
            "tile_cells": {plain(name): cell for cell, name, _ in tile["insts"]},
            "tile_nets": {(plain(name), pin): plain(net) for _, name, pins in tile["insts"]
                          for pin, net in pins.items()},
            "tile_ports": tile["ports"] if args.level == "chip" else {},
            "inout": {cell: entry["inout"] for cell, entry in cell_pins.items()},
            "cone": cone,
        }
        counts, cells, port_delays = read_sdf(sdf, selection, simulated, layout)
        print(f"scan_shift: {sdf}: {counts['CELL']} cells, {counts['IOPATH']} IOPATH, {counts['INTERCONNECT']} "
              f"INTERCONNECT, {counts['TIMINGCHECK']} TIMINGCHECK blocks with {counts['check']} checks and "
              f"{counts['conditional check']} under COND; "
              f"taking the {selection} of each triple")
        print(f"scan_shift: left out of Icarus's copy: {counts['COND']} IOPATH under COND, {counts['bus iopath']} "
              f"IOPATH at a bit of a macro's bus pin, {counts['TIMINGCHECK']} "
              f"TIMINGCHECK blocks, {counts['bus pin']} INTERCONNECT at a bit of a macro's bus pin, "
              f"{counts['tile bus']} through a bit of a tile's bus port, {counts['inout']} between inout pins")
        if cone is not None:
            print(f"scan_shift: {counts['CELL'] - 1 - counts['cells outside']} cells and "
                  f"{counts['INTERCONNECT'] - counts['outside']} INTERCONNECT kept, those that a chain bit or clock "
                  f"passes; {counts['cells outside']} cells and {counts['outside']} INTERCONNECT outside them")
        print(f"scan_shift: {counts['crossing']} INTERCONNECT across a tile boundary given through the tile's port, "
              f"{counts['port']} at a top-level port bit or inout pin given to the bench as a delay of "
              f"{len(port_delays)} port bits")
        widest, widest_type = counts["widest"]
        print(f"scan_shift: {counts['alone']} IOPATH under COND lack an unconditional IOPATH of their arc; the others "
              f"differ from it by at most {widest * 1000:.1f} ps{f' ({widest_type})' if widest_type else ''}")
        if counts["alone"]:
            fail("IOPATH under COND without an unconditional IOPATH would go unannotated")
        renamed = sum(len(names) for names in renames.values())
        netlists = [os.path.join(args.work, f"netlist_{index}.v") for index in range(len(netlists))]
        for source, target in zip([args.netlist, args.tile_netlist], netlists):
            write_dotless_netlist(source, target, renames)
        print(f"scan_shift: {renamed} instances with a dot in their names renamed in the copies for Icarus")
        for chain, instance, cell_type in storage:
            if instance not in cells:
                fail(f"the SDF has no entry for chain element {'/'.join(instance)}")
            if cells[instance]["type"] != cell_type:
                fail(f"the SDF gives {'/'.join(instance)} as {cells[instance]['type']}, the netlist as {cell_type}")
            if not is_lockup_latch(cell_type) and cells[instance]["iopath"].get(("CLK", "Q"), (None,))[0] is None:
                fail(f"the SDF gives no clock-to-output delay for {'/'.join(instance)}")
            parameters, pins = probe_parameters(instance, cell_type, cells[instance])
            probes.append((instance, parameters, pins))
        print(f"scan_shift: {len(probes)} probes on the chain elements of both levels")

    # Build and run the simulation
    bench = os.path.join(args.work, "scan_shift_tb.sv")
    bench_probes = []
    if sdf:
        bench_probes = [(rename_path(instance, renames, top), parameters, pins)
                        for instance, parameters, pins in probes]
    write_bench(bench, top, modules[top]["ports"], chains, pattern_bits, 1, counts["files"] if sdf else None,
                bench_probes, port_delays if sdf else {})
    if sdf:
        sources = []
        kit = [os.path.join(CELL_MODELS, "sg13g2_udp.v"), os.path.join(CELL_MODELS, "sg13g2_stdcell.v")]
        if args.level == "chip":
            kit += [PAD_MODEL] + [os.path.join(SRAM_MODELS, name) for name in SRAM_FILES]
        for source in kit:
            copy = os.path.join(args.work, os.path.basename(source))
            held = write_precise_model(source, copy)
            if source.endswith("sg13g2_stdcell.v") and held == 0:
                fail(f"found no scan flip-flop or latch to hold the data of in {source}")
            sources.append(copy)
    else:
        cells_path = os.path.join(args.work, "cells.v")
        write_cell_models(cells_path)
        sources = [os.path.join(CELL_MODELS, "sg13g2_udp.v"), cells_path]
        if args.level == "chip":
            sources += [PAD_MODEL] + [os.path.join(SRAM_MODELS, name) for name in SRAM_FILES]
    for source in sources + netlists:
        if not os.path.isfile(source):
            fail(f"missing input {source}")
    stubs = os.path.join(args.work, "stubs.v")
    write_stubs(stubs, modules, sources, top)
    sources.append(stubs)
    executable = os.path.join(args.work, "scan_shift.vvp")
    if sdf:
        # Without FUNCTIONAL the SRAM models take their timing branch, with specify paths like the cells'
        flags = ["-gspecify", "-ginterconnect", f"-T{SDF_SELECTION[args.sdf]}"]
    else:
        flags = ["-DFUNCTIONAL"]
    command = ["iverilog", "-g2012"] + flags + ["-o", executable, "-s", "scan_shift_tb", bench] + sources + netlists
    print("scan_shift: compiling")
    result, seconds = run_logged(command, args.timeout, os.path.join(args.work, "compile.log"), "compile")
    if result.returncode != 0:
        print(result.stdout[-3000:] + result.stderr[-3000:])
        fail("compile failed")
    print(f"scan_shift: compiled in {seconds:.0f} s")
    if sdf:
        counts, others = sort_messages(result.stdout + result.stderr, COMPILE_KINDS, r"warning|sorry|error")
        for kind, count in counts.items():
            print(f"scan_shift: compile: {count} lines of the kit's models with {kind}")
        if others:
            print("\n".join(others[:LISTED]))
            fail(f"{len(others)} compile messages of an unknown kind")
    print("scan_shift: simulating")
    log = os.path.join(args.work, "simulation.log")
    returncode, output, seconds = run_streamed(["vvp", "-n", executable], args.timeout, log)
    if returncode != 0 or "scan_shift: bench done" not in output:
        print(output[-2000:])
        fail("simulation did not finish")
    print(f"scan_shift: simulated in {seconds:.0f} s")

    # Compare each chain's output with its input, delayed by the chain length
    words = {}
    for line in output.splitlines():
        match = re.fullmatch(r"CHAIN (\d+) (IN|OUT) ([01xz]+)", line.strip())
        if match:
            # The bench prints bit 0 last
            words[(int(match.group(1)), match.group(2))] = match.group(3)[::-1]
    failures = 0
    for index, ((head, tail), (length, inverted)) in enumerate(zip(chains, lengths)):
        if (index, "IN") not in words or (index, "OUT") not in words:
            fail(f"chain {index} printed no result")
        sent, seen = words[(index, "IN")], words[(index, "OUT")]
        if inverted:
            sent = sent.translate(str.maketrans("01", "10"))
        # Bit k leaves the chain in the sample after edge k + length, which is seen[k + length - 1]
        expected = seen[length - 1:length - 1 + EXTRA_BITS]
        unknown = sum(1 for value in seen[length - 1:] if value not in "01")
        delays = [delay for delay in range(1, pattern_bits - EXTRA_BITS + 2)
                  if seen[delay - 1:delay - 1 + EXTRA_BITS] == sent[:EXTRA_BITS]]
        if expected == sent[:EXTRA_BITS] and unknown == 0 and delays == [length]:
            print(f"scan_shift: chain {index} ({head} to {tail}): {EXTRA_BITS} bits out after exactly "
                  f"{length} cycles")
        else:
            failures += 1
            found = f"after {delays} cycles" if delays else "nowhere"
            print(f"scan_shift: chain {index} ({head} to {tail}): pattern expected after {length} cycles, "
                  f"found {found}, {unknown} unknown bits at the output")

    # Check that the SDF was applied, and count the timing check violations
    if sdf:
        messages = [line for line in output.splitlines()
                    if line.strip() and not re.match(r"scan_shift:|CHAIN |PROBE |\S+: \$finish called at", line)]
        if messages:
            print("\n".join(messages[:LISTED]))
            fail(f"{len(messages)} messages from the annotation")
        print("scan_shift: annotation gave no message")
        problems, differences, violations = judge_probes(output, probes, storage, cells, arrivals,
                                                         SDF_SELECTION[args.sdf])
        if problems:
            print("\n".join(f"scan_shift: {problem}" for problem in problems[:LISTED]))
            fail(f"{len(problems)} chain elements do not show the SDF's delays, so the SDF was not applied in full")
        for difference in differences[:LISTED]:
            print(f"scan_shift: {difference}")
        if violations:
            listed = [line for line in output.splitlines() if "VIOLATION" in line]
            for line in listed[:LISTED]:
                index = int(re.search(r"probe (\d+)", line).group(1))
                print(f"{line} ({'/'.join(probes[index][0])})")
    if failures:
        fail(f"{failures} of {len(chains)} chains broken")
    if sdf and violations:
        fail(f"{violations} timing check violations on chain elements")
    if sdf and differences:
        fail(f"{len(differences)} chain clock pins more than {ARRIVAL_TOLERANCE_NS * 1000:.0f} ps from STA's arrival")
    print(f"scan_shift: PASS, {len(chains)} chains of {', '.join(str(length) for length, _ in lengths)} registers"
          f"{f', {args.sdf} corner delays' if sdf else ''}, {time.time() - started:.0f} s")


if __name__ == "__main__":
    main()
