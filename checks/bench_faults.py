#!/usr/bin/env python3
# One-line faults that the bench must catch

# Each case applies one edit to a copy of the RTL, builds the sign-off bench
# on it and runs the one run named for it, which must end with its own
# BENCH FAIL verdict. A run that passes, hangs past the time limit, crashes
# or prints no verdict fails the check. A build is kept, in a folder named
# after the hash of what it is built from, and used again while that hash and
# the build command are unchanged.

import argparse
import hashlib
import json
import pathlib
import shutil
import subprocess
import sys

parser = argparse.ArgumentParser()
parser.add_argument("cases")
parser.add_argument("--rtl", default="rtl")
parser.add_argument("--out", required=True)
parser.add_argument("--threads", type=int, default=4)
parser.add_argument("--seconds", type=int, default=300)
options = parser.parse_args()
out = pathlib.Path(options.out)

design = json.loads(pathlib.Path("design.json").read_text())
rtl_names = [pathlib.Path(name).name for name in design["files"]]
bench = design["bench"]
period_ns = design["clocks"][0]["period_ns"]
MODELS = ["tb/models/asap7_cells.sv", "tb/models/fakeram_256x64.sv", "tb/models/fakeram_256x128.sv"]
KEYS = {"name", "file", "old", "new", "run", "seen"}


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


# Read the RTL and apply the case's edit, which must match exactly once
def copy_rtl(case):
    sources = {}
    for name in rtl_names:
        path = pathlib.Path(options.rtl) / name
        if not path.is_file():
            fail(f"no {path}")
        sources[name] = path.read_text()
    if case["file"] not in sources:
        fail(f"case {case['name']}: {case['file']} is not an RTL file of design.json")
    text = sources[case["file"]]
    count = text.count(case["old"])
    if count != 1:
        fail(f"case {case['name']}: the text to edit appears {count} times in {case['file']}: {case['old'].strip()}")
    line = text[:text.index(case["old"])].count("\n") + 1
    sources[case["file"]] = text.replace(case["old"], case["new"])
    print(f"case {case['name']}: {case['file']} line {line}: '{case['old'].strip()}' -> '{case['new'].strip()}'")
    return sources


def build(case, sources):
    digest = hashlib.sha256()
    for name in rtl_names:
        digest.update(sources[name].encode())
    for name in MODELS + bench["files"]:
        digest.update(pathlib.Path(name).read_bytes())
    folder = out / f"build_{digest.hexdigest()[:16]}"
    command = ["verilator", "--binary", "--timing", "--timescale", bench.get("timescale", "1ns/1ps"),
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT",
               "-j", str(options.threads), "--build-jobs", str(options.threads),
               "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0",
               "--top-module", bench["top"], "--Mdir", str(folder / "obj"), "-o", "bench",
               *MODELS, *[str(folder / "rtl" / name) for name in rtl_names], *bench["files"]]
    digest.update(json.dumps(command).encode())
    digest = digest.hexdigest()
    simulator = folder / "obj" / "bench"
    stamp = folder / "sources.sha256"
    if simulator.is_file() and stamp.is_file() and stamp.read_text() == digest:
        print(f"case {case['name']}: the bench in {folder} was built from the same sources")
        return simulator
    shutil.rmtree(folder, ignore_errors=True)
    (folder / "rtl").mkdir(parents=True)
    for name in rtl_names:
        (folder / "rtl" / name).write_text(sources[name])
    print(f"case {case['name']}: building the bench in {folder}", flush=True)
    log = folder / "verilator.log"
    with log.open("w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not simulator.is_file():
        print("".join(log.read_text().splitlines(keepends=True)[-20:]))
        fail(f"case {case['name']}: the bench did not build (see {log})")
    stamp.write_text(digest)
    return simulator


# Run the case's run, and return what it missed or None when it failed as it must
def run(case, simulator):
    log = out / f"{case['name']}.log"
    try:
        result = subprocess.run([str(simulator), *case["run"].split(), f"+period_ns={period_ns}"],
                                capture_output=True, text=True, timeout=options.seconds)
    except subprocess.TimeoutExpired:
        return f"the run {case['run']} ran past {options.seconds} s"
    log.write_text(result.stdout + result.stderr)
    lines = result.stdout.splitlines()
    verdicts = [line for line in lines if line.startswith("BENCH FAIL") or line == "BENCH PASS"]
    if not verdicts:
        return f"the run {case['run']} ended with no bench verdict, exit status {result.returncode} (see {log})"
    if verdicts[-1] == "BENCH PASS":
        return f"the run {case['run']} passed with the fault in place (see {log})"
    errors = [line for line in lines if line.startswith("BENCH FAIL") and ":" in line]
    print(f"case {case['name']}: caught by {case['run']}: {errors[0] if errors else verdicts[-1]}")
    return None


try:
    cases = json.loads(pathlib.Path(options.cases).read_text())
except (OSError, ValueError) as error:
    fail(f"cannot read {options.cases}: {error}")
if not isinstance(cases, list) or not cases:
    fail(f"{options.cases} lists no case")
for case in cases:
    if not isinstance(case, dict) or set(case) != KEYS:
        fail(f"a case in {options.cases} does not have exactly the keys {sorted(KEYS)}: {case}")
    if case["run"] not in bench["plusargs"]:
        fail(f"case {case['name']}: {case['run']} is not a run of the sign-off bench")

missed = []
for case in cases:
    simulator = build(case, copy_rtl(case))
    problem = run(case, simulator)
    if problem:
        print(f"MISSED {case['name']}: {problem}")
        missed.append(case["name"])
if missed:
    fail(f"{len(missed)} of {len(cases)} faults pass the bench: {', '.join(missed)}")
print(f"PASS: each of the {len(cases)} listed one-line faults fails the run named for it")
