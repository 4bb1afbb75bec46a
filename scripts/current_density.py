#!/usr/bin/env python3
# DC current density of the supply grid against the technology limits
import argparse
import csv
import os
import re
import sys

BUCKET = 10000
CSV_HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location", "Node1 Layer", "Node1 X location",
              "Node1 Y location", "Current"]

# The grid solver's node pitch: ten tracks of the layer, at most 10 um
NODE_PITCH_TRACKS = 10
NODE_PITCH_MAX = 10000

PLACE = {
    "N": lambda u, v, w, h: (u, v), "S": lambda u, v, w, h: (w - u, h - v),
    "W": lambda u, v, w, h: (h - v, u), "E": lambda u, v, w, h: (v, w - u),
    "FN": lambda u, v, w, h: (w - u, v), "FS": lambda u, v, w, h: (u, h - v),
    "FW": lambda u, v, w, h: (v, u), "FE": lambda u, v, w, h: (h - v, w - u),
}


def fail(message):
    print(f"current_density: {message}")
    print("current_density: FAIL")
    sys.exit(1)


def read_text(path):
    if not os.path.isfile(path):
        fail(f"missing input {path}")
    with open(path) as file:
        return file.read()


def to_dbu(value, scale):
    return int(round(float(value) * scale))


def box(x0, y0, x1, y1):
    return (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))


def shift(rect, x, y):
    return (rect[0] + x, rect[1] + y, rect[2] + x, rect[3] + y)


# Split a rectilinear polygon into rectangles
def polygon_rects(points, where):
    pairs = list(zip(points, points[1:] + points[:1]))
    if len(points) < 4 or any(a[0] != b[0] and a[1] != b[1] for a, b in pairs):
        fail(f"polygon that is not rectilinear in {where}")
    edges = [(a, b) for a, b in pairs if a[1] == b[1]]
    xs = sorted({x for x, _ in points})
    rects = []
    for left, right in zip(xs, xs[1:]):
        middle = (left + right) / 2
        ys = sorted(a[1] for a, b in edges if min(a[0], b[0]) < middle < max(a[0], b[0]))
        rects += [(left, low, right, high) for low, high in zip(ys[0::2], ys[1::2])]
    return rects


def numbers_in(words):
    return [int(word) for word in words if word not in ("(", ")")]


# Read LAYER, RECT, POLYGON and VIA statements of a LEF block into (layer, rectangle) pairs
def read_lef_shapes(body, scale, vias, where):
    shapes = []
    layer = None
    for statement in body.split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] == "LAYER":
            layer = words[1]
        elif words[0] in ("RECT", "POLYGON"):
            values = [to_dbu(word, scale) for word in (words[3:] if words[1] == "MASK" else words[1:])]
            if words[0] == "RECT":
                shapes.append((layer, box(*values)))
            else:
                shapes += [(layer, rect) for rect in polygon_rects(list(zip(values[0::2], values[1::2])), where)]
        elif words[0] == "VIA":
            values = words[3:] if words[1] == "MASK" else words[1:]
            if values[2] not in vias:
                fail(f"unknown via {values[2]} in {where}")
            x, y = to_dbu(values[0], scale), to_dbu(values[1], scale)
            shapes += [(via_layer, shift(rect, x, y)) for via_layer, rect in vias[values[2]]]
        elif words[0] == "PATH":
            fail(f"unsupported PATH in {where}")
    return shapes


