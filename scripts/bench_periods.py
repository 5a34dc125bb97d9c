#!/usr/bin/env python3
"""Runs every run of the top-level bench at several clock periods and checks that each keeps its cycles.

Each run must pass at every period, print the same port traffic cycle by cycle (+trace) and the same FIGURE counts
of cycles, and print its FIGURE times in ns as the same number of cycles of the period that it ran at. The last
shows that the bench applies the period argument, which the first two can't.

Usage: bench_periods.py [--design FILE] [--periods NS NS ...] [--work DIR]
       bench_periods.py --bad-input ...   the bench with its clock fixed at 889 ps; must fail
"""

import argparse
import json
import re
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
MODELS = ["tb/models/fakeram7_128x64.sv", "tb/models/ICGx1_ASAP7_75t_L.sv"]
JOBS = 8

# The bad input puts back the fixed generator that the bench had before it read the period.
BAD_CHANGES = [("#(low_ps * 1ps);", "#445ps;"), ("#(high_ps * 1ps);", "#444ps;")]

FIGURE = re.compile(r"^FIGURE (\S+) (\S+)$")


def fail(message):
    print(f"FAIL: bench_periods: {message}")
    sys.exit(1)


def run_name(plusargs):
    return ",".join(word.lstrip("+") for word in plusargs.split())


def build(sources, work):
    binary = work / "obj" / bench["top"]
    binary.unlink(missing_ok=True)
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-j", str(JOBS), "--timescale",
               bench.get("timescale") or "1ns/1ps", "--top-module", bench["top"], "-Mdir", str(work / "obj"),
               "-o", bench["top"]]
    command += [f"-I{folder}" for folder in (design.get("inc") or []) + (bench.get("inc") or [])]
    result = subprocess.run(command + sources, cwd=ROOT, capture_output=True, text=True)
    (work / "build.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0 or not binary.is_file():
        fail(f"Verilator could not build the bench (exit {result.returncode}, {work / 'build.log'})")
    return binary


def run(binary, plusargs, period_ns, logs):
    name = run_name(plusargs)
    command = [str(binary)] + plusargs.split() + ["+trace", f"+period_ns={period_ns}"]
    try:
        result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=seconds)
    except subprocess.TimeoutExpired:
        return {"name": name, "period": period_ns, "verdict": f"ran past {seconds} s"}
    log = result.stdout + result.stderr
    (logs / f"{name}_{period_ns}.log").write_text(log)
    lines = [line for line in log.splitlines() if line.strip() and not line.startswith("- ")]
    if any("BENCH FAIL" in line for line in lines) or result.returncode != 0:
        verdict = next((line for line in lines if "BENCH FAIL" in line), f"exit {result.returncode}")
    elif not lines or lines[-1].strip() != "BENCH PASS":
        verdict = "no BENCH PASS at the end"
    else:
        verdict = "PASS"
    trace = [line for line in lines if line.startswith("trace ")]
    figures = {}
    for line in lines:
        match = FIGURE.match(line.strip())
        if match:
            figures[match.group(1)] = float(match.group(2))
    last_cycle = int(trace[-1].split()[1]) if trace else None
    return {"name": name, "period": period_ns, "verdict": verdict, "trace": trace, "figures": figures,
            "last_cycle": last_cycle}


parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
parser.add_argument("--design", default="designs/fft_engine_1g2.json", help="design description")
parser.add_argument("--periods", nargs="+", type=float, default=[0.889, 0.833], help="core_clk periods in ns")
parser.add_argument("--work", default="build/bench_periods", help="work folder")
parser.add_argument("--bad-input", action="store_true", help="a bench copy with core_clk fixed at 889 ps")
arguments = parser.parse_args()
started = time.monotonic()

if len(arguments.periods) < 2:
    fail("give at least two periods to compare")
description = ROOT / arguments.design
if not description.is_file():
    fail(f"no design description {arguments.design}")
design = json.loads(description.read_text())
bench = design.get("bench") or {}
if not bench.get("top") or not bench.get("files") or not bench.get("plusargs"):
    fail(f"{arguments.design} names no bench top, files or plusargs")
