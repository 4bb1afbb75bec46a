#!/usr/bin/env python3
# Bus plan against the routed chip
import argparse
import bisect
import heapq
import math
import os
import re
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(HERE)
COLUMNS = ["Bus", "From", "To", "Width", "Layer", "Stations", "Routed length", "Repeaters"]
WIRE_COLUMNS = ["Layer", "Flow r, c", "LEF r, c", "Extracted r, c", "Flow", "LEF", "Extracted", "Plan"]
SPACING_COLUMNS = ["Repeater spacing", "Length"]
SPACING_ROWS = ["shortest that pays", "longest run"]
SIGNAL_LAYERS = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5"}
PLANNED_LAYERS = ["Metal2", "Metal3", "Metal4", "Metal5"]
COUNT_WORDS = {"none": 0, "one": 1, "two": 2, "three": 3, "four": 4}

# Repeater and corner of the wire delay figures. A repeater pays where the repeated wire stays within 20% of its
# best delay per mm on every layer and with every set of parasitics.
REPEATER = "sg13g2_buf_8"
CORNER = "slow_1p08V_125C"
SPACING_LOSS = 0.20
FIGURE_TOLERANCE = 0.02

# Netlist side of each bus in the plan. The plan's ends are words, so each bus names them here once, and the
# check stops when the plan's words change. Patterns match net, cell and pin names without the netlist's escapes.
# The width is counted at the source, or at the last hop where the plan defines the bus at its crossing.
REPLICA = r"^u_core\.u_canceller\.u_replica\."
BANK_MACRO = REPLICA + r"g_side\[\d\]\.g_bank\[\d\]\.u_bank\.u_macro"
TILE = r"^u_core\.g_channel\[\d\]\.u_channel"
BUSES = {
    "ADC data": dict(
        key="adc", ends_text=("west pads", "capture register"),
        bits=("pins", r"^u_pad_w\d\d\.u_cell$", r"^p2c$"),
        source=r"^u_pad_w\d\d\.u_cell$",
        station="", logic=0, copy="", width_at="source",
        ends=r"^u_core\.u_rx\.sample_[iq]\[\d\]\$[^/]*/D$", each=1, all=16),
    "sample bus": dict(
        key="sample", ends_text=("canceller", "six tile inputs"),
        bits=("nets", r"^u_core\.smp_(valid|epoch|mid|(raw|clean)_[iq]\[\d\])$"),
        source=r"^u_core\.u_canceller\.",
        station=r"^u_core\.u_station\.", logic=0, copy="", width_at="source",
        ends=TILE + r"/smp_", each=6, all=6),
    "replica write": dict(
        key="replica_write", ends_text=("transmit generator", "four replica banks"),
        bits=("nets", r"^u_core\.rep_wr_(valid|index\[\d+\]|data\[\d\])$"),
        source=r"^u_core\.u_tx\.",
        station=REPLICA + r"g_side\[\d\]\.(write_|g_bank\[\d\]\.u_bank\.(write_|port_a_))", logic=4, copy="",
        width_at="source",
        ends=BANK_MACRO + r"/A_(ADDR|DIN|BM|MEN|WEN)", each=1, all=4),
    "replica read": dict(
        key="replica_read", ends_text=("four replica banks", "canceller"),
        bits=("pins", BANK_MACRO + "$", r"^B_DOUT"),
        source=BANK_MACRO + "$",
        station=REPLICA + r"g_side\[\d\]\.(bank_data|return_6|return_7)\[", logic=8,
        copy=REPLICA + r"g_side\[(\d)\]", width_at="ends",
        ends=r"^u_core\.u_canceller\.ref_sample\[\d\]\$[^/]*/D$", each=1, all=8),
    "prompt": dict(
        key="prompt", ends_text=("six tiles", "steering input register"),
        bits=("pins", TILE + "$", r"^prm_"),
        source=TILE + "$",
        station="", logic=8, copy=r"g_channel\[(\d)\]", width_at="source",
        ends=r"^u_core\.u_steering\.((master|own)_(i|q|phase)\[\d+\]|prm_seen)\$[^/]*/D$", each=1, all=97),
    "configuration": dict(
        key="configuration", ends_text=("register file", "six tile inputs"),
        bits=("nets", r"^u_core\.cfg_(valid|addr\[\d\]|wdata\[\d+\])$"),
        source=r"^u_core\.u_regs\.",
        station="", logic=0, copy="", width_at="source",
        ends=TILE + r"/cfg_", each=6, all=6),
    "dump chain": dict(
        key="dump", ends_text=("each tile", "the next tile, and tile 5 to the collector"),
        bits=("pins", TILE + "$", r"^dump_out"),
        source=TILE + "$",
        station="", logic=4, copy=r"g_channel\[(\d)\]", width_at="source",
        ends=TILE + r"/dump_in|^u_core\.u_collector\.[^/]*\$_[A-Z0-9_]*DFF[A-Z0-9_]*/D$", each=1, all=None),
    "DAC": dict(
        key="dac", ends_text=("DAC pad registers", "east pads"),
        bits=("pins", r"^u_core\.u_port_regs\.(dac_register\[\d\]|dac_data\[\d\]|divider)\$", r"^Q$"),
        source=r"^u_core\.u_port_regs\.",
        station="", logic=1, copy="", width_at="source",
        ends=r"^u_pad_e\d\d\.g_strong\.u_cell/c2p$", each=1, all=11),
}
DELAY_LINE_SOURCE = r"^u_core\.u_port_regs\.divider\$"


def fail(message):
    print(f"bus_plan: {message}")
    print("bus_plan: FAIL")
    sys.exit(1)


def plain(text):
    return re.sub(r"``([^`]*)``", r"\1", text).strip()


def number(text):
    return float(text.replace(",", ""))


