#!/usr/bin/env python3
# Final stage's timing reports: one OpenROAD session for each mode and corner (flow/chip_sta.tcl), as sign-off
# times the layout, since with the slow and fast corners loaded together a generated clock's capture path takes the
# fast corner's delays. Writes reports/final_summary.txt with each session's worst and total slacks and limit misses,
# and keeps each session's paths, clock latency and area beside it.
import argparse
import os
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

MODES = ["func", "shift"]
CORNERS = ["slow", "typ", "fast"]
KEYS = ["setup_wns", "setup_tns", "hold_wns", "hold_tns", "limit_misses"]


def fail(message):
    print(f"final_reports: {message}")
    sys.exit(1)


def session(args, mode, corner):
    report = os.path.join(args.build, "reports", f"final_{mode}_{corner}.txt")
    log = os.path.join(args.build, "logs", f"10_final_sta_{mode}_{corner}.log")
    environment = dict(os.environ, LEVEL_CFG=f"flow/{args.level}.cfg.tcl", BUILD_DIR=args.build, CORNER=corner,
                       MODE=mode, DATABASE=os.path.join(args.build, "final.odb"),
                       SPEF=os.path.join(args.build, f"final_{corner}.spef"), REPORT=report, THREADS="1",
                       TILE_LIB_PATTERN=args.tile_lib_pattern)
    if os.path.exists(report):
        os.remove(report)
    with open(log, "w") as output:
        result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", "flow/chip_sta.tcl"], env=environment,
                                stdout=output, stderr=subprocess.STDOUT, timeout=args.timeout)
    if result.returncode != 0 or not os.path.isfile(report):
        fail(f"the {mode} {corner} session failed, see {log}")
    values = {}
    with open(report) as lines:
        for line in lines:
            fields = line.split()
            if len(fields) == 2 and fields[0] in KEYS:
                values[fields[0]] = float(fields[1])
    missing = [key for key in KEYS if key not in values]
    if missing:
        fail(f"{report} gives no {', '.join(missing)}")
    return (mode, corner), values


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=["tlt_channel", "tlt_chip"])
    parser.add_argument("--build", required=True)
    parser.add_argument("--tile-lib-pattern", default="")
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = dict(pool.map(lambda pair: session(args, *pair), [(m, c) for m in MODES for c in CORNERS]))
    lines = [f"Final timing of {args.level}, one session for each mode and corner with sign-off's constraints and the",
             "final parasitics (flow/final_reports.py). Slacks in ns; limit misses leave out the output pads' board side.",
             "",
             f"{'mode':6s} {'corner':6s} {'setup_wns':>10s} {'setup_tns':>10s} {'hold_wns':>10s} {'hold_tns':>10s} "
             f"{'limit_misses':>12s}"]
    for mode in MODES:
        for corner in CORNERS:
            v = results[(mode, corner)]
            lines.append(f"{mode:6s} {corner:6s} {v['setup_wns']:+10.4f} {v['setup_tns']:+10.4f} {v['hold_wns']:+10.4f} "
                         f"{v['hold_tns']:+10.4f} {int(v['limit_misses']):12d}")
    setup = min(results.items(), key=lambda item: item[1]["setup_wns"])
    hold = min(results.items(), key=lambda item: item[1]["hold_wns"])
    lines += ["",
              f"worst setup slack {setup[1]['setup_wns']:+.4f} ns ({setup[0][0]} {setup[0][1]}), "
              f"worst hold slack {hold[1]['hold_wns']:+.4f} ns ({hold[0][0]} {hold[0][1]})",
              "Paths, clock latency and area of each session: reports/final_MODE_CORNER_{setup,hold,latency,area}.txt"]
    with open(os.path.join(args.build, "reports", "final_summary.txt"), "w") as summary:
        summary.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