for source in design["files"] + MODELS + bench["files"]:
    if not (ROOT / source).is_file():
        fail(f"missing {source}")
if shutil.which("verilator") is None:
    fail("verilator is not installed")
seconds = 10 * (bench.get("seconds") or 60)

work = ROOT / arguments.work / Path(arguments.design).stem
bench_files = list(bench["files"])
if arguments.bad_input:
    work = work / "bad_input"
    copy_folder = work / "copy"
    shutil.rmtree(copy_folder, ignore_errors=True)
    for index, source in enumerate(bench_files):
        text = (ROOT / source).read_text()
        if all(text.count(old) == 1 for old, _ in BAD_CHANGES):
            for old, new in BAD_CHANGES:
                text = text.replace(old, new)
            copy = copy_folder / Path(source).name
            copy.parent.mkdir(parents=True, exist_ok=True)
            copy.write_text(text)
            bench_files[index] = str(copy)
            print(f"bad input: {source} with core_clk fixed at 445 and 444 ps, in {copy}")
            break
    else:
        fail("bad input: no bench file holds the clock generator's two delays once each")
work.mkdir(parents=True, exist_ok=True)
logs = work / "logs"
logs.mkdir(exist_ok=True)

binary = build(design["files"] + MODELS + bench_files, work)
with ThreadPoolExecutor(max_workers=JOBS) as pool:
    futures = {(plusargs, period): pool.submit(run, binary, plusargs, period, logs)
               for plusargs in bench["plusargs"] for period in arguments.periods}
    results = {key: future.result() for key, future in futures.items()}

# each run against itself at the first period
problems = []
header = f"{'run':<18}" + "".join(f"{f'{period:.3f} ns':>14}" for period in arguments.periods) + "  cycle figures"
print(f"{arguments.design}: {len(bench['plusargs'])} runs at {len(arguments.periods)} periods, "
      "last traced cycle of each")
print(header)
for plusargs in bench["plusargs"]:
    runs = [results[(plusargs, period)] for period in arguments.periods]
    name = runs[0]["name"]
    for each in runs:
        if each["verdict"] != "PASS":
            problems.append(f"{name} at {each['period']} ns: {each['verdict']}")
    if any(each["verdict"].startswith("ran past") for each in runs):
        continue
    first = runs[0]
    cycle_figures = {key: value for key, value in first["figures"].items() if key.endswith("cycles")}
    for each in runs[1:]:
        if each["trace"] != first["trace"]:
            differ = next((index for index, (a, b) in enumerate(zip(first["trace"], each["trace"])) if a != b),
                          min(len(first["trace"]), len(each["trace"])))
            problems.append(f"{name}: the port traffic at {each['period']} ns differs from {first['period']} ns "
                            f"from trace line {differ + 1}")
        for key in sorted(set(first["figures"]) | set(each["figures"])):
            if key not in first["figures"] or key not in each["figures"]:
                problems.append(f"{name}: FIGURE {key} printed at one period only")
            elif key.endswith("_ns"):
                first_cycles = first["figures"][key] / first["period"]
                each_cycles = each["figures"][key] / each["period"]
                if abs(first_cycles - each_cycles) > 0.01:
                    problems.append(f"{name}: FIGURE {key} is {first_cycles:.2f} cycles at {first['period']} ns "
                                    f"and {each_cycles:.2f} at {each['period']} ns")
            elif first["figures"][key] != each["figures"][key]:
                problems.append(f"{name}: FIGURE {key} is {first['figures'][key]:g} at {first['period']} ns and "
                                f"{each['figures'][key]:g} at {each['period']} ns")
    cells = "".join(f"{str(each['last_cycle']):>14}" for each in runs)
    figures_text = ", ".join(f"{key} {value:g}" for key, value in cycle_figures.items())
    print(f"{name:<18}{cells}  {figures_text}")

elapsed = time.monotonic() - started
if problems:
    fail(f"{len(problems)} differences: " + "; ".join(problems[:8]))
print(f"PASS: bench_periods: {len(bench['plusargs'])} runs pass at {', '.join(f'{p:g}' for p in arguments.periods)} ns "
      f"with the same port traffic and cycle figures, and their ns figures scale with the period ({elapsed:.0f} s)")