# Read every list table of the plan, each as its header and rows
def read_tables(path):
    if not os.path.isfile(path):
        fail(f"missing plan {path}")
    lines = open(path).read().splitlines()
    tables = []
    index = 0
    while index < len(lines):
        if lines[index].strip() != ".. list-table::":
            index += 1
            continue
        rows = []
        index += 1
        while index < len(lines):
            line = lines[index]
            where = f"{os.path.basename(path)}:{index + 1}"
            if re.fullmatch(r"   :(header-rows|widths): [0-9 ]+", line):
                index += 1
                continue
            if line.strip() == "":
                if rows:
                    break
                index += 1
                continue
            row = re.fullmatch(r"   \* - (.*)", line)
            cell = re.fullmatch(r"     - ?(.*)", line)
            more = re.fullmatch(r"       (\S.*)", line)
            if row:
                rows.append([row.group(1)])
            elif cell and rows:
                rows[-1].append(cell.group(1))
            elif more and rows:
                rows[-1][-1] += " " + more.group(1)
            else:
                fail(f"unparsed line {where}: {line}")
            index += 1
        if rows:
            tables.append(([plain(cell) for cell in rows[0]], [[plain(cell) for cell in row] for row in rows[1:]]))
    return tables


def find_table(tables, columns, path):
    found = [rows for header, rows in tables if header == columns]
    if len(found) != 1:
        fail(f"{path} needs exactly one table with the columns {', '.join(columns)}")
    for row in found[0]:
        if len(row) != len(columns):
            fail(f"row {row[0]} has {len(row)} cells, not {len(columns)}")
    return {row[0]: dict(zip(columns, row)) for row in found[0]}


# Turn the plan's words into figures, or stop on words the check does not know
def parse_width(text, bus):
    match = re.fullmatch(r"(\d+)(?: x (\d+))?(?: \([a-z0-9, ]+\))?", text)
    if not match:
        fail(f"{bus}: unparsed width '{text}'")
    if match.group(2):
        return int(match.group(1)), int(match.group(2))
    return None, int(match.group(1))


def parse_layer(text, bus):
    rules = dict(crossing=[], over_tiles=None, spine=False)
    for clause in re.split(r", (?:and )?", text):
        if clause == "Metal1 to Metal5":
            continue
        match = re.fullmatch(r"only Metal5 over replica banks (\d) and (\d)", clause)
        if match:
            rules["crossing"] += [int(match.group(1)), int(match.group(2))]
            continue
        if clause == "Metal5 across the tile array":
            rules["over_tiles"] = "all"
            continue
        if clause == "Metal5 over the east tile column":
            rules["over_tiles"] = "east"
            continue
        if clause == "Metal2 and Metal4 along the spine":
            rules["spine"] = True
            continue
        fail(f"{bus}: unparsed layer clause '{clause}'")
    return rules


def parse_stations(text, bus):
    match = re.fullmatch(r"(none|one|two|three|four)(?: \(.*\))?(?:, .*)?", text)
    if not match:
        fail(f"{bus}: unparsed stations '{text}'")
    return COUNT_WORDS[match.group(1)]


# A list such as "10,260 and 10,120", one figure for each stage
def parse_list(text):
    parts = re.split(r", and |, | and ", text)
    if not all(re.fullmatch(r"\d{1,3}(,\d{3})*", part) for part in parts):
        return None
    return [number(part) for part in parts]


def parse_length(text, bus):
    match = re.fullmatch(r"at most (.+?) um( by stage)?(?:, and the \w+ ways within ([\d,]+) um of each other)?", text)
    figures = parse_list(match.group(1)) if match else None
    if not figures or (len(figures) > 1) != bool(match.group(2)):
        fail(f"{bus}: unparsed routed length '{text}'")
    return figures, number(match.group(3)) if match.group(3) else None


def parse_repeaters(text, bus):
    match = re.fullmatch(r"at most (.+?)( by stage)?(, and the four delay cells of dac_clk)?", text)
    figures = parse_list(match.group(1)) if match else None
    if not figures or (len(figures) > 1) != bool(match.group(2)):
        fail(f"{bus}: unparsed repeaters '{text}'")
    return [int(figure) for figure in figures], 4 if match.group(3) else 0


def parse_pair(text, layer, column):
    match = re.fullmatch(r"([\d.]+) ohm/um, ([\d.]+) fF/um", text)
    if not match:
        fail(f"{layer}: unparsed {column} '{text}'")
    return float(match.group(1)), float(match.group(2)) * 1e-3


def parse_delay(text, layer, column):
    match = re.fullmatch(r"([\d.]+) ns/mm at ([\d,]+) um", text)
    if not match:
        fail(f"{layer}: unparsed {column} '{text}'")
    return float(match.group(1)), number(match.group(2))


# Liberty tables of the kit at the slow corner
def kit_paths():
    flow = os.environ.get("FLOW_HOME")
    if not flow:
        fail("FLOW_HOME is not set")
    platform = os.path.join(flow, "platforms", "ihp-sg13g2")
    paths = dict(cells=os.path.join(platform, "lib", f"sg13g2_stdcell_{CORNER}.lib"),
                 rc=os.path.join(platform, "setRC.tcl"), lef=os.path.join(platform, "lef", "sg13g2_tech.lef"))
    for path in paths.values():
        if not os.path.isfile(path):
            fail(f"missing kit file {path}")
    return paths


def liberty_cell(text, name):
    start = text.find(f"cell ({name})")
    if start < 0:
        fail(f"no cell {name} in the Liberty")
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[start:index]
    fail(f"unterminated cell {name} in the Liberty")


