#!/usr/bin/env python3
"""Two layout rules of the kit that sign-off does not report, measured on a GDS with the macros' own layout.

Antenna: the kit's antenna deck, made stricter at run time, so that a diode or a driver's diffusion protects a gate
only from the metal level at which it joins the gate's net. The kit's deck counts a diode on the net at every level,
also one that a higher metal joins. Each metal ratio term is then zero at a level where a diffusion of more than
0.16 um2 has joined, and no gate counts as protected otherwise. A cumulative metal ratio over 220 (the kit's limit
is 200) or any cumulative via ratio over the kit's 20 fails.

TopMetal2: the recommended space of 5 um beside a TopMetal2 line wider than 5 um over a parallel run of more than
50 um (TM2.bR, layout rules section 5.25). The kit's deck measures it as a separation between TopMetal2 and its own
wide part, which KLayout leaves out where the two overlap, so it passed two 10 um lines 2 um apart over 100 um
(tests/cases/layout_rules_bad.py). It is measured here as the space between TopMetal2 edges, kept where one edge
bounds a wide part.

Usage: layout_rules.py GDS --top CELL --work DIR [--threads N]
"""

import argparse
import collections
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ElementTree

# Antenna limits: the kit's cumulative metal ratio, the most that may stand on this measure, and its via ratio
METAL_LIMIT = 200.0
METAL_STANDS = 220.0
VIA_LIMIT = 20.0

# Cumulative ratio that each of the deck's categories reports, by the property names that its items carry
CUMULATIVE = {
    "Ant.b_Metal1": "m1_ratio", "Ant.b_Metal2": "sum_m1_m2", "Ant.b_Metal3": "sum_m1_m3",
    "Ant.b_Metal4": "sum_m1_m4", "Ant.b_Metal5": "sum_m1_m5", "Ant.b_TopMetal1": "sum_m1_tm1",
    "Ant.b_TopMetal2": "sum_m1_tm2",
    "Ant.d_Via1": "sum_v1", "Ant.d_Via2": "sum_v1_v2", "Ant.d_Via3": "sum_v1_v3", "Ant.d_Via4": "sum_v1_v4",
    "Ant.d_TopVia1": "sum_v1_tv1", "Ant.d_TopVia2": "sum_v1_tv2",
}
LEVELS = list(CUMULATIVE)
# The deck's ratio categories for protected gates, which the stricter deck must leave empty
PROTECTED = re.compile(r"Ant\.[ef]_")

# Edits to the kit's deck, each of which must apply exactly once
STRICT_EDITS = [
    ("area(d) > 0.16 ? 1 : 0", "0"),
    ("{ var =>", '{ "d" => diode, var =>'),
    ("area(#{var})", "area(d) > 0.16 ? 0 : area(#{var})"),
]

TOPMETAL2_DECK = """# TopMetal2 space beside a wide line (TM2.bR), written by scripts/layout_rules.py
source($input, $topcell)
report("TopMetal2 space beside a wide line", $report)
deep
topmetal2 = input(134, 0)
wide = topmetal2.sized(-2.5.um).sized(2.5.um)
pairs = topmetal2.space(5.0.um, projection, projection_limits(50.001.um, nil))
pairs.polygons.interacting(wide).output("TM2.bR", "Space under 5.0 um beside a TopMetal2 line wider than 5.0 um over a run of more than 50.0 um")
"""


def fail(message):
    print(f"layout_rules: {message}")
    print("layout_rules: FAIL")
    sys.exit(1)


def strict_deck(path):
    decks = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks")
    source = os.path.join(decks, "antenna.drc")
    if not os.path.isfile(source):
        fail(f"the kit's antenna deck is missing: {source}")
    with open(source) as file:
        text = file.read()
    for old, new in STRICT_EDITS:
        if text.count(old) != 1:
            fail(f"the kit's antenna deck holds '{old}' {text.count(old)} times, not once")
        text = text.replace(old, new)
    text, count = re.subn(r"(?m)^ *script_dir = .*$", f"script_dir = '{decks}'", text)
    if count != 1:
        fail(f"the kit's antenna deck sets script_dir {count} times, not once")
    with open(path, "w") as file:
        file.write("# The kit's antenna deck with a diode counted only from the level that joins it, "
                   "written by scripts/layout_rules.py\n" + text)


