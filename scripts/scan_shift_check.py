#!/usr/bin/env python3
"""Scan shift simulation through every chain of an fft_engine database, in Verilator on the ASAP7 cell models."""

import argparse
import json
import os
import re
import shutil
import signal
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BENCH = ROOT / "tests" / "scan_shift_tb.sv"
NETLIST_TCL = ROOT / "scripts" / "scan_shift_netlist.tcl"
MODELS = ["fakeram7_128x64.sv", "ICGx1_ASAP7_75t_L.sv"]
KIT_CELLS = ["asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v", "asap7sc7p5t_OA_RVT_TT_201020.v",
             "asap7sc7p5t_SIMPLE_RVT_TT_201020.v", "empty.v"]
KIT_SEQUENTIAL = "asap7sc7p5t_SEQ_RVT_TT_220101.v"
CHAINS = 8
EXTRA_CYCLES = 64
THREADS = 4
SECONDS = 300


def fail(message):
    print(f"FAIL: scan_shift_check: {message}")
    sys.exit(1)


# Paths inside the project are shown from its root.
def shown(path):
    path = Path(os.path.abspath(path))
    return str(path.relative_to(ROOT)) if path.is_relative_to(ROOT) else str(path)


# A tool that overruns is stopped with its whole process group, compiler jobs included.
def run(command, log, timeout, **options):
    process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                               start_new_session=True, **options)
    try:
        output, _ = process.communicate(timeout=timeout)
    except subprocess.TimeoutExpired:
        os.killpg(process.pid, signal.SIGKILL)
        process.communicate()
        fail(f"{Path(command[0]).name} ran past {timeout} s")
    log.write_text(output)
    return subprocess.CompletedProcess(command, process.returncode, output, "")


parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("database", nargs="?", default=str(ROOT / "build" / "fft_engine_1g2" / "final.odb"),
                    help="OpenROAD database (default build/fft_engine_1g2/final.odb)")
parser.add_argument("--break-chain", type=int, metavar="N",
                    help="swap the SI pins of two flops of chain N in the simulated copy of the netlist, "
                         "a case that must fail")
parser.add_argument("--seed", type=int, default=1, help="seed of the shifted pattern (default 1)")
parser.add_argument("--design", type=Path, default=ROOT / "designs/fft_engine_1g2.json",
                    help="design description, for the top and the bench's models folder (default designs/fft_engine_1g2.json)")
parser.add_argument("--work", type=Path, default=ROOT / "build" / "scan_shift",
                    help="work folder (default build/scan_shift)")
arguments = parser.parse_args()
started = time.monotonic()
work = Path(os.path.abspath(arguments.work))

# tools and inputs
if not arguments.design.is_file():
    fail(f"no design description {arguments.design}")
design = json.loads(arguments.design.read_text())
bench_folder = os.path.commonpath([str(Path(name).parent) for name in design["bench"]["files"]])
models = [ROOT / bench_folder / "models" / name for name in MODELS]
database = Path(arguments.database).resolve()
if not database.is_file():
    fail(f"no database {database}")
for tool in ("openroad", "verilator"):
    if shutil.which(tool) is None:
        fail(f"{tool} is not installed")
kit = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "verilog" / "stdcell"
for name in KIT_CELLS + [KIT_SEQUENTIAL]:
    if not (kit / name).is_file():
        fail(f"no cell models {kit / name}")
for source in models + [BENCH, NETLIST_TCL]:
    if not source.is_file():
        fail(f"missing {source.relative_to(ROOT)}")
if arguments.break_chain is not None and not 0 <= arguments.break_chain < CHAINS:
    fail(f"--break-chain takes a chain from 0 to {CHAINS - 1}")
work.mkdir(parents=True, exist_ok=True)

# netlist and chains from the database
netlist = work / "netlist.v"
chain_file = work / "chains.txt"
for stale in (netlist, chain_file):
    stale.unlink(missing_ok=True)
environment = dict(os.environ, SCAN_ODB=str(database), SCAN_NETLIST=str(netlist), SCAN_CHAINS=str(chain_file),
                   SCAN_BREAK="" if arguments.break_chain is None else str(arguments.break_chain))
print(f"database: {database}")
result = run(["openroad", "-no_init", "-exit", "-threads", str(THREADS), str(NETLIST_TCL)], work / "openroad.log",
             SECONDS, cwd=ROOT, env=environment)
for line in result.stdout.splitlines():
    if line.startswith(("broken copy", "FAIL")):
        print(line)