def liberty_table(body, kind):
    match = re.search(kind + r" \(\w+\) \{\s*index_1 \(\"([^\"]*)\"\);\s*index_2 \(\"([^\"]*)\"\);\s*values \(([^;]*)\);",
                      body)
    if not match:
        fail(f"no {kind} table")
    rows = [[float(value) for value in row.split(",")] for row in re.findall(r"\"([^\"]*)\"", match.group(3))]
    return [float(value) for value in match.group(1).split(",")], [float(value) for value in match.group(2).split(",")], rows


def lookup(table, slew, load):
    first, second, rows = table

    def place(axis, value):
        low = min(max(bisect.bisect_right(axis, value) - 1, 0), len(axis) - 2)
        return low, (value - axis[low]) / (axis[low + 1] - axis[low])

    row, row_part = place(first, slew)
    column, column_part = place(second, load)
    return (rows[row][column] * (1 - row_part) * (1 - column_part) + rows[row][column + 1] * (1 - row_part) * column_part
            + rows[row + 1][column] * row_part * (1 - column_part)
            + rows[row + 1][column + 1] * row_part * column_part)


def read_repeater(paths):
    body = liberty_cell(open(paths["cells"]).read(), REPEATER)
    capacitance = re.search(r"pin \(A\) \{[^}]*?capacitance : ([\d.]+)", body)
    if not capacitance:
        fail(f"no input capacitance of {REPEATER}")
    return dict(capacitance=float(capacitance.group(1)),
                **{kind: liberty_table(body, kind)
                   for kind in ("cell_rise", "cell_fall", "rise_transition", "fall_transition")})


# Wire resistance (ohm/um) and capacitance (pF/um) of each layer: the flow's estimate and the technology LEF
def read_flow_rc(paths):
    layers = {}
    for match in re.finditer(r"set_layer_rc -layer (Metal\d) -resistance (\S+) -capacitance (\S+)",
                             open(paths["rc"]).read()):
        layers[match.group(1)] = (float(match.group(2)) * 1e3, float(match.group(3)))
    return layers


def read_lef_rc(paths):
    layers = {}
    for match in re.finditer(r"LAYER (Metal\d)\s+TYPE\s+ROUTING ;(.*?)END \1", open(paths["lef"]).read(), re.S):
        body = match.group(2)
        fields = [re.search(pattern, body) for pattern in
                  (r"\n\s*WIDTH\s+([\d.]+)", r"RPERSQ\s+([\d.Ee-]+)", r"CPERSQDIST\s+([\d.Ee-]+)",
                   r"EDGECAPACITANCE\s+([\d.Ee-]+)")]
        if not all(fields):
            continue
        width, sheet, area, edge = (float(field.group(1)) for field in fields)
        layers[match.group(1)] = (sheet / width, area * width + 2 * edge)
    return layers


# One repeater driving a segment into the next: the cell from its tables at the whole segment's capacitance, the
# wire by Elmore, and the far-end slew from both (20 to 80%). A repeated wire runs at the slew it settles to, and an
# unrepeated one starts from a sharp edge.
def stage(repeater, resistance, capacitance, length, settle=True):
    load = capacitance * length + repeater["capacitance"]
    slew = 0.1
    for _ in range(60 if settle else 1):
        cell = max(lookup(repeater["cell_rise"], slew, load), lookup(repeater["cell_fall"], slew, load))
        out = max(lookup(repeater["rise_transition"], slew, load), lookup(repeater["fall_transition"], slew, load))
        elmore = resistance * length * (capacitance * length / 2 + repeater["capacitance"]) * 1e-3
        wire = resistance * length * (0.38 * capacitance * length + 0.69 * repeater["capacitance"]) * 1e-3
        far = math.hypot(out, math.log(4) * elmore)
        if abs(far - slew) < 1e-5:
            break
        slew = far
    return cell + wire, far


SPACINGS = range(100, 4001, 10)


def best_delay(repeater, resistance, capacitance):
    return min((stage(repeater, resistance, capacitance, length)[0] / length * 1e3, length) for length in SPACINGS)


# Delay per mm of each layer with each set of parasitics, the shortest spacing at which a repeater still pays on
# every layer, and the longest run that one repeater drives within the Liberty's slew limit on every layer
def derive(paths, extracted):
    repeater = read_repeater(paths)
    limit = re.search(r"default_max_transition : ([\d.]+);", open(paths["cells"]).read())
    if not limit:
        fail("no default_max_transition in the Liberty")
    sets = dict(Flow=read_flow_rc(paths), LEF=read_lef_rc(paths), Extracted=extracted)
    figures = {}
    shortest, reach = 0, math.inf
    for layer in PLANNED_LAYERS:
        figures[layer] = {}
        for name, layers in sets.items():
            if layer not in layers:
                fail(f"no {name} parasitics for {layer}")
            resistance, capacitance = layers[layer]
            delay, spacing = best_delay(repeater, resistance, capacitance)
            figures[layer][name] = (resistance, capacitance, delay, spacing)
            paying = [length for length in SPACINGS
                      if stage(repeater, resistance, capacitance, length)[0] / length * 1e3 <= (1 + SPACING_LOSS) * delay]
            driven = [length for length in range(100, 10001, 10)
                      if stage(repeater, resistance, capacitance, length, settle=False)[1] <= float(limit.group(1))]
            if not paying or not driven:
                fail(f"no spacing of {REPEATER} pays or meets the slew limit on {layer} with the {name} parasitics")
            shortest = max(shortest, paying[0])
            reach = min(reach, driven[-1])
    return figures, shortest, reach


