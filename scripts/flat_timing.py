#!/usr/bin/env python3
# Flat timing across the levels, one mode and corner a session
import argparse
import os
import re
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
MODES = ["func", "shift"]
CORNERS = ["slow", "typ", "fast"]


def fail(message):
    print(f"flat_timing: {message}")
    print("flat_timing: FAIL")
    sys.exit(1)


# Unannotated drivers with no routed wire
KINDS = {
    "dummy_load": "clock tree dummy load, output on no net",
    "one_pin_net": "output on a one-pin net with no wire",
    "pad_abutment": "pad pin joined to its bond pad by abutment, no wire",
    "open_spare": "spare cell's output, left open for a metal-only fix",
}
SPARE = re.compile(r"(^|[./])spare_\d+_\w+$")
EXAMPLES = 3
LISTED_FAILURES = 20


def plain(name):
    return name.replace("\\", "")


# Read the components and nets of a routed DEF
def read_def(path, design):
    if not os.path.isfile(path):
        fail(f"missing DEF {path}")
    print(f"flat_timing: reading {path}")
    with open(path) as file:
        text = file.read()
    sections = {}
    for section in ("COMPONENTS", "SPECIALNETS", "NETS"):
        match = re.search(rf"^{section} \d+ ;$(.*?)^END {section}$", text, flags=re.M | re.S)
        if not match:
            fail(f"{path} has no {section} section")
        sections[section] = match.group(1)
    components = {}
    for statement in sections["COMPONENTS"].split(";"):
        fields = statement.split()
        if len(fields) >= 3 and fields[0] == "-":
            components[plain(fields[1])] = fields[2]
    nets = {}
    pin_nets = {}
    component_nets = {}
    for section in ("SPECIALNETS", "NETS"):
        for statement in sections[section].split(";"):
            if not statement.strip():
                continue
            options = re.search(r"\s\+\s", statement)
            head = statement[:options.start()] if options else statement
            tail = statement[options.start():] if options else ""
            fields = head.split()
            if len(fields) < 2 or fields[0] != "-":
                fail(f"unparsed {section} statement in {path}: {statement.strip()[:200]}")
            name = fields[1]
            pins = [(plain(instance), plain(pin)) for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
            use = re.search(r"\+\s*USE\s+(\w+)", tail)
            net = nets.setdefault(name, {"special": False, "pins": [], "use": "", "wired": False})
            net["special"] |= section == "SPECIALNETS"
            net["pins"] += pins
            net["use"] = net["use"] or (use.group(1) if use else "")
            net["wired"] |= re.search(r"\+\s*(ROUTED|FIXED|COVER|NOSHIELD|RECT|POLYGON)\b", tail) is not None
            for key in pins:
                if key in pin_nets and pin_nets[key] != name:
                    fail(f"{key[0]} {key[1]} is on two nets of {path}: {pin_nets[key]} and {name}")
                pin_nets[key] = name
                component_nets.setdefault(key[0], []).append(name)
    if not nets:
        fail(f"{path} has no nets")
    return {"design": design, "components": components, "nets": nets, "pin_nets": pin_nets,
            "component_nets": component_nets}


# Sort one unannotated driver by its net in the DEF and its loads in the netlist
def classify(layout, instance, pin, fanout):
    key = (plain(instance), plain(pin))
    netlist = "no net" if fanout == "-" else f"{fanout} loads"
    name = layout["pin_nets"].get(key)
    if name is None:
        if instance == "PIN":
            return "unknown", "a port on no net of the DEF"
        if key[0] not in layout["components"]:
            return "unknown", "an instance that the DEF does not hold"
        uses = {layout["nets"][net]["use"] for net in layout["component_nets"].get(key[0], [])}
        if uses == {"CLOCK"} and fanout == "-":
            return "dummy_load", "-"
        if SPARE.search(key[0]) and fanout == "-":
            return "open_spare", "-"
        uses = ", ".join(sorted(uses)) or "no"
        return "unknown", f"no net in the DEF, {netlist} in the netlist, its other pins on {uses} nets"
    net = layout["nets"][name]
    if net["wired"]:
        return "routed", name
    if not net["special"] and net["pins"] == [key] and fanout == "0":
        return "one_pin_net", name
    ports = [item for item in net["pins"] if item[0] == "PIN"]
    if (net["special"] and len(ports) == 1 and all(item[1] == "pad" for item in net["pins"] if item[0] != "PIN")
            and fanout == str(len(net["pins"]) - 1)):
        return "pad_abutment", name
    return "unknown", f"unrouted net {plain(name)} with {len(net['pins'])} pins in the DEF, {netlist} in the netlist"


# Run one mode and corner, and gather its figures and the drivers left without parasitics
def run_session(args, mode, corner):
    chip_spef = ""
    if args.chip_spef:
        chip_spef = "none" if args.chip_spef == "none" else args.chip_spef.format(corner=corner)
    environment = dict(os.environ, LEVEL=args.level, MODE=mode, CORNER=corner,
                       TILE_NETLIST=args.tile_netlist, TILE_SPEF=args.tile_spef.format(corner=corner),
                       CHIP_NETLIST=args.chip_netlist or "", CHIP_SPEF=chip_spef)
    command = ["sta", "-no_init", "-no_splash", "-exit", os.path.join(HERE, "flat_timing.tcl")]
    print(f"flat_timing: {mode} mode, {corner} corner")
    try:
        result = subprocess.run(command, env=environment, capture_output=True, text=True, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        fail(f"{mode} {corner} session timed out after {args.timeout} s")
    log = os.path.join(args.work, f"flat_timing_{mode}_{corner}.log")
    with open(log, "w") as file:
        for line in (result.stdout + result.stderr).splitlines():
            if not line.startswith(("DRIVER ", "LOAD ")):
                file.write(line + "\n")
    for line in result.stdout.splitlines():
        if line.startswith("flat_session:") or line.startswith("Found "):
            print(f"  {line}")
    if result.returncode != 0 or "flat_timing: session done" not in result.stdout:
        print(result.stdout[-1500:] + result.stderr[-1500:])
        fail(f"{mode} {corner} session failed, see {log}")
    figures = {}
    drivers = []
    totals = None
    for line in result.stdout.splitlines():
        fields = line.split()
        if line.startswith("DRIVER "):
            if (len(fields) != 6 or fields[1] not in ("unannotated", "partial")
                    or not re.fullmatch(r"-|\d+", fields[5])):
                fail(f"unparsed line in the {mode} {corner} session: {line}")
            drivers.append({"status": fields[1], "scope": fields[2], "instance": fields[3], "pin": fields[4],
                            "fanout": fields[5], "loads": []})
        elif line.startswith("LOAD "):
            if len(fields) != 4 or not drivers or drivers[-1]["status"] != "partial":
                fail(f"unparsed line in the {mode} {corner} session: {line}")
            drivers[-1]["loads"].append({"scope": fields[1], "instance": fields[2], "pin": fields[3]})
        elif line.startswith("DRIVERS "):
            match = re.fullmatch(r"DRIVERS unannotated (\d+) partial (\d+)", line.strip())
            if not match:
                fail(f"unparsed line in the {mode} {corner} session: {line}")
            totals = {"unannotated": int(match.group(1)), "partial": int(match.group(2))}
        elif line.startswith("FIGURE"):
            match = re.fullmatch(r"FIGURE (\S+) (\S+) ([-0-9.]+)(?: .*)?", line.strip())
            if not match:
                fail(f"unparsed line in the {mode} {corner} session: {line}")
            figures[(match.group(1), match.group(2))] = float(match.group(3))
    for key in [("setup", "wns_ns"), ("setup", "tns_ns"), ("hold", "wns_ns"), ("hold", "tns_ns"),
                ("clk", "insertion_ns"), ("clk", "skew_ns")]:
        if key not in figures:
            fail(f"the {mode} {corner} session reported no {key[0]} {key[1]}")
    if totals is None:
        fail(f"the {mode} {corner} session reported no count of unannotated drivers")
    for status, count in totals.items():
        listed = sum(driver["status"] == status for driver in drivers)
        if listed != count:
            fail(f"the {mode} {corner} session listed {listed} {status} drivers of the {count} it counted")
    return figures, drivers, log


def pin_name(item):
    name = item["pin"] if item["instance"] == "PIN" else f"{item['instance']}/{item['pin']}"
    return plain(name if item["scope"] == "top" else f"{item['scope']}/{name}")


def net_name(args, layouts, item):
    layout = layouts[args.level if item["scope"] == "top" else "tile"]
    where = layout["design"] + ("" if item["scope"] == "top" else f" in {plain(item['scope'])}")
    net = layout["pin_nets"].get((plain(item["instance"]), plain(item["pin"])))
    if net is None:
        return f"no net of {where}"
    return f"{'routed' if layout['nets'][net]['wired'] else 'unrouted'} net {plain(net)} of {where}"


# Count the known kinds, and list each driver or load on a routed net or of no known kind
def judge_annotation(args, layouts, mode, corner, drivers, log):
    counts = {kind: {} for kind in KINDS}
    examples = {kind: {} for kind in KINDS}
    missing = []
    for driver in drivers:
        layout = layouts[args.level if driver["scope"] == "top" else "tile"]
        design = layout["design"]

        # A partly annotated driver names the loads that its parasitics miss, but not which level lacks the wire
        if driver["status"] == "partial":
            if not driver["loads"]:
                missing.append(f"{mode} {corner}: {pin_name(driver)} is partly annotated, with no load named")
            for load in driver["loads"]:
                nets = [net_name(args, layouts, driver)]
                if net_name(args, layouts, load) != nets[0]:
                    nets.append(net_name(args, layouts, load))
                missing.append(f"{mode} {corner}: {pin_name(driver)} reaches {pin_name(load)} without parasitics, "
                               f"over {' and '.join(nets)}")
            continue

        kind, detail = classify(layout, driver["instance"], driver["pin"], driver["fanout"])
        if kind == "routed":
            missing.append(f"{mode} {corner}: {net_name(args, layouts, driver)} has no parasitics, "
                           f"driver {pin_name(driver)}")
        elif kind == "unknown":
            missing.append(f"{mode} {corner}: unannotated driver {pin_name(driver)} is of no known kind: {detail}")
        else:
            counts[kind][design] = counts[kind].get(design, 0) + 1
            if len(examples[kind].setdefault(design, [])) < EXAMPLES:
                examples[kind][design].append(pin_name(driver))

    # Print the counts, and the examples into the log
    total = {kind: sum(counts[kind].values()) for kind in KINDS}
    print(f"  unannotated drivers: {len(drivers)}, {sum(total.values())} of known kinds, "
          f"{len(missing)} timed without parasitics or of no known kind")
    with open(log, "a") as file:
        file.write("flat_timing: unannotated drivers by kind\n")
        for kind, description in KINDS.items():
            designs = ", ".join(f"{design} {count}" for design, count in sorted(counts[kind].items()))
            print(f"    {kind:12s} {total[kind]:5d}  {description}" + (f" ({designs})" if designs else ""))
            listed = "; ".join(f"{design} {count}, for example {', '.join(examples[kind][design])}"
                               for design, count in sorted(counts[kind].items()))
            file.write(f"flat_timing: {kind} {total[kind]}" + (f": {listed}" if listed else "") + "\n")
        for item in missing:
            file.write(f"flat_timing: no parasitics: {item}\n")
    return total, missing


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=["tile", "chip"])
    parser.add_argument("--tile-netlist", required=True)
    parser.add_argument("--tile-spef", required=True, help="path with {corner}")
    parser.add_argument("--chip-netlist")
    parser.add_argument("--chip-spef", help="path with {corner}, or none to leave the chip's wires unannotated")
    parser.add_argument("--tile-def", required=True)
    parser.add_argument("--chip-def")
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)
    if args.level == "chip" and not (args.chip_netlist and args.chip_spef and args.chip_def):
        fail("the chip needs --chip-netlist, --chip-spef and --chip-def")
    print(f"flat_timing: {args.level}, modes {', '.join(MODES)}, corners {', '.join(CORNERS)}")

    # Read the routed nets of each level
    layouts = {"tile": read_def(args.tile_def, "tlt_channel")}
    if args.level == "chip":
        layouts["chip"] = read_def(args.chip_def, "tlt_chip")

    rows = []
    missing = []
    for mode in MODES:
        for corner in CORNERS:
            figures, drivers, log = run_session(args, mode, corner)
            kinds, session_missing = judge_annotation(args, layouts, mode, corner, drivers, log)
            rows.append((mode, corner, figures, kinds, len(session_missing)))
            missing += session_missing

    # Judge setup and hold in every session
    failures = []
    print("flat_timing: mode   corner  setup_wns  setup_tns  hold_wns  hold_tns  clk_insertion  clk_skew")
    for mode, corner, figures, kinds, failed in rows:
        print(f"flat_timing: {mode:5s}  {corner:6s}  {figures[('setup', 'wns_ns')]:9.3f}  "
              f"{figures[('setup', 'tns_ns')]:9.3f}  {figures[('hold', 'wns_ns')]:8.3f}  "
              f"{figures[('hold', 'tns_ns')]:8.3f}  {figures[('clk', 'insertion_ns')]:13.3f}  "
              f"{figures[('clk', 'skew_ns')]:8.3f}")
        for check in ("setup", "hold"):
            if figures[(check, "wns_ns")] < 0:
                failures.append(f"{mode} {corner} {check} {figures[(check, 'wns_ns')]:.3f} ns")

    # Count the unannotated drivers of each kind in every session
    print("flat_timing: mode   corner  " + "  ".join(f"{kind:>12s}" for kind in KINDS) + "  no_parasitics")
    for mode, corner, figures, kinds, failed in rows:
        print(f"flat_timing: {mode:5s}  {corner:6s}  " + "  ".join(f"{kinds[kind]:12d}" for kind in KINDS)
              + f"  {failed:13d}")

    for failure in failures:
        print(f"flat_timing: negative slack: {failure}")
    for item in missing[:LISTED_FAILURES]:
        print(f"flat_timing: no parasitics: {item}")
    if len(missing) > LISTED_FAILURES:
        print(f"flat_timing: no parasitics: {len(missing) - LISTED_FAILURES} more in the session logs")
    if args.chip_spef == "none":
        fail("the chip's own wires were not annotated, so these figures are no sign-off result")
    if failures:
        fail(f"{len(failures)} sessions with negative slack")
    if missing:
        fail(f"{len(missing)} drivers or loads timed without parasitics, or unannotated of no known kind")
    print("flat_timing: PASS")


if __name__ == "__main__":
    main()