if result.returncode != 0 or not netlist.is_file() or not chain_file.is_file():
    fail(f"openroad could not write the netlist and chains (exit {result.returncode}, {shown(work / 'openroad.log')})")

chains = {}
lines = chain_file.read_text().splitlines()
scan_flops, chained = (int(value) for value in lines[0].split()[1::2])
unscanned = lines[1].split()[2:]
for line in lines[2:]:
    fields = line.split()
    if fields[2] == "broken":
        fail(f"chain {fields[1]} stops after {fields[3]} flops ({' '.join(fields[4:])})")
    chains[int(fields[1])] = dict(zip(fields[2::2], fields[3::2]))
if sorted(chains) != list(range(CHAINS)):
    fail(f"found chains {sorted(chains)}, not 0 to {CHAINS - 1}")
if chained != scan_flops:
    fail(f"the chains hold {chained} of {scan_flops} scan flops")
lengths = [int(chains[chain]["length"]) for chain in range(CHAINS)]
print(f"traced {CHAINS} chains holding all {scan_flops} scan flops")

# Only RVT cells have kit models, so every LVT and SLVT cell is renamed to its RVT twin in the copy. The clock
# gate keeps its own name and the project's model.
cell_pattern = re.compile(r"^ (\w+?)_ASAP7_75t_(L|SL) ", re.MULTILINE)
keep = {"ICGx1_ASAP7_75t_L"}
text = netlist.read_text()
mapped = cell_pattern.sub(lambda m: m.group(0) if f"{m.group(1)}_ASAP7_75t_{m.group(2)}" in keep
                          else f" {m.group(1)}_ASAP7_75t_R ", text)
mapped_netlist = work / "netlist_rvt.v"
mapped_netlist.write_text(mapped)

# Verilator evaluates the kit's sequential UDP tables like blocking logic, so a flop would pass on the value that
# the flop before it took at the same edge. In the copy, the storage primitives of the flops become registers
# with a non-blocking update, and the X checkers are tied low. The kit's logic around them is kept.
registers = {
    "altos_dff": """module altos_dff (output reg q, input v, clk, d, xcr);
  always @(posedge clk) q <= d;
endmodule
""",
    "altos_latch": """module altos_latch (output reg q, input v, clk, d);
  always @(clk or d) if (clk) q <= d;
endmodule
""",
    "altos_dff_err": """module altos_dff_err (output q, input clk, d);
  assign q = 1'b0;
endmodule
""",
    "altos_dff_sr_0": """module altos_dff_sr_0 (output reg q, input v, clk, d, s, r, xcr);
  always @(posedge clk or posedge s or posedge r)
    if (r) q <= 1'b0;
    else if (s) q <= 1'b1;
    else q <= d;
endmodule
""",
    "altos_dff_sr_err": """module altos_dff_sr_err (output q, input clk, d, s, r);
  assign q = 1'b0;
endmodule
""",
}
sequential = (kit / KIT_SEQUENTIAL).read_text()
for name in registers:
    sequential, count = re.subn(rf"primitive {name} \(.*?endprimitive", "", sequential, flags=re.DOTALL)
    if not count:
        fail(f"no primitive {name} in {KIT_SEQUENTIAL}")
sequential, replaced = re.subn(rf"^(\s*)({'|'.join(registers)}) \(", r"\1\2 state_\2 (", sequential,
                               flags=re.MULTILINE)
sequential_copy = work / KIT_SEQUENTIAL
sequential_copy.write_text(sequential + "\n" + "".join(registers.values()))

# The other kit files define the same primitives behind include guards, so the copy comes first.
cell_files = [sequential_copy] + [kit / name for name in KIT_CELLS] + models

# every cell of the netlist has a model
defined = set()
for path in cell_files:
    defined.update(re.findall(r"^\s*module\s+(\w+)", path.read_text(), re.MULTILINE))
used = set(re.findall(r"^ (\w+) \S+\s*\(", mapped, re.MULTILINE)) - {design["top"]}
missing = sorted(used - defined)
if missing:
    fail(f"no model for {len(missing)} cells: {' '.join(missing[:10])}")
print(f"netlist: {len(used)} cell types, {replaced} storage primitives of the kit replaced by registers")