# Hold the plan's wire delay and spacing tables, and the repeater counts, to the figures that the kit gives
def check_derivation(wires, spacings, buses, figures, shortest, reach):
    problems = []
    if set(wires) != set(PLANNED_LAYERS):
        fail(f"the wire delay table must have the layers {', '.join(PLANNED_LAYERS)}")
    for layer in PLANNED_LAYERS:
        row = wires[layer]
        for column, name in (("Flow r, c", "Flow"), ("LEF r, c", "LEF")):
            resistance, capacitance = parse_pair(row[column], layer, column)
            derived = figures[layer][name]
            if abs(resistance - derived[0]) > 0.0005 or abs(capacitance - derived[1]) > 0.00005e-3:
                problems.append(f"{layer} {column} {row[column]}, the kit gives {derived[0]:.3f} ohm/um, "
                                f"{derived[1] * 1e3:.4f} fF/um")
        for name in ("Flow", "LEF", "Extracted"):
            delay, spacing = parse_delay(row[name], layer, name)
            derived = figures[layer][name]
            if abs(delay - derived[2]) > FIGURE_TOLERANCE * derived[2] or abs(spacing - derived[3]) > 10:
                problems.append(f"{layer} {name} {row[name]}, derived {derived[2]:.3f} ns/mm at {derived[3]:,} um")
        plan = parse_delay(row["Plan"], layer, "Plan")[0]
        worst = max(figures[layer][name][2] for name in ("Flow", "LEF", "Extracted"))
        if abs(plan - worst) > FIGURE_TOLERANCE * worst:
            problems.append(f"{layer} plan {plan:.3f} ns/mm, the slowest set gives {worst:.3f} ns/mm")
    if set(spacings) != set(SPACING_ROWS):
        fail(f"the repeater spacing table must have the rows {', '.join(SPACING_ROWS)}")
    planned = {}
    for row, derived in zip(SPACING_ROWS, (shortest, reach)):
        match = re.fullmatch(r"([\d,]+) um", spacings[row]["Length"])
        if not match:
            fail(f"unparsed repeater spacing '{spacings[row]['Length']}'")
        planned[row] = number(match.group(1))
        if abs(planned[row] - derived) > 10:
            problems.append(f"repeater spacing {row} {planned[row]:,.0f} um, derived {derived:,} um")
    for name, row in buses.items():
        lengths = parse_length(row["Routed length"], name)[0]
        counts = parse_repeaters(row["Repeaters"], name)[0]
        expected = [math.ceil(length / planned["shortest that pays"]) for length in lengths]
        if counts != expected:
            problems.append(f"{name}: at most {counts} repeaters, the greatest lengths give {expected}")
    return problems


def print_derivation(figures, shortest, reach):
    print(f"bus_plan: {REPEATER} at {CORNER}, best delay per mm and its spacing")
    for layer in PLANNED_LAYERS:
        parts = [f"{name} {resistance:.3f} ohm/um {capacitance * 1e3:.4f} fF/um {delay:.3f} ns/mm at {spacing:,} um"
                 for name, (resistance, capacitance, delay, spacing) in figures[layer].items()]
        print(f"bus_plan:   {layer}: " + "; ".join(parts))
    print(f"bus_plan:   a repeater pays from {shortest:,} um, and drives at most {reach:,} um")


# Run the measuring session and read its report
REPORT_LINES = [
    r"database \S+ block \S+ units \d+",
    r"macro (sram|tile) \S+ [-\d.]+ [-\d.]+ [-\d.]+ [-\d.]+",
    r"spine [-\d.]+ [-\d.]+ [-\d.]+ [-\d.]+",
    r"bus \S+ (selected|roots) \d+",
    r"bus \S+ ends \d+ \d+ \d+",
    r"way \S+ \S+( \d+,[^,\s]+,[^,\s]+,[^,\s]+,\d+)+",
    r"net \d+ \S+",
    r"pin \d+ \S+ -?\d+ -?\d+ -?\d+ -?\d+",
    r"wire \d+ seg Metal\d -?\d+ -?\d+ -?\d+ -?\d+",
    r"wire \d+ via \S+ \S+ -?\d+ -?\d+",
    r"wire \d+ (seg|via) (TopMetal\d|GatPoly|Activ) .*",
    r"figures \d+ [\d.]+ [\w,]* [\d.]+ [\d.]+( \S+ [\d.]+)*",
    r"unrouted \d+ \S+",
    r"error bus \S+ .*",
    r"violation \S+ \S+ \S+ [-\d.]+ [-\d.]+",
    r"chip signal_nets \d+ routed \d+ unrouted \d+ pin_access \d+ tile_edge \d+",
    r"edge \S+ \S+ \S+ [-\d.]+ [-\d.]+",
    r"chip over_sram_off_metal5 \d+ over_tile_off_metal5 \d+ above_metal5 \d+",
    r"done",
]


def bus_fields(bus):
    return dict(bits=" ".join("{" + part + "}" for part in bus["bits"]), source=bus["source"],
                station=bus["station"], logic=str(bus["logic"]), ends=bus["ends"])


def write_buses(path):
    with open(path, "w") as file:
        file.write("set buses [dict create]\n")
        for bus in BUSES.values():
            body = " ".join(f"{name} {{{value}}}" for name, value in bus_fields(bus).items())
            file.write(f"dict set buses {bus['key']} {{{body}}}\n")


# Write each bus's ways and repeater bounds for the flow's repeater guard: the bounds by register stage, and the
# delay cells that a way from the delay line's source carries besides them
def write_bounds(path, plan):
    with open(path, "w") as file:
        file.write("# Written by scripts/bus_plan.py --bounds from the bus plan, for the flow's repeater guard\n")
        file.write("set bus_bounds [dict create]\n")
        for name, row in plan.items():
            bus = BUSES[name]
            most, line = parse_repeaters(row["Repeaters"], name)
            stations = parse_stations(row["Stations"], name)
            if len(most) not in (1, stations + 1):
                fail(f"{name}: the plan's repeaters by stage do not match its {stations} stations")
            fields = dict(bus_fields(bus), name=name, repeaters=" ".join(map(str, most)), line=str(line),
                          line_source=DELAY_LINE_SOURCE if line else "")
            body = " ".join(f"{key} {{{value}}}" for key, value in fields.items())
            file.write(f"dict set bus_bounds {bus['key']} {{{body}}}\n")


