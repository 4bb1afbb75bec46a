#!/usr/bin/env python3
# Clock insertion, skew, port register spread and scan links at every corner
import argparse
import concurrent.futures
import os
import re
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
MODES = ["func", "shift"]
CORNERS = ["slow", "typ", "fast"]
INSERTION_NS = 3.5
SKEW_NS = 0.6
SHIFT_SKEW_NS = 0.6
PORT_SPREAD_NS = 0.300
CORE_CLOCK = "clk"
LISTED_CROSSINGS = 20
LINK = re.compile(r"LINK (\S+) (\S+) (\S+) ([-0-9.e]+) (-|[-0-9.e]+) (\S+) (\S+)")


def fail(message):
    print(f"clock_skew: {message}")
    print("clock_skew: FAIL")
    sys.exit(1)


# Run one mode and corner in a session of its own, and gather its figures and links
def run_session(args, mode, corner):
    environment = dict(os.environ, LEVEL=args.level, MODE=mode, CORNER=corner,
                       TILE_NETLIST=args.tile_netlist, TILE_SPEF=args.tile_spef.format(corner=corner),
                       CHIP_NETLIST=args.chip_netlist or "",
                       CHIP_SPEF=(args.chip_spef or "").format(corner=corner))
    command = ["sta", "-no_init", "-no_splash", "-exit", os.path.join(HERE, "clock_skew.tcl")]
    print(f"clock_skew: {mode} mode, {corner} corner started", flush=True)
    try:
        result = subprocess.run(command, env=environment, capture_output=True, text=True, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        return f"{mode} {corner} session timed out after {args.timeout} s"
    log = os.path.join(args.work, f"clock_skew_{mode}_{corner}.log")
    with open(log, "w") as file:
        file.write(result.stdout + result.stderr)
    lines = [f"clock_skew: {mode} mode, {corner} corner done"]
    lines += [f"  {line}" for line in result.stdout.splitlines() if line.startswith(("flat_session:", "clock_skew:"))]
    print("\n".join(lines), flush=True)
    if result.returncode != 0 or "clock_skew: session done" not in result.stdout:
        print(result.stdout[-1500:] + result.stderr[-1500:])
        return f"{mode} {corner} session failed, see {log}"
    figures = {}
    links = []
    for line in result.stdout.splitlines():
        if line.startswith("LINK"):
            match = LINK.fullmatch(line.strip())
            if not match:
                return f"unparsed line in the {mode} {corner} session: {line}"
            source, capture, latch, slack, into, source_tree, capture_tree = match.groups()
            links.append({"from": source, "to": capture, "latch": None if latch == "-" else latch,
                          "slack": float(slack), "into": None if into == "-" else float(into),
                          "from_tree": source_tree, "to_tree": capture_tree})
        elif line.startswith("FIGURE"):
            match = re.fullmatch(r"FIGURE (\S+) (\S+) ([-0-9.]+)(?: (.*))?", line.strip())
            if not match:
                return f"unparsed line in the {mode} {corner} session: {line}"
            figures[(match.group(1), match.group(2))] = (float(match.group(3)), match.group(4) or "")
    return figures, links


# Check that a session reported each figure that its mode needs
def missing_figure(mode, corner, figures):
    keys = [(CORE_CLOCK, "registers"), (CORE_CLOCK, "insertion_ns"), (CORE_CLOCK, "skew_ns")]
    if mode == "func":
        keys += [(CORE_CLOCK, "port_registers"), (CORE_CLOCK, "port_spread_ns")]
    else:
        keys += [("chain", "pins"), ("chain", "timed_pins"), ("chain", "listed_links"), ("chain", "worst_hold_ns")]
        if corner == "fast":
            keys.append(("chain", "derated_worst_hold_ns"))
    for key in keys:
        if key not in figures:
            return f"the {mode} {corner} session reported no {key[0]} {key[1]}"
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=["tile", "chip"])
    parser.add_argument("--tile-netlist", required=True)
    parser.add_argument("--tile-spef", required=True, help="path with {corner}")
    parser.add_argument("--chip-netlist")
    parser.add_argument("--chip-spef", help="path with {corner}, or none to leave the chip's wires unannotated")
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--jobs", type=int, default=1, help="sessions run at once")
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)
    if args.level == "chip" and not (args.chip_netlist and args.chip_spef):
        fail("the chip needs --chip-netlist and --chip-spef")
    print(f"clock_skew: {args.level}, limits {INSERTION_NS} ns insertion and {SKEW_NS} ns skew at the slow corner, "
          f"{PORT_SPREAD_NS * 1000:.0f} ps port register spread at every corner in the functional mode, "
          f"{SHIFT_SKEW_NS} ns skew at every corner in the shift mode, every chain link's hold with a 10% derate "
          f"at the fast corner")

    # Run every mode and corner
    sessions = [(mode, corner) for mode in MODES for corner in CORNERS]
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = {session: pool.submit(run_session, args, *session) for session in sessions}
        results = {session: future.result() for session, future in futures.items()}
    for (mode, corner), result in results.items():
        if isinstance(result, str):
            fail(result)
        problem = missing_figure(mode, corner, result[0])
        if problem:
            fail(problem)

    # Judge the clocks of each session
    failures = []
    rows = []
    for mode, corner in sessions:
        figures, links = results[(mode, corner)]
        clocks = sorted({clock for clock, name in figures if name == "registers"})
        for clock in clocks:
            insertion, where = figures.get((clock, "insertion_ns"), (None, ""))
            skew, _ = figures.get((clock, "skew_ns"), (None, ""))
            count = int(figures[(clock, "registers")][0])
            if mode == "shift":
                rows.append((mode, corner, clock, count, insertion, skew, None))
                print(f"clock_skew: {mode} {corner} {clock}: {count} registers, insertion {insertion:.3f} ns ({where}), "
                      f"skew {skew:.3f} ns")
                trees = [name for name, figure in sorted(figures) if figure == "tree_earliest_ns"]
                ranges = [f"{name} {figures[(name, 'tree_earliest_ns')][0]:.3f} to "
                          f"{figures[(name, 'tree_latest_ns')][0]:.3f} ns" for name in trees]
                print(f"clock_skew: {mode} {corner} arrivals by tree: {', '.join(ranges)}")
                for name in trees:
                    if (name, "tree_pins") in figures:
                        pins, mux = figures[(name, "tree_pins")]
                        print(f"clock_skew: {mode} {corner} {name} tree: {int(pins)} clock pins below {mux}")
                if skew > SHIFT_SKEW_NS:
                    failures.append(f"shift {corner} {clock} skew {skew:.3f} ns")
                continue
            spread, spread_where = figures.get((clock, "port_spread_ns"), (0.0, "no port register"))
            rows.append((mode, corner, clock, count, insertion, skew, spread))
            print(f"clock_skew: {mode} {corner} {clock}: {count} registers, insertion {insertion:.3f} ns ({where}), "
                  f"skew {skew:.3f} ns, port register spread {spread * 1000:.0f} ps ({spread_where})")
            if spread > PORT_SPREAD_NS:
                failures.append(f"{corner} {clock} port register spread {spread * 1000:.0f} ps")
            if corner == "slow" and clock == CORE_CLOCK:
                if insertion > INSERTION_NS:
                    failures.append(f"{clock} insertion {insertion:.3f} ns")
                if skew > SKEW_NS:
                    failures.append(f"{clock} skew {skew:.3f} ns")

    # Gather the shift mode's links between clock trees over the corners
    table = {}
    for corner in CORNERS:
        figures, links = results[("shift", corner)]
        pins, detail = figures[("chain", "pins")]
        timed = int(figures[("chain", "timed_pins")][0])
        if timed != int(pins):
            failures.append(f"shift {corner}: {int(pins) - timed} of {int(pins)} chain pins untimed")
        if int(figures[("chain", "listed_links")][0]) != len(links):
            fail(f"the shift {corner} session listed {len(links)} links of the "
                 f"{int(figures[('chain', 'listed_links')][0])} it counted")
        for link in links:
            key = (link["from"], link["to"], link["latch"] or "-", link["from_tree"], link["to_tree"])
            table.setdefault(key, {})[corner] = (link["slack"], link["into"])

    # Judge each link between trees without a latch at its worst corner
    crossings = []
    for key, slacks in sorted(table.items()):
        source, capture, latch, source_tree, capture_tree = key
        corner = min(slacks, key=lambda name: slacks[name][0])
        if latch == "-" and slacks[corner][0] < 0:
            crossings.append((slacks[corner][0], f"{source} ({source_tree}) to {capture} ({capture_tree}), "
                              f"hold {slacks[corner][0]:.3f} ns at the {corner} corner"))
    crossings = [text for slack, text in sorted(crossings)]

    # Summary tables
    print("clock_skew: mode   corner  clock     registers  insertion_ns  skew_ns  port_spread_ps")
    for mode, corner, clock, count, insertion, skew, spread in rows:
        spread_text = "-" if spread is None else f"{spread * 1000:.0f}"
        print(f"clock_skew: {mode:5s}  {corner:6s}  {clock:8s}  {count:9d}  {insertion:12.3f}  {skew:7.3f}  "
              f"{spread_text:>14s}")
    print("clock_skew: shift links between clock trees, hold slack in ns at the slow, typical and fast corners "
          "(into the lockup latch in parentheses)")
    if not table:
        print("clock_skew: no link between clock trees")
    for key in sorted(table):
        source, capture, latch, source_tree, capture_tree = key
        cells = []
        for corner in CORNERS:
            slack, into = table[key].get(corner, (None, None))
            cell = "-" if slack is None else f"{slack:+.3f}"
            if into is not None:
                cell += f" ({into:+.3f})"
            cells.append(cell)
        through = "no latch" if latch == "-" else f"through {latch}"
        print(f"clock_skew: link {source} ({source_tree}) to {capture} ({capture_tree}), {through}: {', '.join(cells)}")
    print("clock_skew: corner  chain_pins  listed_links  latched  unlatched  worst_hold_ns  derated_worst_hold_ns")
    for corner in CORNERS:
        figures, links = results[("shift", corner)]
        latched = sum(link["latch"] is not None for link in links)
        derated = figures.get(("chain", "derated_worst_hold_ns"))
        derated_text = "-" if derated is None else f"{derated[0]:.3f}"
        print(f"clock_skew: {corner:6s}  {int(figures[('chain', 'pins')][0]):10d}  {len(links):12d}  {latched:7d}  "
              f"{len(links) - latched:9d}  {figures[('chain', 'worst_hold_ns')][0]:13.3f}  {derated_text:>21s}")
        print(f"clock_skew: {corner} worst chain link: {figures[('chain', 'worst_hold_ns')][1]}")
        if derated:
            print(f"clock_skew: {corner} worst chain link with a 10% derate: {derated[1]}")
            if derated[0] < 0:
                failures.append(f"shift {corner}: chain link {derated[1]} holds by {derated[0]:+.3f} ns with a 10% "
                                f"derate")

    for failure in failures:
        print(f"clock_skew: over the limit: {failure}")
    for crossing in crossings[:LISTED_CROSSINGS]:
        print(f"clock_skew: negative hold without a lockup latch: {crossing}")
    if len(crossings) > LISTED_CROSSINGS:
        print(f"clock_skew: negative hold without a lockup latch: {len(crossings) - LISTED_CROSSINGS} more links")
    if args.chip_spef == "none":
        fail("the chip's own wires were not annotated, so these figures are no sign-off result")
    if failures or crossings:
        fail(f"{len(failures)} figures over their limits, {len(crossings)} links between clock trees short of hold "
             f"without a lockup latch")
    print("clock_skew: PASS")


if __name__ == "__main__":
    main()
