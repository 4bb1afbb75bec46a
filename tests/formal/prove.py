#!/usr/bin/env python3
# Mutant equivalence proofs
# Usage: tests/formal/prove.py --work DIR [--fault] [NAME ...]
import argparse
import pathlib
import re
import subprocess
import sys
import time
import tomllib

ROOT = pathlib.Path(__file__).resolve().parents[2]
HERE = pathlib.Path(__file__).resolve().parent
ABC_SCRIPT = "read_aiger proof.aig; strash; &get; &scorr; &put; dprove"
ABC_SECONDS = 1200


def run(command, log, cwd, seconds):
    with open(log, "w") as file:
        try:
            result = subprocess.run(command, cwd=cwd, stdout=file, stderr=subprocess.STDOUT, timeout=seconds)
        except subprocess.TimeoutExpired:
            return None
    return result.returncode


def verdict(text):
    if re.search(r"Networks are not equivalent|was asserted in frame|Property DISPROVED|^SATISFIABLE", text, re.M):
        return "disproved"
    if re.search(r"Networks are equivalent|Property proved|^UNSATISFIABLE", text, re.M):
        return "proved"
    return "undecided"


def prove(name, proof, work, fault):
    variant = "fault" if fault else "proof"
    folder = work / name / variant
    folder.mkdir(parents=True, exist_ok=True)
    files = [str(ROOT / path) for path in proof["files"]]

    # Write the mutated copies
    for copy in proof["fault" if fault else "mutated"]:
        source = ROOT / copy["source"]
        target = folder / (source.stem + ("_mutant" if copy["module"] else "") + source.suffix)
        command = [sys.executable, str(HERE / "mutate.py"), str(source), str(target)]
        if copy["module"]:
            command += ["--rename", copy["module"]]
        else:
            files.remove(str(source))
        for line, old, new in copy["edits"]:
            command += ["--edit", str(line), old, new]
        log = folder / f"mutate_{source.stem}.log"
        if run(command, log, folder, 60) != 0:
            return "error", log.read_text().strip()
        files.insert(len(files) - 1, str(target))

    # Elaborate the harness, then build the single-clock model and its AIG
    parameters = " ".join(f"-G {key}={value}" for key, value in proof.get("parameters", {}).items())
    (folder / "design.ys").write_text("\n".join([
        f"read_slang --ignore-assertions {parameters} --top {proof['top']} {' '.join(files)}",
        f"hierarchy -top {proof['top']}",
        "proc", "flatten", "memory", "opt -nodffe -nosdff", "opt_clean",
        "write_json model.json", ""]))
    (folder / "aiger.ys").write_text("\n".join([
        "read_json proof.json",
        f"hierarchy -top {proof['top']}",
        "async2sync", "opt -fast", "techmap", "opt -fast", "setundef -zero", "dffunmap", "aigmap", "opt_clean",
        "stat", "write_aiger -zinit proof.aig", ""]))
    steps = [
        (["yosys", "-q", "-l", "design.log", "design.ys"], "design.log"),
        ([sys.executable, str(HERE / "proof_model.py"), "model.json", "proof.json"]
         + (["--reset-once", proof["reset_once"]] if "reset_once" in proof else []), "model.log"),
        (["yosys", "-q", "-l", "aiger.log", "aiger.ys"], "aiger.log"),
    ]
    for command, log in steps:
        if run(command, folder / f"{log}.out", folder, 600) != 0:
            return "error", f"{command[0]} failed, see {folder / log}"

    # Prove
    script = proof.get("abc", ABC_SCRIPT)
    (folder / "abc.cmd").write_text(f"yosys-abc -c '{script}'\n")
    code = run(["yosys-abc", "-c", script], folder / "abc.log", folder, ABC_SECONDS)
    text = (folder / "abc.log").read_text()
    if code is None:
        return "undecided", f"time-out after {ABC_SECONDS} s"
    if code != 0:
        return "error", f"yosys-abc returned {code}, see {folder / 'abc.log'}"
    lines = [line.strip() for line in text.splitlines() if re.search(r"equivalent|asserted|UNDECIDED|Property|SATISFIABLE", line)]
    result = verdict(text)
    if result == "proved" and proof.get("require", "") not in text:
        return "undecided", f"'{proof['require']}' missing from {folder / 'abc.log'}"
    return result, lines[-1] if lines else "no verdict line"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", required=True, type=pathlib.Path)
    parser.add_argument("--fault", action="store_true", help="run each proof's fault instead")
    parser.add_argument("names", nargs="*")
    args = parser.parse_args()

    with open(HERE / "proofs.toml", "rb") as file:
        proofs = tomllib.load(file)
    names = args.names or list(proofs)
    unknown = [name for name in names if name not in proofs]
    if unknown:
        sys.exit(f"formal: no proof named {', '.join(unknown)}")

    # Pass only if every proof shows that its bad output never rises, or every fault that it does
    expected = "disproved" if args.fault else "proved"
    failed = []
    for name in names:
        label = f"{name} fault" if args.fault else name
        print(f"formal: {label}: {proofs[name]['fault_change' if args.fault else 'mutant']}", flush=True)
        start = time.time()
        result, detail = prove(name, proofs[name], args.work.resolve(), args.fault)
        print(f"formal: {label}: {result} in {time.time() - start:.0f} s ({detail})", flush=True)
        if result != expected:
            failed.append(name)

    if failed:
        print(f"formal: FAIL ({', '.join(failed)} not {expected})")
        sys.exit(1)
    print(f"formal: PASS ({len(names)} {'faults disproved' if args.fault else 'proofs proved'})")


if __name__ == "__main__":
    main()