def measure(database, work, timeout, lengths=None):
    buses_file = os.path.join(work, "buses.tcl")
    report = os.path.join(work, "measured.txt")
    log = os.path.join(work, "bus_plan.log")
    write_buses(buses_file)
    if os.path.exists(report):
        os.remove(report)
    environment = dict(os.environ, DATABASE=database, BUS_PLAN_BUSES=buses_file, BUS_PLAN_REPORT=report)
    if lengths:
        environment["BUS_PLAN_LENGTHS"] = lengths
    command = ["openroad", "-no_init", "-no_splash", "-exit", "-threads", "2", os.path.join(HERE, "bus_plan.tcl")]
    print(f"bus_plan: measuring {database}")
    try:
        result = subprocess.run(command, env=environment, capture_output=True, text=True, timeout=timeout, cwd=ROOT)
    except subprocess.TimeoutExpired:
        fail(f"the measuring session timed out after {timeout} s")
    except FileNotFoundError:
        fail("openroad is not installed")
    with open(log, "w") as file:
        file.write(result.stdout + result.stderr)
    for line in result.stdout.splitlines():
        if line.startswith("bus_plan:"):
            print(f"  {line}")
    if result.returncode != 0:
        print(result.stdout[-1500:] + result.stderr[-1500:])
        fail(f"the measuring session failed, see {log}")
    if not os.path.isfile(report):
        fail(f"the measuring session wrote no report {report}")
    lines = open(report).read().splitlines()
    if not lines or lines[-1] != "done":
        fail(f"the report {report} is incomplete")
    for line in lines:
        if not any(re.fullmatch(pattern, line) for pattern in REPORT_LINES):
            fail(f"unparsed line in {report}: {line}")
    return lines


class Net:
    def __init__(self, name):
        self.name = name
        self.pins = {}
        self.segments = []
        self.vias = []
        self.figures = None
        self.distances = None


def gather(lines):
    measured = dict(macros={}, spine=None, chip={}, violations=[], nets={}, unrouted={}, units=None,
                    buses={bus["key"]: dict(errors=[], ways=[]) for bus in BUSES.values()})
    nets = measured["nets"]
    for line in lines:
        words = line.split()
        kind = words[0]
        if kind == "database":
            measured["units"] = int(words[5])
        elif kind == "macro":
            measured["macros"][words[2]] = (words[1], *map(float, words[3:7]))
        elif kind == "spine":
            measured["spine"] = tuple(map(float, words[1:5]))
        elif kind == "chip":
            for name, value in zip(words[1::2], words[2::2]):
                measured["chip"][name] = int(value)
        elif kind in ("violation", "edge"):
            measured["violations"].append(line)
        elif kind == "error":
            measured["buses"][words[2]]["errors"].append(" ".join(words[3:]))
        elif kind == "bus":
            figures = measured["buses"].get(words[1])
            if figures is None:
                fail(f"the report names a bus {words[1]} that the plan does not have")
            figures[words[2]] = tuple(map(int, words[3:])) if words[2] == "ends" else int(words[3])
        elif kind == "way":
            elements = []
            for element in words[3:]:
                net, driver, sink, master, stage = element.split(",")
                elements.append((int(net), driver, sink, master, int(stage)))
            measured["buses"][words[1]]["ways"].append((words[2], elements))
        elif kind == "net":
            nets.setdefault(int(words[1]), Net(words[2])).name = words[2]
        elif kind == "pin":
            net = nets.setdefault(int(words[1]), Net(""))
            net.pins[words[2]] = tuple(map(int, words[3:7]))
        elif kind == "wire":
            net = nets.setdefault(int(words[1]), Net(""))
            if words[2] == "seg":
                net.segments.append((words[3], *map(int, words[4:8])))
            else:
                net.vias.append((words[3], words[4], int(words[5]), int(words[6])))
        elif kind == "figures":
            net = nets.setdefault(int(words[1]), Net(""))
            net.figures = dict(length=float(words[2]), layers=[layer for layer in words[3].split(",") if layer],
                               spine=(float(words[4]), float(words[5])),
                               over={macro: float(run) for macro, run in zip(words[6::2], words[7::2])})
        elif kind == "unrouted":
            measured["unrouted"][int(words[1])] = words[2]
    for key in ("signal_nets", "routed", "unrouted", "pin_access", "tile_edge", "over_sram_off_metal5",
                "over_tile_off_metal5", "above_metal5"):
        if key not in measured["chip"]:
            fail(f"the report has no chip figure {key}")
    if measured["spine"] is None or measured["units"] is None:
        fail("the report has no spine or database units")
    return measured


