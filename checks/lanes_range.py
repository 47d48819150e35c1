#!/usr/bin/env python3
# Sustained rate across the lane range

import argparse
import json
import pathlib
import re
import shutil
import subprocess
import sys
import tomllib

LANES_PARAMETER = re.compile(r"^(\s*parameter int LANES = )\d+$", re.MULTILINE)
FIGURE = re.compile(r"^FIGURE (\w+) (\d+)$", re.MULTILINE)

parser = argparse.ArgumentParser()
parser.add_argument("action", choices=["build", "run"])
parser.add_argument("lanes", type=int, nargs="+")
parser.add_argument("--rtl", default="rtl")
parser.add_argument("--out", required=True)
parser.add_argument("--threads", type=int, default=4)
parser.add_argument("--limit", type=int, help="in place of the locked goal")
parser.add_argument("--seconds", type=int, default=120)
options = parser.parse_args()
out = pathlib.Path(options.out)


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


# Read the sources and the clock from the design description
design = json.loads(pathlib.Path("design.json").read_text())
rtl_names = [pathlib.Path(name).name for name in design["files"]]
bench = design["bench"]
period_ns = design["clocks"][0]["period_ns"]
models = ["tb/models/asap7_cells.sv", "tb/models/fakeram_256x64.sv", "tb/models/fakeram_256x128.sv"]


# Copy the RTL with another default lane count, and build the bench on it
def build(lanes):
    folder = out / f"lanes_{lanes}"
    rtl = folder / "rtl"
    shutil.rmtree(folder, ignore_errors=True)
    rtl.mkdir(parents=True)
    for name in rtl_names:
        source = pathlib.Path(options.rtl) / name
        if not source.is_file():
            fail(f"no {source}")
        shutil.copy(source, rtl / name)
    top = rtl / f"{design['top']}.sv"
    text, count = LANES_PARAMETER.subn(rf"\g<1>{lanes}", top.read_text())
    if count != 1:
        fail(f"'parameter int LANES = N' appears {count} times in {top.name}")
    top.write_text(text)

    print(f"Building the bench at LANES = {lanes} in {folder}", flush=True)
    command = ["verilator", "--binary", "--timing", "--timescale", bench.get("timescale", "1ns/1ps"),
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT",
               "-j", str(options.threads), "--build-jobs", str(options.threads),
               "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0",
               "--top-module", bench["top"], "--Mdir", str(folder / "obj"), "-o", "bench",
               *models, *[str(rtl / name) for name in rtl_names], *bench["files"]]
    log = folder / "verilator.log"
    with log.open("w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        print("".join(log.read_text().splitlines(keepends=True)[-20:]))
        fail(f"the bench did not build at LANES = {lanes} (see {log})")


# Run the workload and read its figures
def run(lanes, limit):
    simulator = out / f"lanes_{lanes}" / "obj" / "bench"
    if not simulator.is_file():
        return f"no simulator {simulator}"
    print(f"Running the workload at LANES = {lanes}", flush=True)
    try:
        result = subprocess.run([str(simulator), "+test=workload", f"+period_ns={period_ns}"],
                                capture_output=True, text=True, timeout=options.seconds)
    except subprocess.TimeoutExpired:
        return f"the workload ran past {options.seconds} s"
    (out / f"lanes_{lanes}" / "workload.log").write_text(result.stdout + result.stderr)
    lines = result.stdout.splitlines()
    if result.returncode != 0 or "BENCH PASS" not in lines or any(line.startswith("BENCH FAIL") for line in lines):
        failures = [line for line in lines if line.startswith("BENCH FAIL")][:3]
        return "the workload did not pass: " + ("; ".join(failures) or f"exit status {result.returncode}")
    figures = {name: int(value) for name, value in FIGURE.findall(result.stdout)}
    if "segment_cycles" not in figures or "lanes" not in figures:
        return "the workload printed no segment_cycles or lanes figure"
    if figures["lanes"] != lanes:
        return f"CAP reads {figures['lanes']} lanes"
    product = figures["segment_cycles"] * lanes
    print(f"LANES = {lanes}: segment_cycles {figures['segment_cycles']}, times lanes {product} (limit {limit})")
    if product > limit:
        return f"segment_cycles x lanes = {product} is over {limit}"
    return None


if options.action == "build":
    for lanes in options.lanes:
        build(lanes)
    sys.exit(0)

# Take the limit from the locked goal
limit = options.limit
if limit is None:
    limits = tomllib.loads(pathlib.Path("signoff/pcu.limits.toml").read_text())
    goals = [goal for goal in limits.get("goal", []) if goal.get("figure") == "segment_lane_cycles"]
    if len(goals) != 1 or "max" not in goals[0]:
        fail("no segment_lane_cycles goal with a max in signoff/pcu.limits.toml")
    limit = int(goals[0]["max"])

problems = []
for lanes in options.lanes:
    problem = run(lanes, limit)
    if problem:
        print(f"FAIL lanes {lanes}: {problem}")
        problems.append(lanes)
if problems:
    fail(f"{len(problems)} of {len(options.lanes)} lane settings miss the rate")
print(f"PASS: segment_cycles x lanes is at most {limit} at LANES = {', '.join(map(str, options.lanes))}")
