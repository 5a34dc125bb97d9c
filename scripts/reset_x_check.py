#!/usr/bin/env python3
"""Four-state check in Icarus that no control output of fft_engine is unknown after reset."""

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BENCH = "tests/reset_x_tb.sv"
MODELS = ["fakeram7_128x64.sv", "ICGx1_ASAP7_75t_L.sv"]
SECONDS = 300

DATA_BUSES = {"result_out_tdata", "exch_out_data", "exch_out_head", "axil_rdata"}
CONTROL_OUTPUTS = [
    "scan_out",
    "brick_in_tready",
    "result_out_tvalid",
    "result_out_tlast",
    "exch_out_valid",
    "exch_in_credit",
    "exch_ready",
    "axil_awready",
    "axil_wready",
    "axil_bvalid",
    "axil_bresp",
    "axil_arready",
    "axil_rvalid",
    "axil_rresp",
]


def fail(message):
    print(f"FAIL: reset_x_check: {message}")
    sys.exit(1)


# Paths inside the project are shown from its root, as the design description lists them.
def shown(path):
    path = Path(os.path.abspath(path))
    return str(path.relative_to(ROOT)) if path.is_relative_to(ROOT) else str(path)


def folder_of(files):
    return Path(os.path.commonpath([str(Path(name).parent) for name in files]))


def output_ports(top_file):
    text = re.sub(r"//.*", "", top_file.read_text())
    return re.findall(r"\boutput\s+(?:logic|wire|reg)?\s*(?:\[[^\]]*\]\s*)?(\w+)", text)


parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--skip-reset", action="store_true",
                    help="never assert either reset (a case that must fail)")
parser.add_argument("--design", type=Path, default=ROOT / "designs/fft_engine_1g2.json",
                    help="design description, whose files are named from the project root (default designs/fft_engine_1g2.json)")
parser.add_argument("--work", type=Path, default=ROOT / "build" / "reset_x",
                    help="work folder (default build/reset_x)")
arguments = parser.parse_args()
work = Path(os.path.abspath(arguments.work))

# sources
# The cell models come from the models folder in the bench folder of the design description.
if not arguments.design.is_file():
    fail(f"no design description {arguments.design}")
design = json.loads(arguments.design.read_text())
top = design["top"]
models = [str(folder_of(design["bench"]["files"]) / "models" / name) for name in MODELS]
sources = design["files"] + models + [BENCH]
for source in sources:
    if not (ROOT / source).is_file():
        fail(f"missing {source}")
print(f"read {shown(arguments.design)}: top {top}, {len(design['files'])} RTL files")

# control outputs against the top's ports
top_file = next((ROOT / f for f in design["files"] if Path(f).stem == top), None)
if top_file is None:
    fail(f"no file for the top {top} in {shown(arguments.design)}")
outputs = output_ports(top_file)
print(f"read {top_file.relative_to(ROOT)}: {len(outputs)} output ports")
expected = set(outputs) - DATA_BUSES
if expected != set(CONTROL_OUTPUTS):
    fail(f"control outputs differ from the top's ports: not listed {sorted(expected - set(CONTROL_OUTPUTS))}, "
         f"not ports {sorted(set(CONTROL_OUTPUTS) - expected)}")
print(f"control outputs ({len(CONTROL_OUTPUTS)}): {' '.join(CONTROL_OUTPUTS)}")

# compile
for tool in ("iverilog", "vvp"):
    if shutil.which(tool) is None:
        fail(f"{tool} is not installed")
work.mkdir(parents=True, exist_ok=True)
image = shown(work / "reset_x.vvp")
# Icarus cannot elaborate the sequencer's assertion, which compares the two copies of the pair states as whole
# arrays, and this check judges no assertion, so assertions are left out of the build.
compile_command = ["iverilog", "-g2012", "-gno-assertions", "-o", image, "-s", "reset_x_tb"] + sources
print("compile:", " ".join(compile_command))
result = subprocess.run(compile_command, cwd=ROOT, capture_output=True, text=True)
(work / "compile.log").write_text(result.stdout + result.stderr)
if result.returncode != 0:
    errors = [line for line in (result.stdout + result.stderr).splitlines()
              if "error" in line.lower() or "sorry:" in line and "constant selects" not in line]
    for line in errors[:20]:
        print("  " + line)
    fail(f"iverilog could not build the bench ({len(errors)} error lines, {shown(work / 'compile.log')})")

# simulate
run_command = ["vvp", "-n", image] + (["+skip_reset"] if arguments.skip_reset else [])
print("run:", " ".join(run_command))
try:
    result = subprocess.run(run_command, cwd=ROOT, capture_output=True, text=True, timeout=SECONDS)
except subprocess.TimeoutExpired:
    fail(f"the simulation ran past {SECONDS} s")
log = result.stdout + result.stderr
(work / "run.log").write_text(log)

# read the bench's lines
known = {}
summary = None
assertion_times = []
for line in log.splitlines():
    match = re.match(r"OUTPUT (\w+) (known|unknown) in", line)
    if match:
        known[match.group(1)] = match.group(2) == "known"
        print("  " + line)
    elif line.startswith("CHECKED"):
        summary = line
        print("  " + line)
    elif line.startswith("resets "):
        print("  " + line)
    elif re.match(r"\s+Time: (\d+)", line):
        assertion_times.append(int(line.split()[1]))

if result.returncode != 0 or summary is None:
    fail(f"the simulation did not finish (exit {result.returncode}, {shown(work / 'run.log')})")
missing = [name for name in CONTROL_OUTPUTS if name not in known]
if missing:
    fail(f"the bench gave no result for {' '.join(missing)}")
if assertion_times:
    print(f"note: {len(assertion_times)} assertion messages from the RTL, the last at {max(assertion_times)} ps, "
          f"not judged here ({shown(work / 'run.log')})")

unknown = [name for name in CONTROL_OUTPUTS if not known[name]]
if unknown:
    fail(f"{len(unknown)} of {len(CONTROL_OUTPUTS)} control outputs unknown after reset: {' '.join(unknown)}")
print(f"PASS: reset_x_check: all {len(CONTROL_OUTPUTS)} control outputs known after reset")
