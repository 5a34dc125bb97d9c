#!/usr/bin/env python3
"""Every run of the top-level bench, built by Verilator with the RTL's immediate assertions compiled in."""

import argparse
import json
import re
import resource
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
MODELS = ["tb/models/fakeram7_128x64.sv", "tb/models/ICGx1_ASAP7_75t_L.sv"]
JOBS = 4
UNITS_NS = {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3, "fs": 1e-6}

# The bad input removes the sequencer's wait at a stage turn, so the first reads of a stage meet the last writes
# of the stage before on the same single-port macro.
BAD_FILE = "rtl/fft_sequencer.sv"
BAD_TEXT = "assign turn_wait = stage_first && (pipe_busy || issue_valid);"
BAD_CHANGE = "assign turn_wait = 1'b0;"
BAD_TESTS = ["+test=inverse"]

ASSERTION = re.compile(r"(?:\[(?P<time>\d+)\]\s*)?%\w+: (?P<file>[^:\s]+):(?P<line>\d+): "
                       r"Assertion failed in (?P<scope>\S+?):? (?P<message>.*)")


def fail(message):
    print(f"FAIL: bench_assertions: {message}")
    sys.exit(1)


def run_name(plusargs):
    return ",".join(word.lstrip("+") for word in plusargs.split())


# Verilator names only the file of a failed assertion, so it is found among the sources by name.
def project_path(file_name):
    matches = [source for source in rtl + MODELS + bench["files"] if Path(source).name == Path(file_name).name]
    return matches[0] if len(matches) == 1 else file_name


def build(sources, work):
    binary = work / "obj" / bench["top"]
    binary.unlink(missing_ok=True)
    command = ["verilator", "--binary", "--timing", "--assert", "-Wno-fatal", "-j", str(JOBS),
               "--timescale", timescale,
               "--top-module", bench["top"], "-Mdir", str(work / "obj"), "-o", bench["top"]]
    for folder in design.get("inc") or []:
        command.append(f"-I{folder}")
    for folder in bench.get("inc") or []:
        command.append(f"-I{folder}")
    for defines in (design.get("defines"), bench.get("defines")):
        if isinstance(defines, dict):
            command += [f"+define+{name}={value}" for name, value in defines.items()]
        elif defines:
            command += [f"+define+{define}" for define in defines]
    print("build:", " ".join(command), f"and {len(sources)} source files")
    command += sources

    started = time.monotonic()
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    log = result.stdout + result.stderr
    (work / "build.log").write_text(log)
    if result.returncode != 0 or not binary.is_file():
        for line in [line for line in log.splitlines() if line.startswith("%Error")][:10]:
            print("  " + line)
        fail(f"Verilator could not build the bench (exit {result.returncode}, {work / 'build.log'})")
    warnings = sum(1 for line in log.splitlines() if line.startswith("%Warning"))
    print(f"built {bench['top']} in {time.monotonic() - started:.0f} s ({warnings} warning lines in build.log)")
    return binary


def run_test(binary, plusargs, logs, seconds):
    name = run_name(plusargs)
    command = [str(binary)] + plusargs.split() + [f"+period_ns={period_ns}"]
    started = time.monotonic()
    try:
        result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=seconds)
    except subprocess.TimeoutExpired as timeout:
        output = timeout.stdout or b""
        (logs / f"{name}.log").write_bytes(output if isinstance(output, bytes) else output.encode())
        return name, "FAIL", f"ran past the time-out of {seconds} s", None, seconds
    elapsed = time.monotonic() - started
    log = result.stdout + result.stderr
    (logs / f"{name}.log").write_text(log)
    lines = log.splitlines()

    # assertions first, since they stop the run
    for line in lines:
        match = ASSERTION.search(line)
        if match:
            where = f"{project_path(match.group('file'))}:{match.group('line')}"
            at = f"{int(match.group('time')) * precision_ns:.3f} ns" if match.group("time") else "an unknown time"
            message = match.group("message").strip()
            fired = {"where": where, "at": at, "message": message}
            return name, "FAIL", f"assertion {where} fired at {at} in {match.group('scope')}: {message}", fired, elapsed

    bench_lines = [line for line in lines if line.strip() and not line.startswith("- ")]
    failures = [line for line in bench_lines if "BENCH FAIL" in line]
    errors = [line for line in bench_lines if line.startswith(("%Error", "%Fatal"))]
    if result.returncode < 0:
        return name, "FAIL", f"crashed (signal {-result.returncode})", None, elapsed
    if failures:
        return name, "FAIL", failures[0].strip(), None, elapsed
    if errors:
        return name, "FAIL", errors[0].strip(), None, elapsed
    if result.returncode != 0:
        return name, "FAIL", f"exit {result.returncode}", None, elapsed
    if not bench_lines or bench_lines[-1].strip() != "BENCH PASS":
        last = bench_lines[-1].strip() if bench_lines else "nothing"
        return name, "FAIL", f"no BENCH PASS at the end (last line: {last})", None, elapsed
    return name, "PASS", "BENCH PASS", None, elapsed