# Read the layers, their limits and node pitches, and the fixed vias of the technology LEF
def read_tech_lef(path, scale):
    text = read_text(path)
    layers = {}
    for match in re.finditer(r"^LAYER\s+(\S+)\s*$(.*?)^END\s+\1\s*$", text, flags=re.M | re.S):
        name, body = match.group(1), match.group(2)
        kind = re.search(r"^\s*TYPE\s+(\w+)", body, flags=re.M)
        if not kind or kind.group(1) not in ("ROUTING", "CUT"):
            continue
        layer = {"kind": kind.group(1), "limit": None}
        if layer["kind"] == "ROUTING":
            pitch = re.search(r"^\s*PITCH\s+([0-9.]+)", body, flags=re.M)
            if not pitch:
                fail(f"no pitch for {name} in {path}")
            layer["node_pitch"] = min(NODE_PITCH_MAX, NODE_PITCH_TRACKS * to_dbu(pitch.group(1), scale))
        for line in re.findall(r"^\s*DCCURRENTDENSITY\b[^;]*;", body, flags=re.M):
            single = re.fullmatch(r"\s*DCCURRENTDENSITY\s+AVERAGE\s+([0-9.eE+-]+)\s*;", line)
            if not single:
                fail(f"unparsed limit of {name}: {line.strip()}")
            layer["limit"] = float(single.group(1))
        layers[name] = layer
    if not any(layer["limit"] for layer in layers.values()):
        fail(f"no DCCURRENTDENSITY in {path}")
    vias = {}
    for match in re.finditer(r"^(?i:VIA)\s+(\S+).*?$(.*?)^\s*END\s+\1\s*$", text, flags=re.M | re.S):
        vias[match.group(1)] = read_lef_shapes(match.group(2), scale, {}, f"via {match.group(1)}")
    return layers, vias


# Read the pins of every macro of the LEF libraries
def read_macro_lefs(paths, scale, vias):
    macros = {}
    for path in paths:
        text = read_text(path)
        for match in re.finditer(r"^\s*MACRO\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, flags=re.M | re.S):
            name, body = match.group(1), match.group(2)
            size = re.search(r"^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)", body, flags=re.M)
            if not size:
                fail(f"no size for macro {name} in {path}")
            origin = re.search(r"^\s*ORIGIN\s+(\S+)\s+(\S+)\s*;", body, flags=re.M)
            x, y = (to_dbu(origin.group(1), scale), to_dbu(origin.group(2), scale)) if origin else (0, 0)
            pins = {}
            for pin in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, flags=re.M | re.S):
                shapes = []
                for port in re.findall(r"^\s*PORT\s*$(.*?)^\s*END\s*$", pin.group(2), flags=re.M | re.S):
                    shapes += read_lef_shapes(port, scale, vias, f"pin {pin.group(1)} of {name}")
                pins[pin.group(1)] = [(layer, shift(rect, x, y)) for layer, rect in shapes]
            macros[name] = (to_dbu(size.group(1), scale), to_dbu(size.group(2), scale), pins)
    return macros


def section(text, name, path):
    match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END {name}", text, flags=re.M | re.S)
    if not match:
        fail(f"no {name} in {path}")
    return match.group(1)