# Routed distance from a net's driver to each of its pins, along the wire: segments join wherever a vertex of the
# same layer lies on them, and vias join layers
def route_distances(net, driver, units):
    graph = {}

    def join(first, second, length):
        graph.setdefault(first, []).append((second, length))
        graph.setdefault(second, []).append((first, length))

    by_column = {}
    by_row = {}
    vertices = set()
    for layer, x1, y1, x2, y2 in net.segments:
        vertices.update({(layer, x1, y1), (layer, x2, y2)})
    for lower, upper, x, y in net.vias:
        vertices.update({(lower, x, y), (upper, x, y)})
        join((lower, x, y), (upper, x, y), 0)
    for vertex in vertices:
        layer, x, y = vertex
        by_column.setdefault((layer, x), []).append(y)
        by_row.setdefault((layer, y), []).append(x)
    for layer, x1, y1, x2, y2 in net.segments:
        if x1 == x2:
            stops = sorted({y for y in by_column[(layer, x1)] if min(y1, y2) <= y <= max(y1, y2)})
            points = [(layer, x1, y) for y in stops]
        elif y1 == y2:
            stops = sorted({x for x in by_row[(layer, y1)] if min(x1, x2) <= x <= max(x1, x2)})
            points = [(layer, x, y1) for x in stops]
        else:
            points = [(layer, x1, y1), (layer, x2, y2)]
        for first, second in zip(points, points[1:]):
            join(first, second, abs(first[1] - second[1]) + abs(first[2] - second[2]))

    # Join each pin to the vertices on it, or to the nearest one with the gap, since the router also runs a wire
    # through a pin to reach the next
    tolerance = units // 2
    vertices = list(graph)
    for pin, (xl, yl, xh, yh) in net.pins.items():
        inside = [vertex for vertex in vertices
                  if xl - tolerance <= vertex[1] <= xh + tolerance and yl - tolerance <= vertex[2] <= yh + tolerance]
        for vertex in inside:
            join(("pin", pin), vertex, 0)
        if not inside and vertices:
            gap = lambda vertex: max(xl - vertex[1], 0, vertex[1] - xh) + max(yl - vertex[2], 0, vertex[2] - yh)
            nearest = min(vertices, key=gap)
            join(("pin", pin), nearest, gap(nearest))

    if driver not in net.pins:
        return None
    distance = {}
    queue = [(0, ("pin", driver))]
    while queue:
        length, vertex = heapq.heappop(queue)
        if vertex in distance:
            continue
        distance[vertex] = length
        for neighbour, step in graph.get(vertex, ()):
            if neighbour not in distance:
                heapq.heappush(queue, (length + step, neighbour))
    return {vertex[1]: length / units for vertex, length in distance.items() if vertex[0] == "pin"}


def hop_length(measured, net_id, driver, sink, errors):
    net = measured["nets"].get(net_id)
    if net is None or net_id in measured["unrouted"]:
        errors.append(f"net {measured['unrouted'].get(net_id, net_id)} has no routed wire")
        return 0.0
    if net.distances is None:
        net.distances = route_distances(net, driver, measured["units"]) or {}
    if sink not in net.distances:
        errors.append(f"net {net.name} has no routed way from {driver} to {sink}")
        return 0.0
    return net.distances[sink]


# Figures of one bus from its ways: widths, stations, and the length and repeaters of each stage of each way
def bus_figures(name, figures, measured):
    bus = BUSES[name]
    errors = list(figures["errors"])
    roots = {}
    last_hops = {}
    stages = []
    for root, elements in figures["ways"]:
        lengths = [hop_length(measured, net, driver, sink, errors) for net, driver, sink, master, stage in elements]
        roots[root] = (elements[0][1], max(sum(lengths), roots.get(root, (None, 0.0))[1]))
        last = elements[-1][4]
        first_of_last = next(element for element in elements if element[4] == last)
        last_hops[first_of_last[0]] = first_of_last[1]
        per_stage = [[0.0, 0, 0] for _ in range(last + 1)]
        for (net, driver, sink, master, stage), length in zip(elements, lengths):
            per_stage[stage][0] += length
            if re.match(r"sg13g2_(buf|inv)", master):
                per_stage[stage][1] += 1
            elif master.startswith("sg13g2_dlygate"):
                per_stage[stage][2] += 1
        stages.append((root, per_stage))

    def copies(pins):
        counts = {}
        for pin in pins:
            match = re.search(bus["copy"], pin) if bus["copy"] else None
            key = match.group(1) if match else "all"
            counts[key] = counts.get(key, 0) + 1
        return [counts[key] for key in sorted(counts)]

    width = copies([driver for driver, length in roots.values()]) if bus["width_at"] == "source" \
        else copies(list(last_hops.values()))
    nets = {element[0] for root, elements in figures["ways"] for element in elements}
    layers = set()
    over = {}
    spine = [0.0, 0.0]
    total = 0.0
    for net in nets:
        net_figures = measured["nets"][net].figures if net in measured["nets"] else None
        if net in measured["unrouted"] or net_figures is None:
            continue
        total += net_figures["length"]
        layers.update(net_figures["layers"])
        for macro, run in net_figures["over"].items():
            over[macro] = over.get(macro, 0.0) + run
        spine[0] += net_figures["spine"][0]
        spine[1] += net_figures["spine"][1]
    names = {measured["nets"][net].name for net in nets if net in measured["nets"]}
    return dict(errors=errors, width=width, roots=roots, stages=stages, layers=sorted(layers), over=over,
                spine=spine, total=total, names=names, ends=figures.get("ends"))


# Give each kind of error once, with its count and first example
def summarise(errors):
    kinds = {}
    for error in errors:
        kinds.setdefault(re.sub(r"\S*\d\S*", "*", error), []).append(error)
    return [examples[0] if len(examples) == 1 else f"{len(examples)} times: {examples[0]}"
            for examples in kinds.values()]


