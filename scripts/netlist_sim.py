#!/usr/bin/env python3
# Workload run with the fixed latency checks, on the RTL or the final netlists
import argparse
import concurrent.futures
import hashlib
import json
import os
import re
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
KIT = os.path.join(os.environ.get("PDK_ROOT", "/nonexistent"), "ihp-sg13g2", "libs.ref")
CELL_MODELS = os.path.join(KIT, "sg13g2_stdcell", "verilog")
SRAM_MODELS = [
    os.path.join(KIT, "sg13g2_sram", "verilog", name)
    for name in (
        "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
        "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
        "RM_IHPSG13_2P_256x32_c2_bm_bist.v",
        "RM_IHPSG13_1P_256x64_c2_bm_bist.v",
    )
]
DESIGN = os.path.join(ROOT, "designs", "tlt_chip.json")
CHECKS = os.path.join(ROOT, "tb", "tlt_latency_checks.sv")
TOP = "tlt_chip_tb"
PERIOD_NS = 7.14
THREADS = 4

# Figures of the workload run and the plan's values
PLAN_FIGURES = {
    "cycles_per_sample": 4.0,
    "rx_latency_cycles": 5,
    "steer_latency_cycles": 18,
    "tx_latency_cycles": 5,
}
ASSERTIONS = [
    "a_rx_marker", "a_rx_accumulate", "a_rx_hold", "a_steer_change", "a_steer_loaded", "a_steer_update",
    "a_tx_i", "a_tx_q", "a_tx_hold",
]

# Pad cells with directed pins, because Verilator can't drive the kit model's inout pad from the bench
PAD_MODELS = """\
`timescale 1ns/10ps
module sg13g2_IOPadIn (inout iovdd, inout iovss, inout vdd, inout vss, input pad, output p2c);
  assign p2c = pad;
endmodule
module sg13g2_IOPadOut4mA (inout iovdd, inout iovss, inout vdd, inout vss, output pad, input c2p);
  assign pad = c2p;
endmodule
module sg13g2_IOPadOut16mA (inout iovdd, inout iovss, inout vdd, inout vss, output pad, input c2p);
  assign pad = c2p;
endmodule
"""
EMPTY_CELLS = ["sg13g2_IOPadVdd", "sg13g2_IOPadVss", "sg13g2_IOPadIOVdd", "sg13g2_IOPadIOVss", "sg13g2_Corner",
               "sg13g2_Filler200", "sg13g2_Filler400", "sg13g2_Filler1000", "sg13g2_Filler2000",
               "sg13g2_Filler4000", "sg13g2_Filler10000"]


def say(message):
    print(f"netlist_sim: {message}", flush=True)


def fail(message):
    say(message)
    say("FAIL")
    sys.exit(1)


def need_file(path, what):
    if not os.path.isfile(path):
        fail(f"missing {what} {path}")


# Copy the kit's cell models without their timing checks, with each delayed pin tied to its port. With the
# delayed pins of $setuphold as they stand, the netlist's registers did not run in Verilator (dac_clk never rose).
# Each flip-flop's table primitive is replaced by a register with a nonblocking update, as in the RTL: the kit's
# primitive updates at once, so a register behind more clock buffers took its neighbour's new value at the same
# edge in zero delay.
STATE_MODELS = """\
`timescale 1ns/10ps
module tlt_sim_dff_r (output reg q, input clk, input d, input r);
  always @(posedge clk or posedge r)
    if (r)
      q <= 1'b0;
    else
      q <= d;
endmodule
"""


def write_cell_models(path):
    source = os.path.join(CELL_MODELS, "sg13g2_stdcell.v")
    need_file(source, "kit cell models")
    with open(source) as file:
        text = file.read()
    text, blocks = re.subn(r"\bspecify\b.*?\bendspecify\b", "", text, flags=re.S)
    text = re.sub(r"^\s*wire\s+delayed_[^;]*;\s*$", "", text, flags=re.M)
    text, pins = re.subn(r"\bdelayed_(\w+)", r"\1", text)
    text, registers = re.subn(r"\bihp_dff_r\s*\(\s*(\w+)\s*,\s*notifier\s*,\s*(\w+)\s*,\s*(\w+)\s*,\s*(\w+)\s*,\s*xcr_0\s*\)",
                              r"tlt_sim_dff_r u_state (\1, \2, \3, \4)", text)
    if blocks == 0 or pins == 0 or registers == 0:
        fail(f"found no timing block, delayed pin or flip-flop in {source}")

    # Cells whose flip-flop primitive has no such model, which the netlists must not use
    others = [match.group(1) for match in re.finditer(r"^module\s+(\w+).*?^endmodule", text, flags=re.S | re.M)
              if re.search(r"^\s*ihp_dff\w*\s*\(", match.group(0), flags=re.M)]
    with open(path, "w") as file:
        file.write(f"// Kit cell models without timing checks, written by scripts/netlist_sim.py from {source}\n")
        file.write(STATE_MODELS)
        file.write(text)
    say(f"{blocks} cell models without their timing checks, {pins} delayed pins tied to their ports, "
        f"{registers} flip-flops with a nonblocking update")
    return others