def run_deck(deck, gds, top, report, log, threads):
    command = ["klayout", "-b", "-r", deck, "-rd", f"input={gds}", "-rd", f"topcell={top}",
               "-rd", f"report={report}", "-rd", f"threads={threads}"]
    # KLayout ends with status 0 where it cannot write its report, so no report of an earlier run may stand
    if os.path.exists(report):
        os.remove(report)
    with open(log, "w") as file:
        result = subprocess.run(command, stdout=file, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        fail(f"klayout stopped with code {result.returncode} on {deck}, see {log}")
    if not os.path.isfile(report):
        fail(f"klayout wrote no report {report}")


# Each item of a report database: its category, cell, values and the box around its first polygon
def read_items(report):
    try:
        root = ElementTree.parse(report).getroot()
    except ElementTree.ParseError as error:
        fail(f"unreadable report {report}: {error}")
    items = root.find("items")
    if items is None:
        fail(f"report {report} has no items section")
    for item in items.findall("item"):
        category = (item.findtext("category") or "").strip("'")
        cell = item.findtext("cell") or ""
        values = {}
        box = None
        for value in item.iter("value"):
            text = value.text or ""
            match = re.match(r"\[#(\w+)\] float: (\S+)$", text)
            if match:
                values[match.group(1)] = float(match.group(2))
            elif text.startswith(("polygon: ", "box: ", "edge-pair: ")) and box is None:
                numbers = [float(n) for n in re.findall(r"-?\d+(?:\.\d+)?(?:e-?\d+)?", text.split(":", 1)[1])]
                if len(numbers) < 4:
                    fail(f"unparsed shape '{text}' in {report}")
                xs, ys = numbers[0::2], numbers[1::2]
                box = (min(xs), min(ys), max(xs), max(ys))
            else:
                fail(f"unparsed value '{text}' of {category} in {report}")
        if box is None:
            fail(f"an item of {category} in {report} has no shape")
        yield category, cell, values, box


def centre(box):
    return f"({(box[0] + box[2]) / 2:.2f}, {(box[1] + box[3]) / 2:.2f})"


def check_antenna(gds, top, work, threads):
    deck = os.path.join(work, "antenna_strict.drc")
    report = os.path.join(work, "antenna.lyrdb")
    strict_deck(deck)
    run_deck(deck, gds, top, report, os.path.join(work, "antenna.log"), threads)
    failures = []
    gates = collections.defaultdict(list)
    worst = {}
    markers = collections.Counter()
    for category, cell, values, box in read_items(report):
        if PROTECTED.match(category):
            failures.append(f"{category} has a marker, which the stricter deck must not give, at {centre(box)}")
            continue
        if category not in CUMULATIVE:
            continue
        key = CUMULATIVE[category]
        if key not in values:
            fail(f"an item of {category} carries no {key}")
        ratio = values[key]
        markers[category] += 1
        worst[category] = max(worst.get(category, 0.0), ratio)
        gates[(cell, box)].append((category, ratio))
    for category in sorted(markers):
        print(f"layout_rules: antenna {category}: {markers[category]} gate markers, worst ratio {worst[category]:.1f}")
    if not markers:
        print("layout_rules: antenna: no gate over a ratio limit")

    # One line for each gate: the first level over the limit, and its worst ratio
    standing = []
    for (cell, box), found in sorted(gates.items(), key=lambda entry: -max(r for _, r in entry[1])):
        found.sort(key=lambda entry: LEVELS.index(entry[0]))
        metal = [(category, ratio) for category, ratio in found if category.startswith("Ant.b_")]
        vias = [(category, ratio) for category, ratio in found if category.startswith("Ant.d_")]
        line = f"gate at {centre(box)} in {cell}: " + ", ".join(
            f"{group[0][0]} {group[0][1]:.1f} (worst {max(r for _, r in group):.1f})" for group in (metal, vias) if group)
        if any(ratio > METAL_STANDS for _, ratio in metal) or any(ratio > VIA_LIMIT for _, ratio in vias):
            failures.append(line)
        else:
            standing.append(line)
    for line in standing:
        print(f"layout_rules: antenna over {METAL_LIMIT:.0f}, stands up to {METAL_STANDS:.0f}: {line}")
    for line in failures[:50]:
        print(f"layout_rules: antenna over the limit: {line}")
    if len(failures) > 50:
        print(f"layout_rules: antenna over the limit: {len(failures) - 50} more gates, in {report}")
    return not failures


def check_topmetal2(gds, top, work):
    deck = os.path.join(work, "topmetal2.drc")
    report = os.path.join(work, "topmetal2.lyrdb")
    with open(deck, "w") as file:
        file.write(TOPMETAL2_DECK)
    run_deck(deck, gds, top, report, os.path.join(work, "topmetal2.log"), 1)
    found = [(cell, box) for category, cell, values, box in read_items(report) if category == "TM2.bR"]
    for cell, box in found:
        print(f"layout_rules: TM2.bR: space under 5.0 um beside a wide TopMetal2 line, "
              f"{box[2] - box[0]:.2f} x {box[3] - box[1]:.2f} um at {centre(box)} in {cell}")
    print(f"layout_rules: TM2.bR: {len(found)} markers")
    return not found


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("gds")
    parser.add_argument("--top", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()
    if not os.path.isfile(args.gds):
        fail(f"missing input {args.gds}")
    # KLayout takes a relative report path from the layout's folder, so every path goes in whole
    args.gds = os.path.abspath(args.gds)
    args.work = os.path.abspath(args.work)
    os.makedirs(args.work, exist_ok=True)
    passed = check_topmetal2(args.gds, args.top, args.work)
    passed = check_antenna(args.gds, args.top, args.work, args.threads) and passed
    if not passed:
        print("layout_rules: FAIL")
        sys.exit(1)
    print("layout_rules: PASS")


if __name__ == "__main__":
    main()