# Compare one bus with its row of the plan
def compare(name, row, figures, measured, reach):
    bus = BUSES[name]
    problems = list(figures["errors"])
    if not figures["roots"] or figures["ends"] is None:
        return summarise(problems + ["no way from a source to an end was traced"])

    copies, width = parse_width(row["Width"], name)
    if copies is not None:
        if len(figures["width"]) != copies or any(count != width for count in figures["width"]):
            problems.append(f"width {'+'.join(map(str, figures['width']))}, plan {copies} x {width}")
    elif sum(figures["width"]) != width:
        problems.append(f"width {sum(figures['width'])}, plan {width}")

    distinct, fewest = figures["ends"][:2]
    if fewest < bus["each"]:
        problems.append(f"a bit reaches {fewest} end cells, plan {bus['each']}")
    if bus["all"] is not None and distinct != bus["all"]:
        problems.append(f"{distinct} end cells, plan {bus['all']}")

    # Stations, and the length and repeaters of every stage of every way, the worst first
    stations = parse_stations(row["Stations"], name)
    greatest, spread = parse_length(row["Routed length"], name)
    most, delay_line = parse_repeaters(row["Repeaters"], name)
    found = []
    for root, per_stage in figures["stages"]:
        if len(per_stage) != stations + 1:
            found.append((0, f"{root} passes {len(per_stage) - 1} stations, plan {stations}"))
            continue
        planned_line = delay_line if re.match(DELAY_LINE_SOURCE, figures["roots"][root][0]) else 0
        for stage, (length, repeaters, delays) in enumerate(per_stage):
            where = f"{root}, stage {stage + 1}" if stations else root
            bound = greatest[min(stage, len(greatest) - 1)]
            allowed = most[min(stage, len(most) - 1)]
            if length > bound:
                found.append((length, f"{where}: {length:,.0f} um, plan at most {bound:,.0f} um"))
            if repeaters + delays - planned_line > allowed or delays < planned_line:
                found.append((repeaters + delays, f"{where}: {repeaters} repeaters and {delays} delay cells, plan at "
                              f"most {allowed}" + (f" besides {planned_line} delay cells" if planned_line else "")))
            if repeaters + delays < math.ceil(length / reach) - 1:
                found.append((length, f"{where}: {repeaters + delays} repeaters on {length:,.0f} um, one needed "
                              f"every {reach:,.0f} um"))
    problems += [message for value, message in sorted(found, key=lambda item: -item[0])]
    if len(greatest) not in (1, stations + 1) or len(most) not in (1, stations + 1):
        problems.append(f"the plan's figures by stage do not match its {stations} stations")
    if spread is not None:
        ways = [length for driver, length in figures["roots"].values()]
        if max(ways) - min(ways) > spread:
            problems.append(f"ways of {min(ways):,.0f} to {max(ways):,.0f} um, plan within {spread:,.0f} um")

    # Layers, crossings and the spine
    rules = parse_layer(row["Layer"], name)
    wrong = sorted(set(figures["layers"]) - SIGNAL_LAYERS)
    if wrong:
        problems.append(f"signal wires on {', '.join(wrong)}")
    for line in measured["violations"]:
        if line.split()[0] == "violation" and line.split()[1] in figures["names"]:
            problems.append(f"off Metal5 over a macro: {line}")
    for number in rules["crossing"]:
        macro = f"u_core.u_canceller.u_replica.g_side[{number // 2}].g_bank[{number % 2}].u_bank.u_macro"
        if macro not in measured["macros"]:
            problems.append(f"no replica bank {number}")
    crossed = sorted(macro for macro, run in figures["over"].items() if measured["macros"][macro][0] == "sram"
                     and macro not in [f"u_core.u_canceller.u_replica.g_side[{number // 2}].g_bank[{number % 2}]"
                                       f".u_bank.u_macro" for number in rules["crossing"]])
    if crossed:
        problems.append(f"crosses {', '.join(crossed)}, which the plan does not list")
    if rules["over_tiles"]:
        spine = measured["spine"]
        middle = (spine[0] + spine[2]) / 2
        tiles = [macro for macro, (kind, xl, yl, xh, yh) in measured["macros"].items()
                 if kind == "tile" and (rules["over_tiles"] == "all" or (xl + xh) / 2 > middle)]
        if sum(figures["over"].get(tile, 0.0) for tile in tiles) == 0.0:
            problems.append("no Metal5 wire over the planned tiles")
    if rules["spine"] and figures["spine"][1] > 0:
        problems.append(f"{figures['spine'][1]:.1f} um of runs along the spine off Metal2 and Metal4")
    return summarise(problems)


# Fit the extracted resistance and capacitance of each layer to the routed lengths of the chip's nets
def fit(args):
    import numpy

    lengths = os.path.join(args.work, "net_lengths.txt")
    measure(args.database, args.work, args.timeout, lengths)
    if not os.path.isfile(args.fit):
        fail(f"missing parasitics {args.fit}")
    names = {}
    nets = {}
    current = None
    section = None
    for line in open(args.fit):
        if line.startswith("*NAME_MAP"):
            section = "map"
            continue
        if section == "map" and re.match(r"\*\d+ ", line):
            key, value = line.split(None, 1)
            names[key] = value.strip()
            continue
        if line.startswith("*D_NET"):
            key, capacitance = line.split()[1:3]
            current = names.get(key, key).replace("\\", "")
            nets[current] = [float(capacitance), 0.0]
            section = None
        elif line.startswith("*RES"):
            section = "res"
        elif line.startswith("*"):
            section = None
        elif section == "res" and current and len(line.split()) == 4:
            nets[current][1] += float(line.split()[3])
    capacitance_rows, capacitance_values, resistance_rows, resistance_values = [], [], [], []
    for line in open(lengths):
        name, pins, vias, *runs = line.split()
        runs = [float(run) for run in runs]
        if name not in nets or sum(runs) < 100:
            continue
        row = runs[1:] + [int(vias)]
        capacitance_rows.append(row)
        capacitance_values.append(nets[name][0])
        if int(pins) == 2:
            resistance_rows.append(row)
            resistance_values.append(nets[name][1])
    if len(capacitance_rows) < 100 or len(resistance_rows) < 100:
        fail("too few nets to fit the parasitics")
    capacitance = numpy.linalg.lstsq(numpy.array(capacitance_rows), numpy.array(capacitance_values), rcond=None)[0]
    resistance = numpy.linalg.lstsq(numpy.array(resistance_rows), numpy.array(resistance_values), rcond=None)[0]
    print(f"bus_plan: fitted {len(capacitance_rows)} nets over 100 um for capacitance and {len(resistance_rows)} "
          f"two-pin nets for resistance, from {args.fit}")
    for index, layer in enumerate(PLANNED_LAYERS):
        print(f"bus_plan:   {layer}: {resistance[index]:.3f} ohm/um, {capacitance[index] * 1e3:.4f} fF/um")
    print(f"bus_plan:   via: {resistance[-1]:.1f} ohm, {capacitance[-1] * 1e3:.4f} fF")