def write_pad_models(path):
    lines = ["// Pad and physical cell models, written by scripts/netlist_sim.py", PAD_MODELS]
    for cell in EMPTY_CELLS:
        lines.append(f"module {cell} (inout iovdd, inout iovss, inout vdd, inout vss);\nendmodule")
    lines.append("module bondpad_70x70 (input pad);\nendmodule\n")
    with open(path, "w") as file:
        file.write("\n".join(lines))


# Copy a netlist, renaming each instance that has the name of a net or port of its module, which Verilog forbids
# and Verilator rejects. Registers are never renamed, because the probes find them by name.
def copy_netlist(source, target):
    need_file(source, "netlist")
    with open(source, "rb") as file:
        data = file.read()
    stamp = time.strftime("%Y-%m-%d %H:%M", time.localtime(os.path.getmtime(source)))
    say(f"{source}: {len(data)} bytes, written {stamp}, sha256 {hashlib.sha256(data).hexdigest()[:16]}")
    text = data.decode()
    renamed = []

    def clean_module(match):
        body = match.group(0)
        nets = set()
        for declaration in re.findall(r"^\s*(?:wire|input|output|inout)\b([^;]*);", body, flags=re.M):
            declaration = re.sub(r"\[[^\]]*\]", " ", declaration) if not declaration.strip().startswith("\\") else declaration
            nets.update(name.strip().lstrip("\\") for name in declaration.replace(",", " ").split())

        def rename(instance):
            name = instance.group(3).strip().lstrip("\\")
            if name not in nets or instance.group(2) in ("wire", "input", "output", "inout", "assign", "module"):
                return instance.group(0)
            if "$_" in name:
                fail(f"{source}: register {name} has the name of a net")
            renamed.append(name)
            return f"{instance.group(1)}{instance.group(2)} {instance.group(3).strip()}_cell ("

        return re.sub(r"^(\s*)(\w+)\s+(\\\S+\s|\w+)\s*\(", rename, body, flags=re.M)

    text = re.sub(r"^module\b.*?^endmodule", clean_module, text, flags=re.S | re.M)
    if renamed:
        say(f"{source}: {len(renamed)} instances renamed that had the name of a net, such as {renamed[0]}")
    with open(target, "w") as file:
        file.write(text)


# Modules of a structural netlist: each one's register instances by name and bit, and its submodule instances
def read_netlist(path):
    need_file(path, "netlist")
    with open(path) as file:
        text = file.read()
    modules = {}
    for match in re.finditer(r"^module\s+(\S+)\s*\(.*?^endmodule", text, flags=re.S | re.M):
        name = match.group(1)
        registers = {}
        instances = {}
        for cell, instance in re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", match.group(0), flags=re.M):
            if cell == "module":
                continue
            instance = instance.lstrip("\\")
            kind = re.fullmatch(r"(.+?)\$_(?:S?DFFE?|ALDFFE?|DFFSRE?)_[NP][NP]([01])[NP]?_", instance)
            if kind:
                register = re.fullmatch(r"(.+)\[(\d+)\]", kind.group(1))
                base, bit = (register.group(1), int(register.group(2))) if register else (kind.group(1), None)
                registers.setdefault(base, {})[bit] = (instance, kind.group(2) == "1")
            elif "$_" in instance and cell.startswith("sg13g2_s") and "df" in cell:
                fail(f"{path}: register {instance} of an unknown kind")
            instances[instance] = cell
        modules[name] = {"registers": registers, "instances": instances}
    if not modules:
        fail(f"{path}: no module")
    return modules