# Describe the DEF's vias and the LEF's: their shapes, two metals, cuts with their areas and bounding box
def read_vias(text, layers, lef_vias):
    shapes_by_via = dict(lef_vias)
    match = re.search(r"^VIAS\s+\d+\s*;(.*?)^END VIAS", text, flags=re.M | re.S)
    for entry in (match.group(1).split(";") if match else []):
        words = entry.replace("(", " ( ").replace(")", " ) ").split()
        if not words:
            continue
        name = words[1]
        fields = {}
        shapes = []
        starts = [i for i, word in enumerate(words) if word == "+"] + [len(words)]
        for start, end in zip(starts, starts[1:]):
            part = words[start + 1:end]
            if part[0] in ("RECT", "POLYGON"):
                values = numbers_in(part[2:] if part[2] != "MASK" else part[4:])
                if part[0] == "RECT":
                    shapes.append((part[1], box(*values)))
                else:
                    points = list(zip(values[0::2], values[1::2]))
                    shapes += [(part[1], rect) for rect in polygon_rects(points, f"via {name}")]
            else:
                fields[part[0]] = part[1:]
        if "VIARULE" in fields:
            if "PATTERN" in fields:
                fail(f"via {name} has a cut pattern, which this script does not read")
            missing = [key for key in ("LAYERS", "CUTSIZE", "CUTSPACING", "ENCLOSURE") if key not in fields]
            if missing:
                fail(f"via {name} of rule {fields['VIARULE'][0]} has no {' or '.join(missing)}")
            bottom, cut, top = fields["LAYERS"]
            cut_x, cut_y = (int(value) for value in fields["CUTSIZE"])
            space_x, space_y = (int(value) for value in fields["CUTSPACING"])
            bottom_x, bottom_y, top_x, top_y = (int(value) for value in fields["ENCLOSURE"])
            rows, columns = (int(value) for value in fields.get("ROWCOL", ["1", "1"]))
            origin_x, origin_y = (int(value) for value in fields.get("ORIGIN", ["0", "0"]))
            offsets = [int(value) for value in fields.get("OFFSET", ["0", "0", "0", "0"])]
            width = columns * cut_x + (columns - 1) * space_x
            height = rows * cut_y + (rows - 1) * space_y
            left, low = origin_x - width // 2, origin_y - height // 2
            for row in range(rows):
                for column in range(columns):
                    x, y = left + column * (cut_x + space_x), low + row * (cut_y + space_y)
                    shapes.append((cut, (x, y, x + cut_x, y + cut_y)))
            for layer, enclose_x, enclose_y, dx, dy in ((bottom, bottom_x, bottom_y, offsets[0], offsets[1]),
                                                        (top, top_x, top_y, offsets[2], offsets[3])):
                shapes.append((layer, (left - enclose_x + dx, low - enclose_y + dy,
                                       left + width + enclose_x + dx, low + height + enclose_y + dy)))
        elif not shapes:
            fail(f"unparsed via definition {name}")
        shapes_by_via[name] = shapes

    order = list(layers)
    vias = {}
    for name, shapes in shapes_by_via.items():
        metals = sorted({layer for layer, _ in shapes if layers.get(layer, {}).get("kind") == "ROUTING"},
                        key=order.index)
        cuts = [rect for layer, rect in shapes if layers.get(layer, {}).get("kind") == "CUT"]
        if len(metals) != 2 or not cuts:
            vias[name] = None
            continue
        outline = (min(r[0] for _, r in shapes), min(r[1] for _, r in shapes),
                   max(r[2] for _, r in shapes), max(r[3] for _, r in shapes))
        areas = [(cut[2] - cut[0]) * (cut[3] - cut[1]) for cut in cuts]
        vias[name] = {"shapes": shapes, "bottom": metals[0], "top": metals[1], "cuts": cuts, "areas": areas,
                      "outline": outline}
    return vias