# The bus table of the plan, each row's words parsed, and its buses and ends those that the check knows
def read_plan(tables, path):
    plan = find_table(tables, COLUMNS, path)
    missing = sorted(set(BUSES) - set(plan))
    extra = sorted(set(plan) - set(BUSES))
    if missing or extra:
        fail(f"the plan and the check name different buses: {', '.join(missing + extra)}")
    for name, row in plan.items():
        parse_width(row["Width"], name)
        parse_layer(row["Layer"], name)
        parse_stations(row["Stations"], name)
        parse_length(row["Routed length"], name)
        parse_repeaters(row["Repeaters"], name)
        if (row["From"], row["To"]) != BUSES[name]["ends_text"]:
            fail(f"{name}: the plan's ends '{row['From']}' to '{row['To']}' are not the ones this check knows")
    return plan


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database", nargs="?")
    parser.add_argument("--plan", default=os.path.join(ROOT, "doc", "bus_plan.rst"))
    parser.add_argument("--work")
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--fit", help="fit the layers' parasitics to this SPEF instead of checking the plan")
    parser.add_argument("--bounds", help="write the plan's ways and repeater bounds for the flow to this file")
    args = parser.parse_args()
    if args.bounds:
        tables = read_tables(args.plan)
        plan = read_plan(tables, args.plan)
        write_bounds(args.bounds, plan)
        print(f"bus_plan: repeater bounds of {len(plan)} buses written to {args.bounds}")
        return
    if not args.database or not args.work:
        parser.error("a database and --work are needed")
    os.makedirs(args.work, exist_ok=True)
    args.database = os.path.abspath(args.database)
    if not os.path.isfile(args.database):
        fail(f"missing database {args.database}")
    if args.fit:
        fit(args)
        return

    # Read the plan and derive its wire figures from the kit
    tables = read_tables(args.plan)
    plan = read_plan(tables, args.plan)
    wire_table = find_table(tables, WIRE_COLUMNS, args.plan)
    spacing_table = find_table(tables, SPACING_COLUMNS, args.plan)
    extracted = {layer: parse_pair(wire_table[layer]["Extracted r, c"], layer, "Extracted r, c")
                 for layer in wire_table}
    print(f"bus_plan: {len(plan)} buses in {os.path.relpath(args.plan, ROOT)}")
    figures, shortest, reach = derive(kit_paths(), extracted)
    print_derivation(figures, shortest, reach)
    failures = [f"derivation: {problem}" for problem in
                check_derivation(wire_table, spacing_table, plan, figures, shortest, reach)]
    for failure in failures:
        print(f"bus_plan:   {failure}")

    measured = gather(measure(args.database, args.work, args.timeout))

    # One row a bus
    print("bus_plan: bus            width     stations  longest stage um  repeaters a stage  total um  layers")
    for name, row in plan.items():
        bus = bus_figures(name, measured["buses"][BUSES[name]["key"]], measured)
        problems = compare(name, row, bus, measured, reach)
        if bus["stages"]:
            width = f"{len(bus['width'])} x {bus['width'][0]}" if len(bus["width"]) > 1 and len(set(bus["width"])) == 1 \
                else "+".join(map(str, bus["width"]))
            depths = sorted({len(per_stage) - 1 for root, per_stage in bus["stages"]})
            stations = "-".join(map(str, [depths[0], depths[-1]] if len(depths) > 1 else depths))
            longest = max(length for root, per_stage in bus["stages"] for length, *counts in per_stage)
            counts = [sum(counts) for root, per_stage in bus["stages"] for length, *counts in per_stage]
            print(f"bus_plan: {name:14s} {width:9s} {stations:>8s}  {longest:16,.0f}  {min(counts):8d} to {max(counts):<6d}"
                  f"  {bus['total']:8,.0f}  {','.join(bus['layers'])}")
            ways = sorted(bus["roots"].items(), key=lambda item: -item[1][1])
            print(f"bus_plan:   ways from {ways[-1][1][1]:,.0f} um ({ways[-1][0]}) to {ways[0][1][1]:,.0f} um "
                  f"({ways[0][0]})")
        for problem in problems:
            print(f"bus_plan:   {name}: {problem}")
            failures.append(f"{name}: {problem}")

    # Chip-wide layer rules
    chip = measured["chip"]
    print(f"bus_plan: chip: {chip['signal_nets']} signal nets, {chip['routed']} routed, {chip['unrouted']} "
          f"without a wire, {chip['pin_access']} shapes at macro pins, {chip['tile_edge']} in the open strip "
          f"along a tile's edge")
    for key, what in (("over_sram_off_metal5", "shapes over an SRAM off Metal5"),
                      ("over_tile_off_metal5", "shapes over a tile off Metal5"),
                      ("above_metal5", "signal shapes above Metal5")):
        print(f"bus_plan: chip: {chip[key]} {what}")
        if chip[key]:
            failures.append(f"chip: {chip[key]} {what}")
    for line in measured["violations"]:
        print(f"bus_plan:   {line}")
    if failures:
        fail(f"{len(failures)} mismatches with the plan")
    print("bus_plan: PASS")


if __name__ == "__main__":
    main()
