#!/usr/bin/env python3
# Flow timing beside sign-off's
import argparse
import json
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

MODES = ["func", "shift"]
CORNERS = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}
# Sign-off's items that OpenSTA's worst slack of each kind covers
KINDS = {"setup": ["setup", "output_setup", "recovery"], "hold": ["hold", "output_hold", "removal"]}


def fail(message):
    print(f"flow_against_signoff: {message}")
    print("flow_against_signoff: FAIL")
    sys.exit(1)


# Time one mode and corner with the flow's own session, as the ECO rounds do
def flow_slacks(args, mode, corner):
    report = os.path.join(args.work, f"{mode}_{corner}.txt")
    log = os.path.join(args.work, f"{mode}_{corner}.log")
    environment = dict(os.environ, LEVEL_CFG="flow/tlt_chip.cfg.tcl", BUILD_DIR=args.build, CORNER=corner, MODE=mode,
                       DATABASE=args.database, SPEF=args.spef.format(corner=corner), REPORT=report,
                       TILE_LIB_PATTERN=args.tile_lib_pattern)
    with open(log, "w") as output:
        result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", "flow/chip_sta.tcl"], env=environment,
                                stdout=output, stderr=subprocess.STDOUT, timeout=args.timeout)
    if result.returncode != 0 or not os.path.isfile(report):
        fail(f"the flow's {mode} {corner} session failed, see {log}")
    values = {}
    with open(report) as lines:
        for line in lines:
            fields = line.split()
            if len(fields) == 2 and fields[0] in ("setup_wns", "hold_wns"):
                values[fields[0][:-4]] = float(fields[1])
    for kind in KINDS:
        if kind not in values:
            fail(f"{report} gives no {kind}_wns")
    print(f"flow_against_signoff: flow {mode} {corner}: setup {values['setup']:+.4f} ns, hold {values['hold']:+.4f} ns")
    return (mode, corner), values


# Worst slack of each kind in sign-off's report, with the path it names
def signoff_slacks(path):
    if not os.path.isfile(path):
        fail(f"missing sign-off report {path}")
    with open(path) as file:
        report = json.load(file)
    items = {}
    for item in report.get("checks", {}).get("slack", {}).get("items", []):
        match = re.fullmatch(r"(\w+)/(\w+)/(\w+)", item.get("name", ""))
        figure = re.match(r"\s*(-?[0-9.]+(?:e-?\d+)?) ns(?: \(at least 0\))?,? ?(.*)", item.get("text", ""))
        if not match:
            continue
        if not figure:
            fail(f"unparsed sign-off slack item {item.get('name')}: {item.get('text')}")
        items[match.groups()] = (float(figure.group(1)), figure.group(2))
    slacks = {}
    for mode in MODES:
        for corner, name in CORNERS.items():
            for kind, names in KINDS.items():
                found = [items[(each, mode, name)] + (each,) for each in names if (each, mode, name) in items]
                if not found:
                    fail(f"sign-off's report gives no {kind} slack for {mode} {name}")
                slacks[(mode, corner, kind)] = min(found)
    return slacks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--database", required=True)
    parser.add_argument("--spef", required=True, help="path with {corner}")
    parser.add_argument("--build", required=True)
    parser.add_argument("--tile-lib-pattern", required=True, help="path with CORNER")
    parser.add_argument("--signoff", required=True, help="sign-off's report.json")
    parser.add_argument("--work", required=True)
    parser.add_argument("--summary", help="the final stage's summary report, whose slacks are held to sign-off's too")
    parser.add_argument("--tolerance", type=float, default=0.005)
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)
    for corner in CORNERS:
        if not os.path.isfile(args.spef.format(corner=corner)):
            fail(f"missing parasitics {args.spef.format(corner=corner)}")

    signoff = signoff_slacks(args.signoff)
    scenes = [(mode, corner) for mode in MODES for corner in CORNERS]
    with ThreadPoolExecutor(3) as pool:
        flow = dict(pool.map(lambda scene: flow_slacks(args, *scene), scenes))

    # Table, and the differences over the tolerance
    print("flow_against_signoff: mode   corner  kind   flow_ns   signoff_ns  difference_ps  sign-off's path")
    over = []
    for mode, corner in scenes:
        for kind in KINDS:
            mine = flow[(mode, corner)][kind]
            theirs, where, item = signoff[(mode, corner, kind)]
            difference = (mine - theirs) * 1000
            print(f"flow_against_signoff: {mode:6s} {corner:6s}  {kind:5s} {mine:+9.4f} {theirs:+11.4f}  "
                  f"{difference:+13.1f}  {item}: {where}")
            if abs(difference) > args.tolerance * 1000:
                over.append(f"{mode} {corner} {kind} {difference:+.1f} ps")

    # The final stage's summary report, one row for each mode and corner
    if args.summary:
        if not os.path.isfile(args.summary):
            fail(f"missing summary report {args.summary}")
        rows = {}
        with open(args.summary) as lines:
            for line in lines:
                fields = line.split()
                if len(fields) == 7 and fields[0] in MODES and fields[1] in CORNERS:
                    rows[(fields[0], fields[1])] = {"setup": float(fields[2]), "hold": float(fields[4])}
        print(f"flow_against_signoff: summary report {args.summary}")
        print("flow_against_signoff: mode   corner  kind   summary_ns  signoff_ns  difference_ps")
        for mode, corner in scenes:
            if (mode, corner) not in rows:
                fail(f"the summary report gives no row for {mode} {corner}")
            for kind in KINDS:
                mine = rows[(mode, corner)][kind]
                theirs = signoff[(mode, corner, kind)][0]
                difference = (mine - theirs) * 1000
                print(f"flow_against_signoff: {mode:6s} {corner:6s}  {kind:5s} {mine:+11.4f} {theirs:+11.4f}  "
                      f"{difference:+13.1f}")
                if abs(difference) > args.tolerance * 1000:
                    over.append(f"summary {mode} {corner} {kind} {difference:+.1f} ps")
    if over:
        fail(f"{len(over)} slacks differ by more than {args.tolerance * 1000:.0f} ps: {', '.join(over)}")
    print("flow_against_signoff: PASS")


if __name__ == "__main__":
    main()