# Netlist expression of one RTL register, bit for bit; a register reset to 1 is stored inverted
def register_expression(path, chip, tile_modules, chip_top):
    scope, module, prefix = chip_top, chip[chip_top], "dut."
    for instance, cell in chip[chip_top]["instances"].items():
        if cell in tile_modules and path.startswith(instance + "."):
            module = tile_modules[cell]
            prefix = f"dut.\\{instance} ."
            path = path[len(instance) + 1:]
            scope = cell
            break
    bits = module["registers"].get(path)
    if not bits:
        fail(f"register {path} is not in module {scope} of the netlist")
    if None in bits:
        order = [None]
    else:
        order = sorted(bits, reverse=True)
        if order != list(range(order[0], order[-1] - 1, -1)):
            fail(f"register {path} in module {scope} lacks bits: it has {sorted(bits)}")
    terms = []
    for bit in order:
        instance, inverted = bits[bit]
        terms.append(f"{'~' if inverted else ''}{prefix}\\{instance} .Q")
    return terms


# Write the netlist's bind of the latency checks from the RTL one, register by register
def write_netlist_bind(path, chip_path, tile_path):
    with open(CHECKS) as file:
        text = file.read()
    match = re.search(r"^bind\s+" + TOP + r"\s+tlt_latency_checks\s+(\w+)\s*\((.*?)^\);", text, flags=re.S | re.M)
    if not match:
        fail(f"no bind of tlt_latency_checks in {CHECKS}")
    chip = read_netlist(chip_path)
    tiles = read_netlist(tile_path)
    chip_top = "tlt_chip"
    if chip_top not in chip:
        fail(f"{chip_path} has no module {chip_top}")
    lines = ["// Latency probes of the netlist, written by scripts/netlist_sim.py from the RTL bind in tb/tlt_latency_checks.sv",
             "", f"bind {TOP} tlt_latency_checks {match.group(1)} ("]
    connections = re.findall(r"\.(\w+)\s*\(\s*(\{.*?\}|[^()]*?)\s*\)\s*(?:,|$)", match.group(2), flags=re.S)
    if not connections:
        fail("the RTL bind has no connections")
    registers = 0
    bits = 0
    for index, (port, expression) in enumerate(connections):
        items = [item.strip() for item in expression.strip("{}").split(",")]
        terms = []
        for item in items:
            if item.startswith("dut."):
                found = register_expression(item[len("dut."):], chip, tiles, chip_top)
                terms.extend(found)
                registers += 1
                bits += len(found)
            else:
                terms.append(item)
        joined = terms[0] if len(terms) == 1 else "{" + ",\n      ".join(terms) + "}"
        lines.append(f"  .{port} ({joined}){',' if index < len(connections) - 1 else ''}")
    lines.append(");")
    with open(path, "w") as file:
        file.write("\n".join(lines) + "\n")
    say(f"{registers} registers of the RTL bind found in the netlists, {bits} bits")


def design_files():
    need_file(DESIGN, "design description")
    with open(DESIGN) as file:
        design = json.load(file)
    return design["files"], design["bench"]["files"]


# Build the bench once for a set of inputs, and again only when one of them changes. Verilator verilates and
# make compiles: with a job count of its own, Verilator 5.046 stops on an internal error in the netlist bench.
def build(view, work, sources, defines):
    objects = os.path.join(work, "obj")
    executable = os.path.join(objects, f"V{TOP}")
    verilate = ["verilator", "--cc", "--main", "--exe", "--timing", "--threads", "1", "-Wno-fatal", "-Wno-lint",
                "-Wno-style", "-DFUNCTIONAL", "--top-module", TOP, "-Mdir", objects] + \
        [f"-D{define}" for define in defines] + sources
    compile_objects = ["make", "-s", "-C", objects, "-f", f"V{TOP}.mk", f"-j{THREADS}", "OPT_FAST=-O1",
                       "OPT_GLOBAL=-O1"]
    digest = hashlib.sha256(" ".join(verilate).encode())
    for source in sources:
        with open(source, "rb") as file:
            digest.update(file.read())
    stamp = os.path.join(work, "build.key")
    if os.path.isfile(executable) and os.path.isfile(stamp) and open(stamp).read() == digest.hexdigest():
        say(f"{view}: bench is up to date")
        return executable
    if os.path.isfile(stamp):
        os.remove(stamp)
    say(f"{view}: building the bench with Verilator, {len(sources)} files")
    start = time.time()
    log = os.path.join(work, "build.log")
    with open(log, "w") as file:
        result = subprocess.run(verilate, cwd=ROOT, stdout=file, stderr=subprocess.STDOUT)
        if result.returncode == 0:
            say(f"{view}: verilated in {time.time() - start:.0f} s, compiling")
            result = subprocess.run(compile_objects, cwd=ROOT, stdout=file, stderr=subprocess.STDOUT)
    with open(log) as file:
        text = file.read()
    if result.returncode != 0 or not os.path.isfile(executable):
        print("\n".join(line for line in text.splitlines() if "%Error" in line or "error:" in line)[:4000])
        fail(f"{view}: the bench did not build, see {log}")

    # A width mismatch in the probes would pad or cut a register silently
    widths = [line for line in text.splitlines() if "%Warning-WIDTH" in line
              and ("latency" in line or "netlist_sim" in line)]
    if widths:
        print("\n".join(widths[:20]))
        fail(f"{view}: probe widths differ from the checker's ports")
    with open(stamp, "w") as file:
        file.write(digest.hexdigest())
    say(f"{view}: built in {time.time() - start:.0f} s")
    return executable