# Read one special net: the instance pins it joins, and its wires and vias
def read_special_net(body, net, vias, add, add_via):
    words = body.replace("(", " ( ").replace(")", " ) ").split()
    first = words.index("+") if "+" in words else len(words)
    header = words[1:first]
    connections = [(header[i + 1], header[i + 2]) for i, word in enumerate(header) if word == "("]
    i = first
    layer = width = last = None
    while i < len(words):
        word = words[i]
        if word == ";":
            break
        if word == "+":
            keyword = words[i + 1]
            if keyword in ("ROUTED", "FIXED", "COVER"):
                layer, width, last = words[i + 2], int(words[i + 3]), None
                i += 4
            elif keyword == "SHIELD":
                layer, width, last = words[i + 3], int(words[i + 4]), None
                i += 5
            elif keyword in ("SHAPE", "STYLE", "MASK"):
                i += 3
            elif keyword in ("RECT", "POLYGON"):
                end = i + 3
                while end < len(words) and words[end] not in ("+", ";", "NEW"):
                    end += 1
                values = numbers_in(words[i + 3:end])
                if keyword == "RECT":
                    add(words[i + 2], box(*values))
                else:
                    for rect in polygon_rects(list(zip(values[0::2], values[1::2])), f"special net {net}"):
                        add(words[i + 2], rect)
                i = end
            else:
                i += 2
                while i < len(words) and words[i] not in ("+", ";"):
                    i += 1
                layer = None
        elif word == "NEW":
            layer, width, last = words[i + 1], int(words[i + 2]), None
            i += 3
        elif word == "(" and layer is not None:
            close = words.index(")", i)
            values = words[i + 1:close]
            x = last[0] if values[0] == "*" else int(values[0])
            y = last[1] if values[1] == "*" else int(values[1])
            extension = int(values[2]) if len(values) > 2 else 0
            if last is not None and (x, y) != last[:2]:
                # Special wires end flush with their points unless given an extension
                (x0, y0, e0), (x1, y1, e1) = sorted([last, (x, y, extension)])
                half = width // 2
                if x0 == x1:
                    add(layer, (x0 - half, y0 - e0, x0 + half, y1 + e1))
                elif y0 == y1:
                    add(layer, (x0 - e0, y0 - half, x1 + e1, y0 + half))
                else:
                    fail(f"diagonal wire of {net} at DEF point {x} {y}")
            last = (x, y, extension)
            i = close + 1
        elif word == "MASK":
            i += 2
        elif layer is not None and last is not None and word in vias:
            repeated = i + 1 < len(words) and words[i + 1] == "DO"
            columns, rows, step_x, step_y = 1, 1, 0, 0
            if repeated:
                columns, rows, step_x, step_y = (int(words[k]) for k in (i + 2, i + 4, i + 6, i + 7))
            for column in range(columns):
                for row in range(rows):
                    add_via(word, last[0] + column * step_x, last[1] + row * step_y)
            layer = vias[word]["top"] if layer == vias[word]["bottom"] else vias[word]["bottom"]
            i += 8 if repeated else 1
        else:
            fail(f"unparsed wiring of {net} near {' '.join(words[i:i + 6])}")
    return connections


# Read the net's own pins, turned about their placement points
def read_pins(text, path, net, add):
    for entry in section(text, "PINS", path).split(";"):
        words = entry.replace("(", " ( ").replace(")", " ) ").split()
        if "NET" not in words or words[words.index("NET") + 1] != net:
            continue
        ports = [[]]
        starts = [i for i, word in enumerate(words) if word == "+"] + [len(words)]
        for start, end in zip(starts, starts[1:]):
            part = words[start + 1:end]
            if part[0] == "PORT" and ports[-1]:
                ports.append([])
            elif part[0] in ("LAYER", "POLYGON"):
                values = numbers_in(part[part.index("("):])
                if part[0] == "LAYER":
                    ports[-1].append((part[1], [box(*values)]))
                else:
                    ports[-1].append((part[1], polygon_rects(list(zip(values[0::2], values[1::2])), f"pin of {net}")))
            elif part[0] in ("PLACED", "FIXED", "COVER"):
                ports[-1].append(("place", int(part[2]), int(part[3]), part[5]))
            elif part[0] == "VIA":
                fail(f"pin {words[1]} of {net} has a via, which this script does not read")
        for port in ports:
            places = [item for item in port if item[0] == "place"]
            if len(places) != 1 or places[0][3] not in PLACE:
                fail(f"pin port of {net} in {path} without one placement")
            _, x, y, orientation = places[0]
            for layer, rects in (item for item in port if item[0] != "place"):
                for rect in rects:
                    # Turn about the placement point, a 0 by 0 box
                    a = PLACE[orientation](rect[0], rect[1], 0, 0)
                    b = PLACE[orientation](rect[2], rect[3], 0, 0)
                    add(layer, shift(box(*a, *b), x, y))


# Read the placed components and their masters
def read_components(text, path, macros):
    components = []
    for entry in section(text, "COMPONENTS", path).split(";"):
        words = entry.split()
        if len(words) < 3 or words[0] != "-":
            continue
        placement = None
        for k in range(3, len(words) - 5):
            if words[k] in ("PLACED", "FIXED", "COVER") and words[k - 1] == "+":
                placement = (int(words[k + 2]), int(words[k + 3]), words[k + 5])
        if placement is None:
            continue
        if words[2] not in macros:
            fail(f"no LEF macro {words[2]} for {words[1]}")
        if placement[2] not in PLACE:
            fail(f"unknown orientation {placement[2]} of {words[1]}")
        components.append((words[1], words[2], *placement))
    return components


