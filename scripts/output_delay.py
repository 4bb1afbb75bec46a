#!/usr/bin/env python3
# Status output delay at every corner
import argparse
import os
import re
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor

HERE = os.path.dirname(os.path.abspath(__file__))
CORNERS = ["slow", "typ", "fast"]
CORNER_NAMES = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}
STATUS_PORTS = ["pps", "lock", "irq", "fe_gain[0]", "fe_gain[1]", "fe_gain[2]"]
FIGURE = re.compile(r"FIGURE (\S+) (rise|fall) (max|min) (-?[0-9.]+) ([0-9.]+) (-?[0-9.]+) (\S+) (\S+) (\d+) (\d+)")
SLEW_LINE = re.compile(r"(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-?[0-9.]+)(?: \(VIOLATED\))?")


def fail(message):
    print(f"output_delay: {message}")
    print("output_delay: FAIL")
    sys.exit(1)


# Run one corner's session, and return its figures, or None with the reasons
def run_session(args, corner):
    environment = dict(os.environ, CORNER=corner, CHIP_NETLIST=args.chip_netlist,
                       CHIP_SPEF=args.chip_spef.format(corner=corner), TILE_LIB=args.tile_lib.format(corner=corner),
                       SDC=args.sdc, PORTS=" ".join(args.ports), LOAD_PF=f"{args.load_pf:g}")
    command = ["sta", "-threads", "1", "-no_init", "-no_splash", "-exit", os.path.join(HERE, "output_delay.tcl")]
    log = os.path.join(args.work, f"output_delay_{corner}.log")
    start = time.time()
    print(f"output_delay: {corner} corner started")
    try:
        result = subprocess.run(command, env=environment, capture_output=True, text=True, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        return None, [f"{corner} session timed out after {args.timeout} s"]
    with open(log, "w") as file:
        file.write(result.stdout + result.stderr)
    messages = [line for line in result.stdout.splitlines() if line.startswith("output_delay:")]
    if result.returncode != 0 or "output_delay: session done" not in messages:
        errors = [line for line in (result.stdout + result.stderr).splitlines() if line.startswith("Error")]
        return None, messages + errors + [f"{corner} session failed with exit status {result.returncode}, see {log}"]

    figures = {}
    for line in result.stdout.splitlines():
        if not line.startswith("FIGURE"):
            continue
        match = FIGURE.fullmatch(line.strip())
        if not match:
            return None, [f"unparsed line in the {corner} session: {line}"]
        port, edge, side = match.group(1, 2, 3)
        figures[(port, edge, side)] = {
            "delay": float(match.group(4)), "slew": float(match.group(5)), "launch": float(match.group(6)),
            "pad": match.group(7), "start": match.group(8), "nets": int(match.group(9)), "bare": int(match.group(10))}
    for port in args.ports:
        for edge in ["rise", "fall"]:
            for side in ["max", "min"]:
                if (port, edge, side) not in figures:
                    return None, [f"the {corner} session gave no {edge} {side} figure for {port}"]
    print(f"output_delay: {corner} corner done in {time.time() - start:.0f} s")
    return figures, messages


# Read the slew that sign-off gives at each pin over its limit in the functional mode
def signoff_slews(args, corner):
    path = os.path.join(args.signoff, "timing", "func", CORNER_NAMES[corner], "max_slew.rpt")
    if not os.path.isfile(path):
        fail(f"missing sign-off report {path}")
    slews = {}
    with open(path) as file:
        for line in file:
            match = SLEW_LINE.fullmatch(line.strip())
            if match:
                slews[match.group(1)] = float(match.group(3))
    return path, slews


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--chip-netlist", required=True)
    parser.add_argument("--chip-spef", required=True, help="path with {corner}")
    parser.add_argument("--tile-lib", required=True, help="path with {corner}")
    parser.add_argument("--sdc", default="constraints/tlt_chip.func.sdc")
    parser.add_argument("--ports", nargs="+", default=STATUS_PORTS)
    parser.add_argument("--load-pf", type=float, default=10.0)
    parser.add_argument("--corners", nargs="+", choices=CORNERS, default=CORNERS)
    parser.add_argument("--signoff", help="the chip's sign-off run, whose pad slews are compared")
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--timeout", type=int, default=900)
    parser.add_argument("--work", required=True)
    parser.add_argument("--report")
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)

    # Time every corner, each in a session of its own
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        runs = dict(zip(args.corners, pool.map(lambda corner: run_session(args, corner), args.corners)))
    failed = False
    for corner in args.corners:
        figures, messages = runs[corner]
        if figures is None:
            failed = True
            for message in messages:
                print(message if message.startswith("output_delay:") else f"output_delay: {message}")
    if failed:
        fail("a session failed")

    lines = [
        f"Status output delay at {args.load_pf:g} pF, from the clk pin's rising edge",
        "",
        f"Chip netlist {args.chip_netlist}, parasitics {args.chip_spef}, tile view {args.tile_lib}",
        f"Constraints {args.sdc}, with every clock propagated from its pin, the OCV derate removed and the",
        "status outputs' false path removed. The clk pin is driven as those constraints drive every input.",
        "Delay: 50% of the clk pin's rising edge to 50% of the output pin's edge, on the latest path;",
        "the earliest path's delay follows in brackets. Transition: 10% to 90% at the pad cell's pin,",
        "as the pad Liberty measures it.",
        "",
        f"{'Port':<12}{'Corner':<8}{'Rise (ns)':>20}{'Fall (ns)':>20}{'Transition r/f (ns)':>22}  Register, pad",
    ]
    for port in args.ports:
        for corner in args.corners:
            figures = runs[corner][0]
            rise_max, rise_min = figures[(port, "rise", "max")], figures[(port, "rise", "min")]
            fall_max, fall_min = figures[(port, "fall", "max")], figures[(port, "fall", "min")]
            rise = f"{rise_max['delay']:.3f} ({rise_min['delay']:.3f})"
            fall = f"{fall_max['delay']:.3f} ({fall_min['delay']:.3f})"
            transition = f"{rise_max['slew']:.3f} / {fall_max['slew']:.3f}"
            register = rise_max["start"].rsplit("/", 1)[0]
            lines.append(f"{port:<12}{corner:<8}{rise:>20}{fall:>20}{transition:>22}  {register}, {rise_max['pad']}")
    lines.append("")
    for corner in args.corners:
        figures = runs[corner][0]
        first = figures[(args.ports[0], "rise", "max")]
        early = figures[(args.ports[0], "rise", "min")]
        lines.append(f"{corner}: the clk pin's edge arrives {first['launch']:.4f} ns (earliest {early['launch']:.4f} ns) "
                     f"after the board driver's input; {first['nets']} nets on the path to {args.ports[0]}, "
                     f"every one annotated but the {first['bare']} port nets on pad pins")

    # Hold each pad's transition to sign-off's slew at the same pin and corner
    if args.signoff:
        lines.append("")
        for corner in args.corners:
            path, slews = signoff_slews(args, corner)
            for port in args.ports:
                figures = runs[corner][0]
                pad = figures[(port, "rise", "max")]["pad"]
                measured = max(figures[(port, "rise", "max")]["slew"], figures[(port, "fall", "max")]["slew"])
                if pad not in slews:
                    fail(f"{path} gives no slew at {pad}, the pad of {port}")
                if abs(slews[pad] - measured) > 0.001:
                    fail(f"{port} transition {measured:.4f} ns at {pad}, {corner}, but sign-off gives {slews[pad]:.4f} ns")
                lines.append(f"cross-check {corner} {port}: transition {measured:.4f} ns at {pad}, "
                             f"sign-off {slews[pad]:.4f} ns ({path})")

    lines.append("output_delay: done")
    print("\n".join(lines))
    if args.report:
        with open(args.report, "w") as file:
            file.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