def run(executable, log, plusargs, timeout):
    command = [executable, "+test=workload", f"+period_ns={PERIOD_NS}"] + plusargs
    start = time.time()
    try:
        with open(log, "w") as file:
            result = subprocess.run(command, cwd=ROOT, stdout=file, stderr=subprocess.STDOUT, timeout=timeout)
        status = result.returncode
    except subprocess.TimeoutExpired:
        status = "timeout"
    with open(log) as file:
        return status, file.read(), time.time() - start


# Judge a plain run: the bench's verdict, the checker's, and the figures against the plan
def judge(view, status, text, seconds):
    problems = []
    lines = text.splitlines()
    if status != 0:
        problems.append(f"exit status {status}")
    if "BENCH PASS" not in lines or "BENCH FAIL" in lines:
        problems.append("no BENCH PASS")
    errors = [line for line in lines if "%Error" in line or " ERROR" in line]
    if errors:
        problems.append(f"{len(errors)} error lines, the first: {errors[0].strip()}")
    if "LATENCY PASS" not in lines:
        problems.append("no LATENCY PASS")
    figures = {}
    for line in lines:
        match = re.fullmatch(r"FIGURE (\S+) (\S+)", line.strip())
        if match:
            figures[match.group(1)] = match.group(2)
    for name, plan in PLAN_FIGURES.items():
        if name not in figures:
            problems.append(f"no FIGURE {name}")
            continue
        try:
            value = float(figures[name])
        except ValueError:
            problems.append(f"unreadable FIGURE {name} {figures[name]}")
            continue
        if value != plan:
            problems.append(f"FIGURE {name} is {figures[name]}, the plan's is {plan}")
    simulated = re.search(r"\$finish at (\S+);", text)
    say(f"{view}: workload ran {seconds:.1f} s, simulated {simulated.group(1) if simulated else 'unknown'}")
    for line in lines:
        if line.startswith("FIGURE") or line.startswith("LATENCY"):
            say(f"{view}:   {line}")
    for problem in problems:
        say(f"{view}: {problem}")
    return not problems


# Bench output of a run, without the simulator's own report
def bench_lines(text):
    return [line for line in text.splitlines() if not line.startswith("- ")]


# Hold the netlist's bench output to the RTL run's, line for line: the bench checks the cancelled channels only
# against the scenario's limits, so a race in the netlist could change their words and still pass
def compare(view, text, reference):
    if not os.path.isfile(reference):
        say(f"{view}: no reference run {reference}")
        return False
    with open(reference) as file:
        expected = bench_lines(file.read())
    found = bench_lines(text)
    if "BENCH PASS" not in expected:
        say(f"{view}: the reference run {reference} did not pass")
        return False
    for index, (line, other) in enumerate(zip(found, expected)):
        if line != other:
            say(f"{view}: line {index + 1} differs from the reference run")
            say(f"{view}:   netlist: {line}")
            say(f"{view}:   rtl:     {other}")
            return False
    if len(found) != len(expected):
        say(f"{view}: {len(found)} lines of bench output, the reference run has {len(expected)}")
        return False
    say(f"{view}: bench output equals the reference run's, {len(found)} lines")
    return True