# Gather each net's metal by layer: special wires, via metal, pins and the supply pins of its instances
def read_def(path, layers, lef_vias, macros, nets):
    text = read_text(path)
    vias = read_vias(text, layers, lef_vias)
    components = read_components(text, path, macros)
    special = section(text, "SPECIALNETS", path)
    bodies = {entry.split()[0]: entry for entry in re.split(r"^\s*-\s+", special, flags=re.M)[1:]}
    grids = {}
    for net in nets:
        if net not in bodies:
            fail(f"no special net {net} in {path}")
        metal = {name: [] for name, layer in layers.items() if layer["kind"] == "ROUTING"}
        placed = []

        def add(layer, rect):
            if layer in metal:
                metal[layer].append(rect)
            elif layer not in layers:
                fail(f"unknown layer {layer} on {net}")

        def add_via(name, x, y):
            if vias.get(name) is None:
                fail(f"via {name} on {net} has no cut between two metals")
            for layer, rect in vias[name]["shapes"]:
                add(layer, shift(rect, x, y))
            placed.append((name, x, y))

        # Add the special wiring, then the net's pins
        connections = read_special_net(bodies[net], net, vias, add, add_via)
        counts = {"wire and via shapes": sum(map(len, metal.values()))}
        read_pins(text, path, net, add)
        counts["pin shapes"] = sum(map(len, metal.values())) - sum(counts.values())

        # Add the pins of the instances that the net joins, by name or by wildcard
        wildcards = {pin for component, pin in connections if component == "*"}
        named = {}
        for component, pin in connections:
            if component not in ("*", "PIN"):
                named.setdefault(component, set()).add(pin)
        joined = 0
        for name, master, x, y, orientation in components:
            width, height, pins = macros[master]
            for pin in (wildcards | named.pop(name, set())) & set(pins):
                for layer, rect in pins[pin]:
                    a = PLACE[orientation](rect[0], rect[1], width, height)
                    b = PLACE[orientation](rect[2], rect[3], width, height)
                    add(layer, shift(box(*a, *b), x, y))
                joined += 1
        if named:
            fail(f"{net} joins pins of components that are not placed in the DEF: {' '.join(sorted(named)[:5])}")
        counts["instance pin shapes"] = sum(map(len, metal.values())) - sum(counts.values())
        counts["instance pins"] = joined
        grids[net] = (metal, placed, counts)
    return grids, vias


