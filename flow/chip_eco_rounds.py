#!/usr/bin/env python3
"""Chip ECO rounds on the routed database"""
import os
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor

BUILD = os.environ["BUILD_DIR"]
REPORTS = os.path.join(BUILD, "reports")
LOGS = os.path.join(BUILD, "logs")
OPENROAD = ["openroad", "-no_init", "-no_splash", "-exit"]
ROUNDS = int(os.environ.get("ECO_ROUNDS", "3"))
GAIN_NS = 0.005
started = time.time()


def report(text):
    print(f"eco: {text} ({(time.time() - started) / 60:.1f} min)", flush=True)


def fail(text):
    report(text)
    report("FAIL")
    sys.exit(1)


# Run one flow script into a log of its own, and stop on a failure unless told to go on
def run(script, log, stop=True, **settings):
    environment = dict(os.environ, **settings)
    with open(os.path.join(LOGS, log), "w") as output:
        result = subprocess.run(OPENROAD + [script], env=environment, stdout=output, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        with open(os.path.join(LOGS, log)) as output:
            print("".join(output.readlines()[-30:]))
        if stop:
            fail(f"{script} failed, see {log}")
    return result.returncode == 0


# Extract a database and time it at each corner as sign-off does, in sessions of their own
def measure(stage):
    database = os.path.join(BUILD, f"{stage}.odb")
    pattern = os.path.join(BUILD, f"{stage}_CORNER.spef")
    run("flow/chip_extract.tcl", f"{stage}_extract.log", DATABASE=database, SPEF_PATTERN=pattern)
    figures = {}

    def time_corner(scene):
        mode, corner = scene
        text = os.path.join(REPORTS, f"{stage}_{mode}_{corner}.txt")
        run("flow/chip_sta.tcl", f"{stage}_sta_{mode}_{corner}.log", CORNER=corner, MODE=mode, DATABASE=database,
            SPEF=pattern.replace("CORNER", corner), REPORT=text)
        values = {}
        with open(text) as lines:
            for line in lines:
                fields = line.split()
                if len(fields) == 2 and fields[0] != "corner":
                    values[fields[0]] = float(fields[1])
        for key in ("setup_wns", "setup_tns", "hold_wns", "hold_tns", "limit_misses"):
            if key not in values:
                fail(f"{text} has no {key}")
        return scene, values

    scenes = [(mode, corner) for mode in ("func", "shift") for corner in ("slow", "typ", "fast")]
    with ThreadPoolExecutor(len(scenes)) as pool:
        for scene, values in pool.map(time_corner, scenes):
            figures[scene] = values
    result = {
        "setup": min(0.0, *(figures[scene]["setup_wns"] for scene in figures)),
        "setup_tns": min(figures[scene]["setup_tns"] for scene in figures),
        "hold": min(0.0, *(figures[scene]["hold_wns"] for scene in figures)),
        "misses": int(sum(figures[scene]["limit_misses"] for scene in figures if scene[0] == "func")),
    }
    result["score"] = result["setup"] + result["hold"]
    return result


# Read the router's remaining violations from a round's route summary
def route_violations(output):
    text = os.path.join(REPORTS, f"{output}_route.txt")
    with open(text) as lines:
        for entry in lines:
            fields = entry.split()
            if len(fields) == 3 and fields[:2] == ["router", "violations"]:
                return int(fields[2])
    fail(f"{text} has no router violations count")


def line(stage, figures):
    return (f"{stage:16s} setup {figures['setup']:8.3f} ns (TNS {figures['setup_tns']:8.3f})  hold {figures['hold']:7.3f} ns"
            f"  limit misses {figures['misses']:4d}")


# Measure the routed chip, then repair and measure again while the figures improve
os.makedirs(REPORTS, exist_ok=True)
summary = []
stage = "9_routed"
best_stage, best = stage, measure(stage)
summary.append(line(stage, best))
report(summary[-1])
for round_number in range(1, ROUNDS + 1):
    if best["score"] >= 0.0 and best["misses"] == 0:
        report("timing and the slew, capacitance and fanout limits met")
        break
    output = f"9_eco_{round_number}"

    # A round that fails leaves the routed database as it was, so the best one so far is kept and the failure noted
    if not run("flow/chip_eco.tcl", f"{output}.log", stop=False, ECO_INPUT=stage, ECO_OUTPUT=output,
               SPEF_PATTERN=os.path.join(BUILD, f"{stage}_CORNER.spef")):
        summary.append(f"{output:16s} failed, see {output}.log")
        report(f"round {round_number} failed, keeping {best_stage}")
        break
    # A round whose routing is left with a short or a spacing fault would fail the layout checks, so it is not kept
    violations = route_violations(output)
    if violations:
        summary.append(f"{output:16s} left {violations} router violations, see reports/{output}_route.txt")
        report(f"round {round_number} left {violations} router violations, keeping {best_stage}")
        break
    figures = measure(output)
    summary.append(line(output, figures))
    report(summary[-1])
    # A round that meets timing counts as a gain however small, since a hold miss of 3 ps also fails sign-off
    gained = figures["score"] > best["score"] + GAIN_NS or (figures["score"] >= 0.0 > best["score"]) or \
        (figures["score"] >= best["score"] - GAIN_NS and figures["misses"] < best["misses"])
    stage = output
    if not gained:
        report(f"round {round_number} gained nothing, keeping {best_stage}")
        break
    best_stage, best = output, figures

# Keep the best database and its figures, which sign-off should repeat
shutil.copyfile(os.path.join(BUILD, f"{best_stage}.odb"), os.path.join(BUILD, "9_detail_route.odb"))
with open(os.path.join(REPORTS, "eco_summary.txt"), "w") as output:
    output.write("\n".join(summary) + "\n")
    output.write(f"kept {best_stage}\n")
    output.write(line("final", best) + "\n")
report(f"kept {best_stage}")