# Judge a run with one assertion's expected cycle moved: it must fail on that assertion
def judge_shift(view, name, status, text, seconds):
    failed_on = re.search(r"%Error: .*Assertion failed in [^:]*: (a_\w+): (.*)", text)
    if status != 0 and failed_on and failed_on.group(1) == name:
        say(f"{view}: {name} one cycle late failed as it should, {seconds:.1f} s: {failed_on.group(2)[:110]}")
        return True
    what = f"on {failed_on.group(1)}" if failed_on else "on no assertion"
    say(f"{view}: {name} one cycle late ended with status {status} {what}")
    return False


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("view", choices=["rtl", "netlist"])
    parser.add_argument("--chip-netlist", default=os.path.join(ROOT, "build", "tlt_chip", "final.v"))
    parser.add_argument("--tile-netlist", default=os.path.join(ROOT, "build", "tlt_channel", "final.v"))
    parser.add_argument("--work", required=True)
    parser.add_argument("--shift", action="append", default=[],
                        help="assertion to run one cycle late, expecting a failure; 'all' for every one")
    parser.add_argument("--reference", help="workload log of the RTL run, which the netlist run must equal")
    parser.add_argument("--timeout", type=float, default=3600)
    parser.add_argument("--jobs", type=int, default=4, help="compile jobs and parallel runs")
    args = parser.parse_args()
    global THREADS
    THREADS = args.jobs

    for tool in ("verilator",):
        if subprocess.run(["which", tool], capture_output=True).returncode != 0:
            fail(f"{tool} is not installed")
    for model in SRAM_MODELS:
        need_file(model, "kit SRAM model")
    need_file(CHECKS, "latency checks")
    work = os.path.abspath(args.work)
    os.makedirs(work, exist_ok=True)
    say(f"{args.view}: work folder {work}")

    unmodelled = write_cell_models(os.path.join(work, "cells.v"))
    write_pad_models(os.path.join(work, "pads.v"))
    rtl, bench = design_files()
    models = [os.path.join(CELL_MODELS, "sg13g2_udp.v"), os.path.join(work, "cells.v"),
              os.path.join(work, "pads.v")] + SRAM_MODELS
    bench_files = [os.path.join(ROOT, path) for path in bench] + [CHECKS]
    defines = []
    if args.view == "rtl":
        sources = [os.path.join(ROOT, path) for path in rtl] + bench_files + models
    else:
        chip_netlist = os.path.join(work, "tlt_chip.v")
        tile_netlist = os.path.join(work, "tlt_channel.v")
        copy_netlist(os.path.abspath(args.chip_netlist), chip_netlist)
        copy_netlist(os.path.abspath(args.tile_netlist), tile_netlist)
        for netlist in (chip_netlist, tile_netlist):
            with open(netlist) as file:
                used = set(re.findall(r"^\s*(sg13g2_\w+)\s", file.read(), flags=re.M))
            if used & set(unmodelled):
                fail(f"{netlist} uses flip-flops without a nonblocking model: {sorted(used & set(unmodelled))}")
        bind = os.path.join(work, "latency_bind.sv")
        write_netlist_bind(bind, chip_netlist, tile_netlist)
        sources = [chip_netlist, tile_netlist] + bench_files + [bind] + models
        defines = ["LATENCY_NETLIST"]
    for source in sources:
        need_file(source, "source")
    executable = build(args.view, work, sources, defines)

    # Runs with one assertion late, four at a time
    if args.shift:
        names = ASSERTIONS if "all" in args.shift else args.shift
        unknown = [name for name in names if name not in ASSERTIONS]
        if unknown:
            fail(f"unknown assertions {unknown}")
        with concurrent.futures.ThreadPoolExecutor(max_workers=THREADS) as pool:
            jobs = {name: pool.submit(run, executable, os.path.join(work, f"shift_{name}.log"),
                                      [f"+latency_shift={name}"], args.timeout) for name in names}
            caught = [judge_shift(args.view, name, *jobs[name].result()) for name in names]
        say(f"{args.view}: {sum(caught)} of {len(names)} assertions failed on their late event")
        if all(caught):
            say("PASS")
            return
        fail(f"{args.view}: {len(names) - sum(caught)} assertions missed their late event")

    # The plain workload run
    status, text, seconds = run(executable, os.path.join(work, "workload.log"), [], args.timeout)
    passed = judge(args.view, status, text, seconds)
    if args.reference:
        passed = compare(args.view, text, os.path.abspath(args.reference)) and passed
    if not passed:
        fail(f"{args.view}: the workload run failed, see {os.path.join(work, 'workload.log')}")
    say("PASS")


if __name__ == "__main__":
    main()
