#!/usr/bin/env python3
"""Unit testbenches of tb/unit, built by Verilator on rtl/ and run, and a hand-made mutant for each."""

import argparse
import os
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
THREADS = 4
BUILD_SECONDS = 600
RUN_SECONDS = 120

# The fft_regs bench builds a whole engine and fft_exch_rx takes nearly as long, so they go first.
BENCHES = ["fft_regs", "fft_exch_rx", "fft_exch_tx", "fft_lane", "fft_stream_in", "fft_stream_out", "fft_twiddle",
           "sram_128x64"]

# A run that must fail, and the line that it must print. Reading and writing one macro in the same cycle fires the
# wrapper's assertion, which shows that the RTL's assertions are compiled in.
FAILING_RUNS = {
    "sram_128x64": ("+collide", "Assertion failed", "read and write of the single port in one cycle"),
}

# bench, file, original text, changed text
MUTANTS = [
    ("fft_regs",
     "rtl/fft_engine.sv",
     "transform_done_flag <= core_rst_sync_n && (transform_finish || (transform_done_flag && "
     "!(transform_done_clear_armed && write_responding)));",
     "transform_done_flag <= core_rst_sync_n && (transform_finish || transform_done_flag) && "
     "!(transform_done_clear_armed && write_responding);"),
    ("fft_regs",
     "rtl/fft_regs.sv",
     "assign transform_done_clear_request = cfg_rst_n & status_write & write_data[12];",
     "assign transform_done_clear_request = cfg_rst_n & status_write & write_data[11];"),
    ("fft_exch_rx",
     "rtl/fft_exch_rx.sv",
     "assign returned[half] = consumed[half] & !accepted[half];",
     "assign returned[half] = 1'b0;"),
    ("fft_exch_tx",
     "rtl/fft_exch_tx.sv",
     "assign overflow[channel] = credit_q[channel] & at_limit[channel];",
     "assign overflow[channel] = credit_q[channel] & at_limit[channel] & !sent_q[channel];"),
    ("fft_lane",
     "rtl/fft_lane.sv",
     "round_up = guard & (sticky_bit | quotient[0]);",
     "round_up = guard & sticky_bit;"),
    ("fft_stream_in",
     "rtl/fft_stream_in.sv",
     "length_error <= pop & (head_last != (beat == 7'd127));",
     "length_error <= pop & head_last & (beat != 7'd127);"),
    ("fft_stream_out",
     "rtl/fft_stream_out.sv",
     "assign issue = issuing & (pending != 3'(DEPTH));",
     "assign issue = issuing;"),
    ("fft_twiddle",
     "rtl/fft_twiddle.sv",
     "5'd11: return 16'd16846;",
     "5'd11: return 16'd16845;"),
    ("sram_128x64",
     "rtl/sram_128x64.sv",
     "assign chip_enable = rd_en | wr_en;",
     "assign chip_enable = rd_en;"),
]

FAILURE_LINE = re.compile(r"^(%Error|%Fatal|%Warning|ERROR|FAIL)")


def fail(message):
    print(f"FAIL: unit_benches: {message}")
    sys.exit(1)


# A make above us may hand its job server down, and the bench builds keep to their own -j.
def tool_environment():
    environment = dict(os.environ)
    for name in ("MAKEFLAGS", "MFLAGS", "MAKELEVEL"):
        environment.pop(name, None)
    return environment


def build(bench, rtl_folder, folder, threads):
    top = f"{bench}_tb"
    shutil.rmtree(folder / "obj", ignore_errors=True)
    folder.mkdir(parents=True, exist_ok=True)
    binary = folder / "obj" / top
    sources = [str(path) for path in sorted(rtl_folder.glob("*.sv"))] + MODELS + [f"tb/unit/{top}.sv"]
    command = ["verilator", "--binary", "--timing", "--assert", "-j", str(threads), "--timescale", "1ns/1ps",
               "--top-module", top, "-Mdir", str(folder / "obj"), "-o", top] + sources

    started = time.monotonic()
    try:
        result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=BUILD_SECONDS,
                                env=tool_environment())
    except subprocess.TimeoutExpired:
        return None, f"build ran past {BUILD_SECONDS} s", time.monotonic() - started
    log = result.stdout + result.stderr
    (folder / "build.log").write_text(" ".join(command) + "\n" + log)
    elapsed = time.monotonic() - started
    if result.returncode != 0 or not binary.is_file():
        messages = [line for line in log.splitlines() if line.startswith(("%Error", "%Warning"))]
        first = messages[0] if messages else f"exit {result.returncode}"
        return None, f"does not build: {first} ({folder / 'build.log'})", elapsed
    return binary, "", elapsed


def run(binary, plusargs, log_path):
    started = time.monotonic()
    try:
        result = subprocess.run([str(binary)] + plusargs, cwd=ROOT, capture_output=True, text=True,
                                timeout=RUN_SECONDS)
    except subprocess.TimeoutExpired as timeout:
        output = timeout.stdout or b""
        log_path.write_bytes(output if isinstance(output, bytes) else output.encode())
        return None, [], RUN_SECONDS
    log = result.stdout + result.stderr
    log_path.write_text(log)
    return result.returncode, log.splitlines(), time.monotonic() - started


def judge(bench, returncode, lines):
    if returncode is None:
        return "FAIL", f"ran past {RUN_SECONDS} s"
    if returncode < 0:
        return "FAIL", f"crashed (signal {-returncode})"
    failures = [line.strip() for line in lines if FAILURE_LINE.match(line)]
    if failures:
        return "FAIL", failures[0]
    if returncode != 0:
        return "FAIL", f"exit {returncode}"
    passes = [line.strip() for line in lines if re.match(rf"PASS {bench}_tb\b", line)]
    if len(passes) != 1:
        return "FAIL", f"{len(passes)} lines 'PASS {bench}_tb', expected one"
    return "PASS", passes[0]