# One layer's metal, indexed to measure its merged extent in y across a line
class Metal:
    def __init__(self, rects):
        self.rects = rects
        self.grid = {}
        for index, (x0, y0, x1, y1) in enumerate(rects):
            for i in range(x0 // BUCKET, x1 // BUCKET + 1):
                for j in range(y0 // BUCKET, y1 // BUCKET + 1):
                    self.grid.setdefault((i, j), []).append(index)

    def holding(self, x2, y):
        # Rectangles that hold the point (x2 / 2, y), x2 being odd so never on an edge
        found = []
        for index in self.grid.get(((x2 // 2) // BUCKET, y // BUCKET), ()):
            x0, y0, x1, y1 = self.rects[index]
            if 2 * x0 < x2 < 2 * x1 and y0 <= y <= y1:
                found.append(index)
        return found

    def span(self, x2, y):
        # Merged extent in y of the metal through (x2 / 2, y), abutting shapes included
        found = self.holding(x2, y)
        if not found:
            return None
        low = min(self.rects[index][1] for index in found)
        high = max(self.rects[index][3] for index in found)
        while True:
            new_low = min([low] + [self.rects[index][1] for index in self.holding(x2, low)])
            new_high = max([high] + [self.rects[index][3] for index in self.holding(x2, high)])
            if (new_low, new_high) == (low, high):
                return low, high
            low, high = new_low, new_high

    def narrowest(self, x0, y0, x1, y1):
        # Least extent in y along the line from (x0, y0) to (x1, y1), None where the line leaves the metal
        if x0 > x1:
            x0, y0, x1, y1 = x1, y1, x0, y0
        band = (min(y0, y1), max(y0, y1))
        done = set()
        narrow = None
        while True:
            edges = set()
            for i in range(x0 // BUCKET, x1 // BUCKET + 1):
                for j in range(band[0] // BUCKET, band[1] // BUCKET + 1):
                    for index in self.grid.get((i, j), ()):
                        rect = self.rects[index]
                        if rect[1] <= band[1] and rect[3] >= band[0]:
                            edges.update(edge for edge in (rect[0], rect[2]) if x0 < edge < x1)
            points = [x0] + sorted(edges) + [x1]
            grown = False
            for left, right in zip(points, points[1:]):
                if (left, right) in done:
                    continue
                done.add((left, right))
                x2 = left + right + (1 - (left + right) % 2)
                span = self.span(x2, y0 + round((y1 - y0) * (x2 / 2 - x0) / (x1 - x0)))
                if span is None:
                    return None
                narrow = span[1] - span[0] if narrow is None else min(narrow, span[1] - span[0])
                if span[0] < band[0] or span[1] > band[1]:
                    band = (min(band[0], span[0]), max(band[1], span[1]))
                    grown = True
            if not grown:
                return narrow


# A layer seen both as drawn and turned, so that either axis can be crossed
class Layer:
    def __init__(self, rects):
        self.as_drawn = Metal(rects)
        self.turned = Metal([(r[1], r[0], r[3], r[2]) for r in rects])

    def width(self, x0, y0, x1, y1):
        # Cross a segment that runs mostly along x in y, any other in x, as the grid solver takes its width
        if abs(x1 - x0) > abs(y1 - y0):
            return self.as_drawn.narrowest(x0, y0, x1, y1)
        return self.turned.narrowest(y0, x0, y1, x1)


# Split the vias as the grid solver models them: a via smaller than the node pitch whole, a larger one by cut
def via_pieces(placed, vias, layers):
    pieces = {}
    for number, (name, x, y) in enumerate(placed):
        via = vias[name]
        if min(via["areas"]) <= 0:
            fail(f"via {name} at DEF point {x} {y} has a cut without a size")
        outline = via["outline"]
        pitch = min(layers[via["bottom"]]["node_pitch"], layers[via["top"]]["node_pitch"])
        pair = (via["bottom"], via["top"])
        if max(outline[2] - outline[0], outline[3] - outline[1]) < pitch:
            pieces.setdefault(pair, []).append((x, y, len(via["cuts"]), sum(via["areas"]), number))
        else:
            for cut, area in zip(via["cuts"], via["areas"]):
                pieces.setdefault(pair, []).append(
                    (x + (cut[0] + cut[2]) // 2, y + (cut[1] + cut[3]) // 2, 1, area, number))
    return pieces


# Group via segments with the via pieces that lie within a node pitch of both of their ends
def via_groups(segments, pieces, reach_bottom, reach_top):
    index = {}
    for number, segment in enumerate(segments):
        index.setdefault((segment[0] // reach_bottom, segment[1] // reach_bottom), []).append(number)
    parent = list(range(len(segments) + len(pieces)))

    def root(item):
        while parent[item] != item:
            parent[item] = parent[parent[item]]
            item = parent[item]
        return item

    linked = [False] * len(segments)
    lonely_pieces = 0
    for number, (x, y, *_) in enumerate(pieces):
        found = False
        for i in range(x // reach_bottom - 1, x // reach_bottom + 2):
            for j in range(y // reach_bottom - 1, y // reach_bottom + 2):
                for segment in index.get((i, j), ()):
                    x0, y0, x1, y1, _ = segments[segment]
                    if max(abs(x0 - x), abs(y0 - y)) <= reach_bottom and max(abs(x1 - x), abs(y1 - y)) <= reach_top:
                        parent[root(segment)] = root(len(segments) + number)
                        linked[segment] = found = True
        lonely_pieces += not found
    groups = {}
    for segment in range(len(segments)):
        if linked[segment]:
            groups.setdefault(root(segment), ([], []))[0].append(segment)
    for number in range(len(pieces)):
        if root(len(segments) + number) in groups:
            groups[root(len(segments) + number)][1].append(number)
    return list(groups.values()), linked.count(False), lonely_pieces


# Read sign-off's segments of one net, lower layer first
def read_segments(path, routing, scale):
    segments = {}
    with open(path) as file:
        reader = csv.reader(file)
        header = next(reader, None)
        if header != CSV_HEADER:
            fail(f"unexpected header in {path}: {header}")
        for row in reader:
            try:
                if len(row) != 7 or row[0] not in routing or row[3] not in routing:
                    raise ValueError
                ends = sorted([(routing.index(row[0]), to_dbu(row[1], scale), to_dbu(row[2], scale)),
                               (routing.index(row[3]), to_dbu(row[4], scale), to_dbu(row[5], scale))])
                current = abs(float(row[6])) * 1000.0
            except ValueError:
                fail(f"unparsed line in {path}: {row}")
            pair = (routing[ends[0][0]], routing[ends[1][0]])
            segments.setdefault(pair, []).append((*ends[0][1:], *ends[1][1:], current))
    return segments


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--lef", action="append", default=[], help="cell, pad, SRAM and tile LEFs of the level")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--ir", required=True, help="sign-off's ir folder with NET.current.csv")
    parser.add_argument("--nets", default="VDD,VSS")
    args = parser.parse_args()
    nets = args.nets.split(",")
    print(f"current_density: {args.def_path}, currents from {args.ir}")

    # Read the technology and the libraries in the DEF's units
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", read_text(args.def_path)[:10000], flags=re.M)
    if not units:
        fail(f"no units in {args.def_path}")
    scale = int(units.group(1))
    layers, lef_vias = read_tech_lef(args.tech_lef, scale)
    macros = read_macro_lefs(args.lef, scale, lef_vias)
    routing = [name for name, layer in layers.items() if layer["kind"] == "ROUTING"]
    print(f"current_density: {len(macros)} macros from {len(args.lef)} LEFs, limits "
          + ", ".join(f"{name} {layer['limit']:g}" for name, layer in layers.items() if layer["limit"])
          + " (mA per um of width, or per um2 of cut area)")

    # Read the supply nets' metal
    grids, vias = read_def(args.def_path, layers, lef_vias, macros, nets)
    results = {}
    failures = []
    for net in nets:
        metal, placed, counts = grids[net]
        print(f"current_density: {net}: " + ", ".join(f"{value} {key}" for key, value in counts.items())
              + f", {len(placed)} vias")
        path = os.path.join(args.ir, f"{net}.current.csv")
        if not os.path.isfile(path):
            fail(f"missing input {path}")
        segments = read_segments(path, routing, scale)
        total = sum(map(len, segments.values()))
        if total == 0:
            fail(f"no segment in {path}")
        print(f"current_density: {net}: {total} segments in {path}")
        for pair in segments:
            if routing.index(pair[1]) - routing.index(pair[0]) > 1:
                fail(f"{net} has segments from {pair[0]} to {pair[1]}, which are not neighbours")
        unmatched = {}

        # Judge each wire segment by the narrowest merged width of metal across it
        for layer in routing:
            rows = segments.get((layer, layer), [])
            if not rows:
                continue
            shapes = Layer(metal[layer]) if metal[layer] else None
            worst = None
            misses = 0
            for x0, y0, x1, y1, current in rows:
                width = shapes.width(x0, y0, x1, y1) if shapes else None
                if width is None:
                    misses += 1
                    if misses <= 3:
                        print(f"current_density: {net}: {layer} segment from {x0 / scale:.3f} {y0 / scale:.3f} "
                              f"to {x1 / scale:.3f} {y1 / scale:.3f} leaves the net's metal")
                    continue
                density = current / (width / scale)
                if worst is None or density > worst[0]:
                    worst = (density, current, f"{width / scale:.3f} um wide", x0, y0)
            if misses:
                unmatched[layer] = misses
            results[(net, layer)] = (len(rows) - misses, worst)
            print(f"current_density: {net}: {layer}: {len(rows) - misses} of {len(rows)} segments judged")

        # Judge the vias by the current of each group of segments over the cut area of its vias
        pieces = via_pieces(placed, vias, layers)
        for bottom, top in zip(routing, routing[1:]):
            cut = [name for name in list(layers)[list(layers).index(bottom):list(layers).index(top)]
                   if layers[name]["kind"] == "CUT"]
            rows = segments.get((bottom, top), [])
            parts = pieces.get((bottom, top), [])
            if not rows and not parts:
                continue
            if len(cut) != 1:
                fail(f"no single cut layer between {bottom} and {top}")
            cut = cut[0]
            groups, lonely_segments, lonely_pieces = via_groups(
                rows, parts, layers[bottom]["node_pitch"], layers[top]["node_pitch"])
            worst = None
            shared = 0
            for members, held in groups:
                shared += len({parts[number][4] for number in held}) > 1
                cuts = sum(parts[number][2] for number in held)
                area = sum(parts[number][3] for number in held) / scale ** 2
                current = sum(rows[member][4] for member in members)
                if worst is None or current / area > worst[0]:
                    first = rows[members[0]]
                    worst = (current / area, current, f"{cuts} cuts of {area:.4f} um2, {len(members)} segments",
                             first[0], first[1])
            if lonely_segments:
                unmatched[cut] = lonely_segments
                print(f"current_density: {net}: {lonely_segments} {cut} segments have no via of the DEF in reach")
            if lonely_pieces:
                failures.append(f"{lonely_pieces} {cut} vias or cuts of {net} have no segment in reach")
            results[(net, cut)] = (len(rows) - lonely_segments, worst)
            print(f"current_density: {net}: {cut}: {len(rows) - lonely_segments} of {len(rows)} segments judged, "
                  f"in {len(groups)} groups over {len(parts)} vias or cuts, {shared} groups spanning two vias or more")
        if unmatched:
            failures.append(f"{sum(unmatched.values())} of {total} segments of {net} match no metal or via of the DEF ("
                            + ", ".join(f"{layer} {count}" for layer, count in unmatched.items()) + ")")

    # Report the worst ratio of each layer and rail
    print("current_density: net  layer       segments   worst density   limit  ratio   current_mA  where")
    over = 0
    order = list(layers)
    ranked = sorted(results.items(), key=lambda item: (item[0][0], order.index(item[0][1])))
    for (net, layer), (judged, worst) in ranked:
        if worst is None:
            continue
        limit = layers[layer]["limit"]
        if limit is None:
            fail(f"no current limit for {layer}")
        density, current, what, x, y = worst
        unit = "mA/um2" if layers[layer]["kind"] == "CUT" else "mA/um"
        print(f"current_density: {net:4s} {layer:10s} {judged:9d}  {density:8.4f} {unit:6s} {limit:5g}  "
              f"{density / limit:6.4f}  {current:9.4f}  {what} at {x / scale:.2f} {y / scale:.2f}")
        over += density > limit
    if over:
        failures.append(f"{over} layers over their DC current limit")
    for message in failures:
        print(f"current_density: {message}")
    if failures:
        print("current_density: FAIL")
        sys.exit(1)
    worst_ratio = max(worst[0] / layers[layer]["limit"] for (_, layer), (_, worst) in results.items() if worst)
    print(f"current_density: PASS, {sum(judged for judged, _ in results.values())} segments, "
          f"worst ratio {worst_ratio:.4f}")


if __name__ == "__main__":
    main()