def run_tests(binary, runs, work, seconds):
    logs = work / "logs"
    logs.mkdir(parents=True, exist_ok=True)
    with ThreadPoolExecutor(max_workers=JOBS) as pool:
        futures = [pool.submit(run_test, binary, plusargs, logs, seconds) for plusargs in runs]
        results = []
        for future in futures:
            name, verdict, detail, fired, elapsed = future.result()
            print(f"  {name:<22} {verdict}  {elapsed:6.1f} s  {detail}")
            results.append((name, verdict, detail, fired))
    return results


parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("work", nargs="?", default="build/bench_assertions", help="work folder")
parser.add_argument("--bad-input", action="store_true",
                    help=f"build a copy of the RTL without the stage-turn wait of {BAD_FILE} (a case that must fail)")
arguments = parser.parse_args()
started = time.monotonic()

# design and bench
design = json.loads((ROOT / "designs/fft_engine_1g2.json").read_text())
bench = design.get("bench") or {}
if not bench.get("top") or not bench.get("files") or not bench.get("plusargs"):
    fail("the design description names no bench top, files or plusargs")
rtl = design["files"]
for source in rtl + MODELS + bench["files"]:
    if not (ROOT / source).is_file():
        fail(f"missing {source}")
for folder in bench.get("data") or []:
    if not (ROOT / folder).is_dir():
        fail(f"missing data folder {folder}")
period_ns = design["clocks"][0]["period_ns"]
timescale = bench.get("timescale") or "1ns/1ps"
precision = re.fullmatch(r"\s*\d+\s*[munpf]?s\s*/\s*(\d+)\s*([munpf]?s)\s*", timescale)
if precision is None:
    fail(f"can't read the timescale {timescale}")
precision_ns = int(precision.group(1)) * UNITS_NS[precision.group(2)]
seconds = 10 * (bench.get("seconds") or 60)

assertions = sum(len(re.findall(r"\bassert\s*\(", (ROOT / source).read_text())) for source in rtl)
if assertions == 0:
    fail("the RTL holds no immediate assertion")
print(f"read designs/fft_engine_1g2.json: {len(rtl)} RTL files with {assertions} immediate assertions, bench {bench['top']}, "
      f"{len(bench['plusargs'])} runs")
if shutil.which("verilator") is None:
    fail("verilator is not installed")
version = subprocess.run(["verilator", "--version"], capture_output=True, text=True).stdout.strip()
print(f"{shutil.which('verilator')}: {version}")

# Verilator aborts on a failed assertion, and the runs start in the checkout, so core files are turned off.
resource.setrlimit(resource.RLIMIT_CORE, (0, 0))

work = Path(arguments.work)
if not work.is_absolute():
    work = ROOT / work

# failing case
if arguments.bad_input:
    work = work / "bad_input"
    if BAD_FILE not in rtl:
        fail(f"bad input: {BAD_FILE} is not one of the RTL files")
    copy_folder = work / "copy"
    shutil.rmtree(copy_folder, ignore_errors=True)
    for source in rtl:
        (copy_folder / source).parent.mkdir(parents=True, exist_ok=True)
        shutil.copyfile(ROOT / source, copy_folder / source)
    text = (copy_folder / BAD_FILE).read_text()
    if text.count(BAD_TEXT) != 1:
        fail(f"bad input: '{BAD_TEXT}' found {text.count(BAD_TEXT)} times in {BAD_FILE}, not once")
    (copy_folder / BAD_FILE).write_text(text.replace(BAD_TEXT, BAD_CHANGE))
    print(f"bad input: {BAD_FILE} with '{BAD_CHANGE}' in {copy_folder}")

    sources = [str(copy_folder / source) for source in rtl] + MODELS + bench["files"]
    binary = build(sources, work)
    results = run_tests(binary, BAD_TESTS, work, seconds)
    fired = [(name, assertion) for name, _, _, assertion in results if assertion]
    if fired:
        name, assertion = fired[0]
        fail(f"bad input: assertion {assertion['where']} fired in {name} at {assertion['at']}: "
             f"{assertion['message']}")
    fail("bad input: no assertion fired (" + "; ".join(f"{name} {verdict} {detail}"
                                                       for name, verdict, detail, _ in results) + ")")

# every run on the RTL as it stands
work.mkdir(parents=True, exist_ok=True)
binary = build(rtl + MODELS + bench["files"], work)
results = run_tests(binary, bench["plusargs"], work, seconds)
failed = [(name, detail) for name, verdict, detail, _ in results if verdict != "PASS"]
elapsed = time.monotonic() - started
if failed:
    fail(f"{len(failed)} of {len(results)} runs failed with the assertions on: "
         + "; ".join(f"{name}: {detail}" for name, detail in failed))
print(f"PASS: bench_assertions: {len(results)} of {len(results)} runs pass with the RTL's {assertions} assertions "
      f"compiled in ({elapsed:.0f} s)")