def check_bench(bench, rtl_folder, folder, threads):
    binary, detail, build_seconds = build(bench, rtl_folder, folder, threads)
    if binary is None:
        return "FAIL", detail, build_seconds, 0.0, False
    returncode, lines, run_seconds = run(binary, [], folder / "run.log")
    verdict, detail = judge(bench, returncode, lines)

    # a run that must fail on its own message
    if verdict == "PASS" and bench in FAILING_RUNS and rtl_folder == ROOT / "rtl":
        plusarg, kind, message = FAILING_RUNS[bench]
        returncode, lines, seconds = run(binary, [plusarg], folder / f"{plusarg.lstrip('+')}.log")
        run_seconds += seconds
        fired = any(kind in line and message in line for line in lines)
        if returncode in (None, 0) or not fired:
            return "FAIL", f"{plusarg} did not stop on '{message}'", build_seconds, run_seconds, True
        detail += f"; {plusarg} stops on '{message}'"
    return verdict, detail, build_seconds, run_seconds, True


def check_mutant(index, bench, file, original, changed, work, threads):
    folder = work / "mutants" / f"{index}_{bench}"
    rtl_folder = folder / "rtl"
    shutil.rmtree(rtl_folder, ignore_errors=True)
    rtl_folder.mkdir(parents=True)
    for source in (ROOT / "rtl").glob("*.sv"):
        shutil.copyfile(source, rtl_folder / source.name)
    target = rtl_folder / Path(file).name
    target.write_text(target.read_text().replace(original, changed))
    return check_bench(bench, rtl_folder, folder, threads)


parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--work", default="build/unit_benches", help="work folder")
parser.add_argument("--jobs", type=int, default=4, help="benches built and run side by side, 1 to 4")
parser.add_argument("--mutants", action="store_true", help="also build each bench on its mutants, which must fail")
arguments = parser.parse_args()
started = time.monotonic()

if not 1 <= arguments.jobs <= THREADS:
    fail(f"--jobs {arguments.jobs} is outside 1 to {THREADS}")
threads = THREADS // arguments.jobs
work = Path(arguments.work)
if not work.is_absolute():
    work = ROOT / work
work.mkdir(parents=True, exist_ok=True)

# inputs
if shutil.which("verilator") is None:
    fail("verilator is not installed")
version = subprocess.run(["verilator", "--version"], capture_output=True, text=True).stdout.strip()
if not list((ROOT / "rtl").glob("*.sv")):
    fail("no RTL in rtl/")
for source in MODELS:
    if not (ROOT / source).is_file():
        fail(f"missing {source}")
for bench in BENCHES:
    if not (ROOT / "tb" / "unit" / f"{bench}_tb.sv").is_file():
        fail(f"missing tb/unit/{bench}_tb.sv")
unlisted = sorted(path.name for path in (ROOT / "tb" / "unit").glob("*_tb.sv") if path.name[:-6] not in BENCHES)
if unlisted:
    fail(f"tb/unit holds benches that this script does not run: {', '.join(unlisted)}")

# mutants
problems = []
if arguments.mutants:
    for bench in BENCHES:
        if not any(mutant[0] == bench for mutant in MUTANTS):
            problems.append(f"no mutant for {bench}")
    for bench, file, original, changed in MUTANTS:
        count = (ROOT / file).read_text().count(original) if (ROOT / file).is_file() else 0
        if bench not in BENCHES:
            problems.append(f"mutant of {file} names no bench of this script ({bench})")
        if Path(file).parent != Path("rtl"):
            problems.append(f"mutant of {file} is not in rtl/")
        if count != 1:
            problems.append(f"original text of the {bench} mutant found {count} times in {file}: {original}")
    for problem in problems:
        print(f"FAIL: unit_benches: {problem}")
    if problems:
        sys.exit(1)

print(f"{shutil.which('verilator')}: {version}, {arguments.jobs} jobs of -j {threads}, work folder {work}")
resource.setrlimit(resource.RLIMIT_CORE, (0, 0))

with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
    bench_futures = [pool.submit(check_bench, bench, ROOT / "rtl", work / bench, threads) for bench in BENCHES]
    mutant_futures = []
    if arguments.mutants:
        mutant_futures = [pool.submit(check_mutant, index, *mutant, work, threads)
                          for index, mutant in enumerate(MUTANTS)]

    failed = 0
    for bench, future in zip(BENCHES, bench_futures):
        verdict, detail, build_seconds, run_seconds, _ = future.result()
        failed += verdict != "PASS"
        print(f"{verdict} {bench:<15} build {build_seconds:5.1f} s  run {run_seconds:5.1f} s  {detail}")

    missed = 0
    for (bench, file, original, changed), future in zip(MUTANTS, mutant_futures):
        verdict, detail, _, _, built = future.result()
        if not built:
            outcome = "NOT BUILT"
        elif verdict == "FAIL":
            outcome = "CAUGHT"
        else:
            outcome = "MISSED"
        missed += outcome != "CAUGHT"
        print(f"{outcome} {bench:<15} {file}: '{original}' -> '{changed}'")
        print(f"    {detail}")

elapsed = time.monotonic() - started
summary = f"unit benches: {len(BENCHES) - failed} of {len(BENCHES)} passed"
if arguments.mutants:
    summary += f", mutants: {len(MUTANTS) - missed} of {len(MUTANTS)} caught"
print(f"{summary}, {elapsed:.0f} s")
if failed or missed:
    print("FAIL: unit_benches")
    sys.exit(1)
print("PASS: unit_benches")