# build
# The C++ is compiled without optimization: it is large and the run takes well under a second.
build = work / "obj"
shutil.rmtree(build, ignore_errors=True)
compile_command = ["verilator", "--binary", "--timing", "-j", str(THREADS), "--top-module", "scan_shift_tb",
                   "-Mdir", str(build), "-o", "scan_shift", "-Wno-lint", "-Wno-style",
                   "-Wno-SPECIFYIGN", "-MAKEFLAGS", "OPT_FAST=-O0", "-MAKEFLAGS", "OPT_SLOW=-O0",
                   "-MAKEFLAGS", "OPT_GLOBAL=-O0"] + \
                  [str(path) for path in cell_files + [mapped_netlist, BENCH]]
print(f"compile: verilator --binary --timing -j {THREADS} ({len(cell_files) + 2} files)")
result = run(compile_command, work / "compile.log", SECONDS)
if result.returncode != 0:
    errors = [line for line in result.stdout.splitlines() if line.startswith(("%Error", "%Warning"))]
    for line in errors[:10]:
        print("  " + line)
    fail(f"verilator could not build the bench ({shown(work / 'compile.log')})")

# simulate
cycles = 2 * max(lengths) + EXTRA_CYCLES
plusargs = [f"+cycles={cycles}", f"+seed={arguments.seed}"]
for chain in range(CHAINS):
    plusargs += [f"+length{chain}={chains[chain]['length']}", f"+inversions{chain}={chains[chain]['inversions']}"]
print(f"run: {cycles} shift cycles at 100 MHz, seed {arguments.seed}")
result = run([str(build / "scan_shift")] + plusargs, work / "run.log", SECONDS)
log = result.stdout

# verdicts
reports = {}
for line in log.splitlines():
    match = re.match(r"CHAIN (\d+) LENGTH (\d+) COMPARED (\d+) MISMATCHES (\d+) FIRST (-?\d+)", line)
    if match:
        reports[int(match.group(1))] = [int(value) for value in match.groups()[1:]]
if result.returncode != 0 or "SHIFTED" not in log or sorted(reports) != list(range(CHAINS)):
    for line in log.splitlines()[-10:]:
        print("  " + line)
    fail(f"the simulation did not finish (exit {result.returncode}, {shown(work / 'run.log')})")

print()
print("chain  length  inversions  compared  mismatches  clocks                     result")
failed = []
for chain in range(CHAINS):
    length, compared, mismatches, first = reports[chain]
    info = chains[chain]
    passed = mismatches == 0 and compared >= length + EXTRA_CYCLES and length == lengths[chain]
    if not passed:
        failed.append(chain)
    verdict = "PASS" if passed else f"FAIL (first miss after edge {first})"
    print(f"{chain:>5}  {length:>6}  {info['inversions']:>10}  {compared:>8}  {mismatches:>10}  "
          f"{info['domains']:<25}  {verdict}")
print()
print(f"lengths {min(lengths)} to {max(lengths)} flops, spread {max(lengths) - min(lengths)}")

# clock domains and chain ends
# A chain ends on a synchronizer's first stage when its last flop is a reset synchronizer's first flop or
# takes its D straight from a flop of the other clock.
# Every change between the clock ports needs its lockup latch, and no latch stands anywhere else.
unlocked = []
for chain in range(CHAINS):
    info = chains[chain]
    if int(info["switches"]):
        print(f"chain {chain} changes clock domain {info['switches']} times ({info['domains']}), "
              f"{info['lockups']} lockup latches, {info['unlocked']} changes without one, "
              f"{info['misplaced']} latches where the clock does not change")
    if int(info["unlocked"]) or int(info["misplaced"]):
        unlocked.append(chain)
synchronizer_ends = 0
for chain in range(CHAINS):
    info = chains[chain]
    source = info["last_d"].split(":")
    last = info["last"].replace("\\", "")
    first_stage = re.search(r"reset\.stage1\b", last) or (source[0] == "flop" and source[1] != info["last_clock"])
    synchronizer_ends += bool(first_stage)
    print(f"chain {chain} ends on {last} ({info['last_clock']}, D from {' '.join(source[:2])})"
          + (", a synchronizer's first stage" if first_stage else ""))
if not synchronizer_ends:
    print("no chain ends on a synchronizer's first stage")
print(f"flops outside the chains: {len(unscanned)} ({' '.join(unscanned)})")
print(f"run time {time.monotonic() - started:.0f} s")

if unlocked:
    fail(f"chains {' '.join(str(chain) for chain in unlocked)} change clock without a lockup latch "
         "or hold a latch where the clock does not change")
if failed:
    fail(f"{len(failed)} of {CHAINS} chains lost the pattern: {' '.join(str(chain) for chain in failed)}")
print(f"PASS: scan_shift_check: all {CHAINS} chains shift ({scan_flops} flops)")
