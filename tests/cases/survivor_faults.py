#!/usr/bin/env python3
# Conditions behind the equivalent mutants

import argparse
import json
import pathlib
import shutil
import subprocess
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--rtl", default="rtl")
parser.add_argument("--out", required=True)
parser.add_argument("--threads", type=int, default=4)
options = parser.parse_args()
out = pathlib.Path(options.out)

design = json.loads(pathlib.Path("design.json").read_text())
rtl_names = [pathlib.Path(name).name for name in design["files"]]
bench = design["bench"]
period_ns = design["clocks"][0]["period_ns"]
MODELS = ["tb/models/asap7_cells.sv", "tb/models/fakeram_256x64.sv", "tb/models/fakeram_256x128.sv"]
PRELOAD_MODELS = ["tb/models/asap7_cells.sv", "tb/models/fakeram_256x64.sv", "tests/cases/fakeram_256x128_preload.sv"]
CHECKER = "tb/pcu_orth_checks.sv"

# Edits that force a trigger: file, text, replacement
INIT_WHILE_ALIVE = ("pcu_sched.sv", " && !init_busy && (alive == 2'b00);", " && !init_busy;")
ARM_DURING_INIT = ("pcu_sched.sv", "(command_code == CODE_ARM) && !init_busy && ", "(command_code == CODE_ARM) && ")
SKIPPED_STAGE = ("pcu_orth.sv",
                 "  assign projection_valid_next = (rst || flush) ? '0 : {projection_valid[PROJECTION_STAGES-2:0], "
                 "projection_issue};\n",
                 "  always_comb begin\n"
                 "    projection_valid_next = (rst || flush) ? '0 : {projection_valid[PROJECTION_STAGES-2:0], "
                 "projection_issue};\n"
                 "    projection_valid_next[RESIDUAL_STAGE] = projection_valid_next[RESIDUAL_STAGE-1];\n"
                 "    projection_valid_next[RESIDUAL_STAGE-1] = 1'b0;\n"
                 "  end\n")

# Case name, edit, memory models, plusargs, expected assertion text
FAULTS = [
    ("norm", None, PRELOAD_MODELS, ["+test=uninitialized", "+basis_preload=77"], "reaches 2^32"),
    ("init_while_alive", INIT_WHILE_ALIVE, MODELS, ["+test=regs"], "basis initialization accepted while sounding"),
    ("arm_during_init", ARM_DURING_INIT, MODELS, ["+test=regs"], "arm accepted while a basis initialization runs"),
    ("skipped_stage", SKIPPED_STAGE, MODELS, ["+test=regs"], "valid without stage"),
]


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


# Copy the RTL, with at most one edit that must match exactly once
def copy_rtl(folder, edit):
    rtl = folder / "rtl"
    rtl.mkdir(parents=True)
    for name in rtl_names:
        shutil.copy(pathlib.Path(options.rtl) / name, rtl / name)
    if edit:
        name, text, replacement = edit
        source = (rtl / name).read_text()
        if source.count(text) != 1:
            fail(f"the text to edit appears {source.count(text)} times in {name}: {text.strip()}")
        (rtl / name).write_text(source.replace(text, replacement))
        print(f"Edited {name}: {text.strip()}")
    return rtl


def build(folder, rtl, models):
    print(f"Building the bench with the pipeline checker in {folder}", flush=True)
    command = ["verilator", "--binary", "--timing", "--timescale", bench.get("timescale", "1ns/1ps"),
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT",
               "-j", str(options.threads), "--build-jobs", str(options.threads),
               "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0",
               "--top-module", bench["top"], "--Mdir", str(folder / "obj"), "-o", "bench",
               *models, *[str(rtl / name) for name in rtl_names], *bench["files"], CHECKER]
    log = folder / "verilator.log"
    with log.open("w") as handle:
        if subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT).returncode != 0:
            print("".join(log.read_text().splitlines(keepends=True)[-20:]))
            fail(f"the bench did not build (see {log})")
    return folder / "obj" / "bench"


def run(simulator, plusargs, log):
    result = subprocess.run([str(simulator), *plusargs, f"+period_ns={period_ns}"], capture_output=True,
                            text=True, timeout=300)
    log.write_text(result.stdout + result.stderr)
    return result, result.stdout + result.stderr


shutil.rmtree(out, ignore_errors=True)

# Run every sign-off run with the pipeline checker bound
folder = out / "clean"
simulator = build(folder, copy_rtl(folder, None), MODELS)
for plusargs in bench["plusargs"]:
    name = plusargs.split()[0].lstrip("+")
    result, text = run(simulator, plusargs.split(), folder / f"{name}.log")
    lines = [line for line in result.stdout.splitlines() if not line.startswith("- ")]
    if result.returncode != 0 or not lines or lines[-1] != "BENCH PASS" or "%Error" in text or "BENCH FAIL" in text:
        fail(f"run {name} did not pass with the checker bound (see {folder / name}.log)")
    print(f"run {name}: pass, no trigger")

# Force each trigger once
for name, edit, models, plusargs, expected in FAULTS:
    folder = out / name
    simulator = build(folder, copy_rtl(folder, edit), models)
    result, text = run(simulator, plusargs, folder / "run.log")
    seen = [line for line in text.splitlines() if expected in line]
    if not seen:
        fail(f"case {name}: no assertion with '{expected}' (see {folder / 'run.log'})")
    print(f"case {name}: {seen[0].strip()}")

print(f"PASS: no run meets a trigger, and each of {len(FAULTS)} forced triggers is caught")
