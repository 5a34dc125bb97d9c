#!/usr/bin/env python3
"""Power reports of fft_engine at idle, partial and full load and with stretched rounds, from gate activity,
and the specification's load ratios taken from them."""

import argparse
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys
import time
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
PLATFORM_DIR = FLOW_HOME / "platforms" / "asap7"
CELL_MODELS = PLATFORM_DIR / "verilog" / "stdcell"
LIBERTY_DIR = PLATFORM_DIR / "lib" / "NLDM"

IDLE_LIMIT_PERCENT = 15.0
PARTIAL_LIMIT_PERCENT = 60.0
ANNOTATED_MIN_PERCENT = 90.0
BARE_NETS_MAX_PERCENT = 5.0
SRAM_FULL_RATE_MW = 2.0
THREADS = 4

DEFAULT_BUILD = ROOT / "build"
DEFAULT_DESIGN = ROOT / "designs/fft_engine_1g2.json"

BENCH_TOP = "fft_engine_tb"
SCOPE = "fft_engine_tb/dut"
MACRO = "fakeram7_128x64"

# window name, bench run, figure that opens it, figure that closes it
WINDOWS = [
    ("full", "workload", "full_begin_ns", "full_end_ns"),
    ("idle", "idle_partial", "idle_begin_ns", "idle_end_ns"),
    ("partial", "idle_partial", "partial_begin_ns", "partial_end_ns"),
    ("stretched", "stretched", "stretched_begin_ns", "stretched_end_ns"),
]

LIBERTY_GROUPS = [
    ("AO", "211120", ".lib.gz"),
    ("INVBUF", "220122", ".lib.gz"),
    ("OA", "211120", ".lib.gz"),
    ("SEQ", "220123", ".lib"),
    ("SIMPLE", "211120", ".lib.gz"),
]
VT_SUFFIXES = {"RVT": "R", "LVT": "L", "SLVT": "SL"}

COMBINATIONAL_MODELS = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
]

VERILATOR_WARNINGS = ["-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP",
                      "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "-Wno-PINMISSING", "-Wno-SPECIFYIGN"]


class PowerError(Exception):
    pass


def log(message):
    print(message, flush=True)


def run(command, log_path, cwd=ROOT, environment=None):
    started = time.monotonic()
    with open(log_path, "w") as log_file:
        log_file.write(" ".join(str(part) for part in command) + "\n")
        log_file.flush()
        result = subprocess.run([str(part) for part in command], cwd=cwd, stdout=log_file,
                                stderr=subprocess.STDOUT, env=environment)
    if result.returncode != 0:
        tail = Path(log_path).read_text(errors="replace").splitlines()[-15:]
        raise PowerError(f"{Path(command[0]).name} failed (exit {result.returncode}), see {log_path}:\n"
                         + "\n".join(tail))
    return time.monotonic() - started


def need_file(path, what):
    path = Path(path)
    if not path.is_file() or path.stat().st_size == 0:
        raise PowerError(f"{what} {path} is missing or empty")
    return path


# Paths inside the project are shown from its root, as the design description lists them.
def shown(path):
    path = Path(os.path.abspath(path))
    return str(path.relative_to(ROOT)) if path.is_relative_to(ROOT) else str(path)


def common_folder(files):
    return ROOT / os.path.commonpath([str(Path(name).parent) for name in files])


class Design:
    """RTL, bench and cell models of a design description, whose files are named from the project root."""

    def __init__(self, path):
        self.path = Path(path)
        description = json.loads(need_file(self.path, "design description").read_text())
        self.rtl = [ROOT / name for name in description["files"]]
        self.bench = [ROOT / name for name in description["bench"]["files"]]
        self.runs = description["bench"]["plusargs"]

        # core_clk's period and the functional constraints of the configuration that the description serves
        clocks = {clock.get("port"): clock.get("period_ns") for clock in description.get("clocks") or []}
        if not clocks.get("core_clk"):
            raise PowerError(f"design description {shown(self.path)} gives no period for core_clk")
        self.period_ps = round(clocks["core_clk"] * 1000)
        sdc_files = (description.get("flow") or {}).get("sdc") or []
        if not sdc_files:
            raise PowerError(f"design description {shown(self.path)} names no functional SDC")
        self.sdc = ROOT / sdc_files[0]
        rtl_folder = common_folder(description["files"])
        bench_folder = common_folder(description["bench"]["files"])
        self.includes = ["-I" + str(bench_folder), "-I" + str(rtl_folder)]

        # cell models in the bench's own folder
        self.models = sorted((bench_folder / "models").glob("*.sv"))
        for path in self.rtl + self.bench + self.models:
            need_file(path, "source")


def digest(paths, extra=""):
    hasher = hashlib.sha256(extra.encode())
    for path in paths:
        hasher.update(str(path).encode())
        hasher.update(Path(path).read_bytes())
    return hasher.hexdigest()


def build_once(stamp, key, build):
    if stamp.is_file() and stamp.read_text() == key:
        return
    stamp.unlink(missing_ok=True)
    build()
    stamp.write_text(key)


# Kit cell models

SEQUENTIAL_TEMPLATES = {
    "DFFHQN": "  always_ff @(posedge CLK) QN <= ~D;",
    "DFFHQ": "  always_ff @(posedge CLK) Q <= D;",
    "DFFLQN": "  always_ff @(negedge CLK) QN <= ~D;",
    "DFFLQ": "  always_ff @(negedge CLK) Q <= D;",
    "SDFH": "  always_ff @(posedge CLK) QN <= ~(SE ? SI : D);",
    "SDFL": "  always_ff @(negedge CLK) QN <= ~(SE ? SI : D);",
    "DHL": "  always_latch if (CLK) Q = D;",
    "DLL": "  always_latch if (!CLK) Q = D;",
    "ICG": "  logic enable;\n  always_latch if (!CLK) enable = ENA | SE;\n  assign GCLK = CLK & enable;",
    "DFFASRHQN": ("  always_ff @(posedge CLK or negedge RESETN or negedge SETN)\n"
                  "    if (!SETN) QN <= 1'b0;\n    else if (!RESETN) QN <= 1'b1;\n    else QN <= ~D;"),
}
OUTPUTS = {"QN", "Q", "GCLK"}


def sequential_model(name, ports):
    # The kit's sequential models rest on UDP tables, which Verilator does not read.
    kind = re.match(r"(DFFASRHQN|DFFHQN|DFFHQ|DFFLQN|DFFLQ|SDFH|SDFL|DHL|DLL|ICG)", name)
    if not kind:
        raise PowerError(f"no simulation model for the sequential cell {name}")
    lines = []
    for port in ports:
        if port not in OUTPUTS:
            direction = "input wire"
        elif kind.group(1) == "ICG":
            direction = "output wire"
        else:
            direction = "output logic"
        lines.append(f"  {direction} {port}")
    body = SEQUENTIAL_TEMPLATES[kind.group(1)]
    return f"module {name} (\n" + ",\n".join(lines) + f"\n);\n{body}\nendmodule\n"


def write_cell_models(path, shipped):
    text = ["// Kit cell models for Verilator, RVT copied to LVT and SLVT; generated by scripts/power_loads.py",
            "`timescale 1ns/1ps"]
    module_pattern = re.compile(r"^module\s+(\w+)_ASAP7_75t_R\s*\((.*?)\);(.*?)^endmodule", re.S | re.M)
    for file_name in COMBINATIONAL_MODELS:
        source = need_file(CELL_MODELS / file_name, "kit cell model").read_text()
        for match in module_pattern.finditer(source):
            body = re.sub(r"\bspecify\b.*?\bendspecify\b", "", match.group(3), flags=re.S)
            if re.search(r"\baltos_\w+\s", body):
                raise PowerError(f"{match.group(1)} in {file_name} uses a UDP")
            for suffix in VT_SUFFIXES.values():
                name = f"{match.group(1)}_ASAP7_75t_{suffix}"
                if name not in shipped:
                    text.append(f"module {name} ({match.group(2)});{body}endmodule")

    sequential = need_file(CELL_MODELS / "asap7sc7p5t_SEQ_RVT_TT_220101.v", "kit cell model").read_text()
    for match in module_pattern.finditer(sequential):
        ports = [port.strip() for port in match.group(2).split(",")]
        for suffix in VT_SUFFIXES.values():
            name = f"{match.group(1)}_ASAP7_75t_{suffix}"
            if name not in shipped:
                text.append(sequential_model(name, ports))
    Path(path).write_text("\n".join(text) + "\n")


def shipped_modules(models):
    names = set()
    for path in models:
        names.update(re.findall(r"^\s*module\s+(\w+)", path.read_text(), re.M))
    return names


# Windowed activity

TRACE_MAIN = r"""// Bench driver that writes the activity of chosen windows as SAIF; generated by scripts/power_loads.py
#include <cstdio>
#include <memory>
#include <string>
#include <vector>
#include "verilated.h"
#include "verilated_saif_c.h"
#include "V%(top)s.h"

struct Window {
    std::string name;
    uint64_t begin;
    uint64_t end;
};

// Verilator counts a file's activity from time 0, so each window also gets a snapshot at its start:
// the window file's first dump counts a toggle for every bit that is high there.
int main(int argc, char** argv) {
    std::vector<Window> windows;
    std::string folder = ".";
    for (int index = 1; index < argc; ++index) {
        std::string argument = argv[index];
        if (argument.rfind("+power_dir=", 0) == 0) folder = argument.substr(11);
        if (argument.rfind("+power_window=", 0) == 0) {
            std::string spec = argument.substr(14);
            size_t first = spec.find(':');
            size_t second = spec.find(':', first + 1);
            windows.push_back({spec.substr(0, first), std::stoull(spec.substr(first + 1, second - first - 1)),
                               std::stoull(spec.substr(second + 1))});
        }
    }

    auto context = std::make_unique<VerilatedContext>();
    context->commandArgs(argc, argv);
    context->traceEverOn(true);
    auto top = std::make_unique<V%(top)s>(context.get(), "");
    size_t next = 0;
    std::unique_ptr<VerilatedSaifC> trace;

    while (!context->gotFinish()) {
        top->eval();
        uint64_t now = context->time();
        if (trace) {
            trace->dump(now);
            if (now >= windows[next].end) {
                trace->close();
                trace.reset();
                std::printf("POWER window %%s closed at %%llu ps\n", windows[next].name.c_str(),
                            (unsigned long long)now);
                ++next;
            }
        }
        if (!trace && next < windows.size() && now >= windows[next].begin) {
            VerilatedSaifC snapshot;
            top->trace(&snapshot, 99);
            snapshot.open((folder + "/" + windows[next].name + ".start.saif").c_str());
            snapshot.dump(now);
            snapshot.close();
            trace = std::make_unique<VerilatedSaifC>();
            top->trace(trace.get(), 99);
            trace->open((folder + "/" + windows[next].name + ".raw.saif").c_str());
            trace->dump(now);
            std::printf("POWER window %%s opened at %%llu ps\n", windows[next].name.c_str(), (unsigned long long)now);
        }
        if (!top->eventsPending()) break;
        uint64_t slot = top->nextTimeSlot();
        if (next < windows.size()) {
            uint64_t edge = trace ? windows[next].end : windows[next].begin;
            if (edge > now && edge < slot) slot = edge;
        }
        context->time(slot);
    }
    if (trace) {
        trace->close();
        std::printf("POWER window %%s cut short by the end of the run\n", windows[next].name.c_str());
    }
    top->final();
    return 0;
}
"""

# The trace holds the engine's own nets and cell pins, none of the bench's
TRACE_CONFIG = """`verilator_config
tracing_off -scope "fft_engine_tb*"
tracing_on -scope "fft_engine_tb.dut*"
"""

NET_LINE = re.compile(r"^(\s*)\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TZ 0\) \(TX 0\) \(TB 0\) \(TC (\d+)\)\)\s*$")


class WindowActivity:
    def __init__(self):
        self.nets = 0
        self.toggles = 0
        self.clock_toggles = None
        self.macro_duty = {}


def window_saif(start_path, raw_path, out_path, begin_ps, end_ps):
    """Write the activity of [begin, end] from the raw window file and its start snapshot."""
    duration = end_ps - begin_ps
    activity = WindowActivity()
    scopes = []
    instances = []
    with open(start_path) as start, open(raw_path) as raw, open(out_path, "w") as out:
        for raw_line, start_line in zip(raw, start):
            stripped = raw_line.strip()
            match = NET_LINE.match(raw_line)
            if match:
                start_match = NET_LINE.match(start_line)
                if not start_match or start_match.group(2) != match.group(2):
                    raise PowerError(f"{raw_path} and {start_path} list different nets")
                high = int(match.group(4))
                toggles = int(match.group(5)) - int(start_match.group(5))
                if toggles < 0 or high > duration:
                    raise PowerError(f"{raw_path}: net {match.group(2)} counts more than its window")
                out.write(f"{match.group(1)}({match.group(2)} (T0 {duration - high}) (T1 {high}) "
                          f"(TZ 0) (TX 0) (TB 0) (TC {toggles}))\n")
                if instances[:2] == [BENCH_TOP, "dut"]:
                    activity.nets += 1
                    activity.toggles += toggles
                    if len(instances) == 2 and match.group(2) == "core_clk":
                        activity.clock_toggles = toggles
                    if len(instances) == 3 and match.group(2) == "ce_in" and "u_macro" in instances[2]:
                        activity.macro_duty[instances[2]] = high / duration
                continue
            if stripped.startswith("(DURATION"):
                if stripped != f"(DURATION {end_ps})":
                    raise PowerError(f"{raw_path} ends at {stripped}, not at {end_ps} ps")
                out.write(f"(DURATION {duration})\n")
                continue
            if stripped.startswith("(TIMESCALE") and stripped != "(TIMESCALE 1ps)":
                raise PowerError(f"{raw_path} has {stripped}, not 1ps")
            if stripped.startswith("(INSTANCE"):
                scopes.append("INSTANCE")
                instances.append(stripped.split(None, 1)[1])
            elif stripped == "(NET":
                scopes.append("NET")
            elif stripped == ")" and scopes:
                if scopes.pop() == "INSTANCE":
                    instances.pop()
            out.write(raw_line)
        if next(raw, None) is not None or next(start, None) is not None:
            raise PowerError(f"{raw_path} and {start_path} differ in length")
    return activity


# Steps

def final_odb(build):
    return Path(build) / "fft_engine_1g2" / "final.odb"


def signoff_parasitics(odb, build):
    """The TT SPEF that sign-off extracts for the configuration whose database is odb, if one names it."""
    for config in sorted((ROOT / "signoff").glob("*.toml")):
        try:
            files = tomllib.loads(config.read_text()).get("files", {})
        except tomllib.TOMLDecodeError as error:
            raise PowerError(f"cannot read {config}: {error}") from None
        if "odb" in files and (ROOT / files["odb"]).resolve() == odb.resolve():
            return Path(build) / "signoff" / config.stem / "parasitics" / "TT.spef"
    return None


def find_spef(odb, spef, estimate, build):
    if estimate:
        if spef:
            raise PowerError("--spef and --estimate exclude each other")
        return None
    if spef:
        return need_file(spef, "SPEF")
    candidates = [odb.with_suffix(".spef")]
    if odb.resolve() == final_odb(build).resolve():
        candidates += [Path(build) / "flow" / "results" / "asap7" / "fft_engine" / "base" / "6_final.spef",
                       Path(build) / "signoff" / "fft_engine" / "parasitics" / "TT.spef"]
    else:
        # Sign-off's extraction is taken only when it is newer than the database, so that it comes from this one.
        extracted = signoff_parasitics(odb, build)
        if extracted and extracted.is_file() and extracted.stat().st_mtime > odb.stat().st_mtime:
            candidates.insert(0, extracted)
    for candidate in candidates:
        if candidate.is_file() and candidate.stat().st_size > 0:
            return candidate
    raise PowerError(f"no SPEF found for {odb} (looked at {', '.join(str(path) for path in candidates)}); "
                     "give --spef, or --estimate for a database before routing")


def liberty_files():
    files = []
    for vt in VT_SUFFIXES:
        for group, date, extension in LIBERTY_GROUPS:
            files.append(need_file(LIBERTY_DIR / f"asap7sc7p5t_{group}_{vt}_TT_nldm_{date}{extension}", "Liberty"))
    files.append(need_file(LIBERTY_DIR / f"{MACRO}.lib", "Liberty"))
    return files


def verilator_common(work, top, design):
    return ["verilator", "--timing", "--timescale", "1ns/1ps", *VERILATOR_WARNINGS, "--top-module", top,
            "--Mdir", work, "-j", str(THREADS), "-MAKEFLAGS", "OPT_FAST=-O1", "-MAKEFLAGS", "OPT_GLOBAL=-O1",
            *design.includes]


def rtl_windows(work, design, runs):
    """Run the bench on RTL for the window figures."""
    for run_name in runs:
        if f"+test={run_name}" not in design.runs:
            raise PowerError(f"{shown(design.path)} has no bench run +test={run_name}")
    sources = design.models + design.rtl + design.bench
    folder = work / "rtl"
    folder.mkdir(parents=True, exist_ok=True)
    binary = folder / "obj" / "bench"
    command = verilator_common(folder / "obj", BENCH_TOP, design) + ["--binary", "-o", "bench", *sources]

    def build():
        shutil.rmtree(folder / "obj", ignore_errors=True)
        seconds = run(command, folder / "build.log")
        log(f"RTL bench built in {seconds:.0f} s")

    build_once(folder / "stamp", digest(sources, " ".join(map(str, command))), build)
    figures = {}
    for run_name in runs:
        log_path = folder / f"{run_name}.log"
        run([binary, f"+test={run_name}", f"+period_ns={design.period_ps / 1000}"], log_path)
        figures[run_name] = bench_figures(log_path)
    return figures


def bench_figures(log_path):
    text = Path(log_path).read_text(errors="replace")
    lines = text.strip().splitlines()
    if not lines or "BENCH FAIL" in text or not any(line.strip() == "BENCH PASS" for line in lines):
        raise PowerError(f"the bench did not pass, see {log_path}")
    return {name: float(value) for name, value in re.findall(r"^FIGURE (\S+) (\S+)$", text, re.M)}


def window_bounds(figures, run_name, bound):
    try:
        return float(bound)
    except ValueError:
        pass
    if bound not in figures.get(run_name, {}):
        raise PowerError(f"run {run_name} printed no FIGURE {bound}")
    return figures[run_name][bound]


def write_netlist(work, odb):
    netlist = work / "netlist.v"
    environment = dict(os.environ, POWER_ODB=str(odb), POWER_NETLIST=str(netlist))
    run(["openroad", "-no_init", "-exit", "-threads", str(THREADS), ROOT / "scripts" / "power_netlist.tcl"],
        work / "netlist.log", environment=environment)
    return need_file(netlist, "netlist")


def gate_simulation(work, netlist, design, windows):
    folder = work / "gates"
    folder.mkdir(parents=True, exist_ok=True)
    shipped = shipped_modules(design.models)
    cells = folder / "cells.v"
    write_cell_models(cells, shipped)
    main = folder / "power_main.cpp"
    main.write_text(TRACE_MAIN % {"top": BENCH_TOP})
    config = folder / "trace.vlt"
    config.write_text(TRACE_CONFIG)
    sources = [config, cells, *design.models, netlist, *design.bench, main]
    command = verilator_common(folder / "obj", BENCH_TOP, design) + [
        "--cc", "--exe", "--build", "--trace-saif", "--trace-underscore", "-o", "bench", *sources]

    def build():
        shutil.rmtree(folder / "obj", ignore_errors=True)
        seconds = run(command, folder / "build.log")
        log(f"gate-level bench built in {seconds:.0f} s")

    build_once(folder / "stamp", digest(sources, " ".join(map(str, command))), build)
    binary = folder / "obj" / "bench"
    figures = {}
    for run_name in sorted({window["run"] for window in windows}):
        run_folder = folder / run_name
        shutil.rmtree(run_folder, ignore_errors=True)
        run_folder.mkdir()
        arguments = [f"+power_dir={run_folder}"]
        last_end = -1
        for window in sorted((window for window in windows if window["run"] == run_name),
                             key=lambda window: window["begin_ps"]):
            if window["begin_ps"] <= last_end:
                raise PowerError(f"window {window['name']} overlaps another window of run {run_name}")
            last_end = window["end_ps"]
            arguments.append(f"+power_window={window['name']}:{window['begin_ps']}:{window['end_ps']}")
        log_path = run_folder / "run.log"
        seconds = run([binary, f"+test={run_name}", *arguments, f"+period_ns={design.period_ps / 1000}"], log_path)
        log(f"gate-level run {run_name}: {seconds:.0f} s")
        figures[run_name] = bench_figures(log_path)
        text = log_path.read_text()
        for window in windows:
            if window["run"] != run_name:
                continue
            if f"POWER window {window['name']} closed" not in text:
                raise PowerError(f"window {window['name']} did not close within run {run_name}, see {log_path}")
            window["saif"] = run_folder / f"{window['name']}.saif"
            window["activity"] = window_saif(run_folder / f"{window['name']}.start.saif",
                                             run_folder / f"{window['name']}.raw.saif", window["saif"],
                                             window["begin_ps"], window["end_ps"])
    return figures


def check_activity(window):
    activity = window["activity"]
    cycles = (window["end_ps"] - window["begin_ps"]) / window["period_ps"]
    if activity.nets == 0 or activity.toggles == 0:
        raise PowerError(f"window {window['name']}: no activity in the engine")
    if activity.clock_toggles is None or activity.clock_toggles < 1.8 * cycles:
        raise PowerError(f"window {window['name']}: core_clk toggles {activity.clock_toggles} times "
                         f"in {cycles:.0f} cycles")
    if len(activity.macro_duty) != 8:
        raise PowerError(f"window {window['name']}: found ce_in of {len(activity.macro_duty)} macros, not 8")


def power_report(work, odb, sdc, spef, windows):
    folder = work / "report"
    shutil.rmtree(folder, ignore_errors=True)
    folder.mkdir(parents=True)
    pairs = []
    for window in windows:
        pairs += [window["name"], str(window["saif"])]
    environment = dict(os.environ, POWER_ODB=str(odb), POWER_SDC=str(sdc), POWER_SPEF=str(spef or ""),
                       POWER_LIBS=" ".join(str(path) for path in liberty_files()), POWER_SCOPE=SCOPE,
                       POWER_WINDOWS=" ".join(pairs), POWER_OUT=str(folder), PLATFORM_DIR=str(PLATFORM_DIR))
    log_path = folder / "openroad.log"
    seconds = run(["openroad", "-no_init", "-exit", "-threads", str(THREADS), ROOT / "scripts" / "power_report.tcl"],
                  log_path, environment=environment)
    log(f"power analysis: {seconds:.0f} s")
    text = log_path.read_text(errors="replace")
    if re.search(r"^\[ERROR|^Error", text, re.M):
        raise PowerError(f"OpenROAD reported an error, see {log_path}")
    nets = re.search(r"^nets (\d+)$", text, re.M)
    bare = re.search(r"^Found (\d+) unannotated drivers", text, re.M)
    if not nets or not bare:
        raise PowerError(f"no parasitic annotation report in {log_path}")
    if int(bare.group(1)) > BARE_NETS_MAX_PERCENT / 100 * int(nets.group(1)):
        raise PowerError(f"{bare.group(1)} of {nets.group(1)} nets have no parasitics, see {log_path}")
    for window in windows:
        window["annotated_percent"] = annotated_share(folder / f"{window['name']}.annotation.txt")
        window["power"] = json.loads(need_file(folder / f"{window['name']}.power.json", "power report").read_text())


def annotated_share(path):
    counts = {}
    for line in need_file(path, "annotation report").read_text().splitlines():
        match = re.match(r"^(\w+)\s+(\d+)$", line.strip())
        if match:
            counts[match.group(1)] = int(match.group(2))
    pins = sum(counts.values())
    if pins == 0:
        raise PowerError(f"{path}: no pins counted")
    return 100.0 * counts.get("saif", 0) / pins


# report_power's groups as the reports name them; Pad is empty in this block
GROUPS = [("clock network", "Clock"), ("registers", "Sequential"), ("combinational", "Combinational")]
KINDS = ("internal", "switching", "leakage", "total")


def group_power(report):
    """Standard-cell power in mW by group and kind, and the macros' Liberty figure."""
    groups = {}
    for name, key in GROUPS:
        groups[name] = {kind: 1e3 * report[key][kind] for kind in KINDS}
    groups["standard cells"] = {kind: sum(groups[name][kind] for name, _ in GROUPS) for kind in KINDS}
    listed = 1e3 * (report["Total"]["total"] - report["Macro"]["total"] - report["Pad"]["total"])
    # report_power prints each figure to four digits, so the groups and the total agree only to rounding
    if abs(listed - groups["standard cells"]["total"]) > 1e-3 + 5e-4 * abs(listed):
        raise PowerError(f"report_power groups add up to {groups['standard cells']['total']:.4f} mW, "
                         f"its total to {listed:.4f} mW")
    return groups, 1e3 * report["Macro"]["total"]


def liberty_corner():
    text = need_file(LIBERTY_DIR / "asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib", "Liberty").read_text(errors="replace")
    voltage = re.search(r"^\s*nom_voltage\s*:\s*([\d.]+)", text, re.M)
    temperature = re.search(r"^\s*nom_temperature\s*:\s*([\d.]+)", text, re.M)
    if not voltage or not temperature:
        raise PowerError("no nominal voltage or temperature in the TT Liberty")
    return f"TT, {float(voltage.group(1)):g} V, {float(temperature.group(1)):g} C"


LOAD_TITLES = {"full": "full load", "idle": "idle", "partial": "partial load", "stretched": "stretched rounds"}


def report_text(name, window, results):
    groups = window["groups"]
    sram = window["sram_mw"]
    duration = window["end_ns"] - window["begin_ns"]
    title = f"fft_engine power, {LOAD_TITLES[name]}"
    lines = [title, "=" * len(title), "",
             f"database     {results['database']} (netlist written from it, fill, tap and decap cells left out)",
             f"parasitics   {results['parasitics']}",
             f"constraints  {results['sdc']}",
             f"corner       {results['corner']}, the kit's TT NLDM Liberty of every standard cell",
             f"activity     bench run +test={window['run']} on the netlist, window {window['begin_ns']:.3f} to "
             f"{window['end_ns']:.3f} ns ({duration:.3f} ns, {window['cycles']} cycles of {window['period_ps']} ps)",
             f"annotation   {window['annotated_percent']:.1f}% of the pins from the window's SAIF", "",
             f"{'group':<22} {'internal':>9} {'switching':>10} {'leakage':>9} {'total':>9}",
             f"{'':<22} {'mW':>9} {'mW':>10} {'mW':>9} {'mW':>9}"]
    for group in [name for name, _ in GROUPS] + ["standard cells"]:
        power = groups[group]
        lines.append(f"{group:<22} {power['internal']:>9.3f} {power['switching']:>10.3f} {power['leakage']:>9.3f} "
                     f"{power['total']:>9.3f}")
    cells = groups["standard cells"]
    lines.append(f"{'macros (estimate)':<22} {sram:>9.3f} {'-':>10} {'-':>9} {sram:>9.3f}")
    lines.append(f"{'total (estimate)':<22} {cells['internal'] + sram:>9.3f} {cells['switching']:>10.3f} "
                 f"{cells['leakage']:>9.3f} {cells['total'] + sram:>9.3f}")
    lines += ["", "Macro access rates, each macro counted at "
              f"{SRAM_FULL_RATE_MW:g} mW when accessed every cycle (the specification's figure):"]
    for macro, percent in window["sram_access_percent"].items():
        lines.append(f"  {macro:<24} {percent:>6.1f}% of cycles  {SRAM_FULL_RATE_MW * percent / 100:>7.3f} mW")
    lines += ["",
              "Clock network is report_power's clock group (clock buffers, inverters and clock gates), registers its",
              "sequential group (flip-flops and latches, clock pins included).",
              "Each macro is counted at the specification's 2 mW when accessed every cycle, scaled by the share of the",
              "window in which its ce_in is high, and booked as internal power since the figure is not split by kind.",
              "The macro row and the total rest on the typical-only fakeram7_128x64 model and are estimates. The",
              "standard-cell rows depend on that model only through the slews at the macro outputs.",
              f"The model's own Liberty gives {window['liberty_macro_mw']:.3f} mW for the eight macros whatever their "
              "activity, which is not used here.", ""]
    return "\n".join(lines)


def write_reports(work, results):
    for name, window in results["windows"].items():
        (work / f"{name}.rpt").write_text(report_text(name, window, results))


def read_report(path):
    """Standard-cell total in mW and the window in ns, read back from a load report."""
    text = need_file(path, "power report").read_text()
    cells = re.search(r"^standard cells\s+\S+\s+\S+\s+\S+\s+([\d.]+)$", text, re.M)
    window = re.search(r"window ([\d.]+) to ([\d.]+) ns", text)
    if not cells or not window:
        raise PowerError(f"{path} has no standard-cell total or no window")
    return float(cells.group(1)), float(window.group(1)), float(window.group(2))


def ratios(work, swap):
    """The specification's ratios from the reports; with swap, idle.rpt stands for full load and full.rpt for idle."""
    names = {"full": "full", "idle": "idle", "partial": "partial", "stretched": "stretched"}
    if swap:
        names["full"], names["idle"] = "idle", "full"
    reports = {load: read_report(work / f"{name}.rpt") for load, name in names.items()}
    full = reports["full"][0]
    if full <= 0:
        raise PowerError(f"full-load standard-cell power is {full} mW")
    lines = [f"full load: {full:.3f} mW of standard-cell power ({names['full']}.rpt, "
             f"{reports['full'][1]:.3f} to {reports['full'][2]:.3f} ns)"]
    passed = True
    for load, limit in (("idle", IDLE_LIMIT_PERCENT), ("partial", PARTIAL_LIMIT_PERCENT), ("stretched", None)):
        share = 100.0 * reports[load][0] / full
        source = f"{reports[load][0]:.3f} mW in {names[load]}.rpt"
        if limit is None:
            lines.append(f"INFO: power_{load}: {share:.1f}% of full-load standard-cell power ({source}), no target")
        else:
            verdict = "PASS" if share <= limit else "FAIL"
            passed = passed and verdict == "PASS"
            lines.append(f"{verdict}: power_{load}: {share:.1f}% of full-load standard-cell power ({source}), "
                         f"limit {limit:g}%")
    return lines, passed


def parse_window(text):
    match = re.match(r"^(\w+)=(\w+):([\w.]+):([\w.]+)$", text)
    if not match or match.group(1) not in [window[0] for window in WINDOWS]:
        raise argparse.ArgumentTypeError(f"expected NAME=RUN:BEGIN:END with NAME one of "
                                         f"{', '.join(window[0] for window in WINDOWS)}")
    return match.groups()


def measure(arguments):
    started = time.monotonic()
    work = Path(arguments.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    design = Design(arguments.design)
    odb = need_file(arguments.odb or final_odb(arguments.build), "database").resolve()
    sdc = need_file(arguments.sdc or design.sdc, "SDC").resolve()
    spef = find_spef(odb, arguments.spef, arguments.estimate, arguments.build)
    log(f"database {odb}")
    if spef:
        log(f"parasitics {spef}")
    else:
        log("parasitics estimated from placement (development only, not the final netlist)")
    if Path(os.path.abspath(arguments.design)) != DEFAULT_DESIGN:
        log(f"design description {shown(arguments.design)}")

    chosen = {window[0]: window for window in WINDOWS}
    for window in arguments.window:
        chosen[window[0]] = window
    if arguments.swap_windows:
        chosen["full"], chosen["idle"] = ("full", *chosen["idle"][1:]), ("idle", *chosen["full"][1:])
    figures = rtl_windows(work, design, sorted({window[1] for window in chosen.values()}))
    windows = []
    for name, run_name, begin, end in chosen.values():
        begin_ns = window_bounds(figures, run_name, begin)
        end_ns = window_bounds(figures, run_name, end)
        if end_ns <= begin_ns:
            raise PowerError(f"window {name} of run {run_name} is empty: {begin_ns} to {end_ns} ns")
        windows.append({"name": name, "run": run_name, "begin": begin, "end": end,
                        "begin_ps": round(begin_ns * 1000), "end_ps": round(end_ns * 1000),
                        "period_ps": design.period_ps})
        log(f"window {name}: run {run_name}, {begin_ns:.3f} to {end_ns:.3f} ns")

    netlist = write_netlist(work, odb)
    gate_figures = gate_simulation(work, netlist, design, windows)
    for window in windows:
        on_rtl = figures[window["run"]]
        on_gates = gate_figures[window["run"]]
        for bound in (window["begin"], window["end"]):
            if bound in on_rtl and on_gates.get(bound) != on_rtl[bound]:
                raise PowerError(f"run {window['run']} gives {bound} {on_gates.get(bound)} on gates, "
                                 f"{on_rtl[bound]} on RTL")
        check_activity(window)

    power_report(work, odb, sdc, spef, windows)
    parasitics = f"{spef} (extracted)" if spef else "estimated from placement (development only)"
    results = {"database": str(odb), "parasitics": parasitics, "sdc": str(sdc), "corner": liberty_corner(),
               "windows": {}}
    for window in windows:
        if window["annotated_percent"] < ANNOTATED_MIN_PERCENT:
            raise PowerError(f"window {window['name']}: activity on {window['annotated_percent']:.1f}% of the pins, "
                             f"below {ANNOTATED_MIN_PERCENT:.0f}%")
        duty = window["activity"].macro_duty
        groups, liberty_macro = group_power(window["power"])
        results["windows"][window["name"]] = {
            "run": window["run"],
            "begin_ns": window["begin_ps"] / 1000,
            "end_ns": window["end_ps"] / 1000,
            "period_ps": window["period_ps"],
            "cycles": round((window["end_ps"] - window["begin_ps"]) / window["period_ps"]),
            "annotated_percent": round(window["annotated_percent"], 2),
            "groups": {group: {kind: round(value, 4) for kind, value in power.items()}
                       for group, power in groups.items()},
            "liberty_macro_mw": round(liberty_macro, 3),
            "sram_mw": round(SRAM_FULL_RATE_MW * sum(duty.values()), 3),
            "sram_access_percent": {macro: round(100 * value, 1) for macro, value in sorted(duty.items())},
        }
    results["seconds"] = round(time.monotonic() - started)
    return results


def summary(results):
    windows = results["windows"]
    lines = [f"database: {results['database']}", f"parasitics: {results['parasitics']}",
             f"corner: {results['corner']}", "",
             f"{'window':<10} {'run':<13} {'begin':>10} {'end':>10} {'internal':>9} {'switching':>10} "
             f"{'leakage':>8} {'clock':>7} {'cells':>7} {'SRAM':>6} {'pins':>6}",
             f"{'':<10} {'':<13} {'ns':>10} {'ns':>10} {'mW':>9} {'mW':>10} {'mW':>8} {'mW':>7} {'mW':>7} "
             f"{'mW':>6} {'%':>6}"]
    for name, window in windows.items():
        cells = window["groups"]["standard cells"]
        lines.append(f"{name:<10} {window['run']:<13} {window['begin_ns']:>10.3f} {window['end_ns']:>10.3f} "
                     f"{cells['internal']:>9.3f} {cells['switching']:>10.3f} {cells['leakage']:>8.3f} "
                     f"{window['groups']['clock network']['total']:>7.3f} {cells['total']:>7.3f} "
                     f"{window['sram_mw']:>6.2f} {window['annotated_percent']:>6.1f}")
    lines.append("")
    lines.append("cells is standard-cell power, clock network included. SRAM counts each macro at "
                 f"{SRAM_FULL_RATE_MW:g} mW when accessed every cycle (an estimate) and is not standard-cell power.")
    lines.append("")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", type=Path, default=DEFAULT_BUILD,
                        help="build folder whose final database and SPEF are measured (default: %(default)s)")
    parser.add_argument("--odb", help="database (default: fft_engine/final.odb in the build folder)")
    parser.add_argument("--spef", help="parasitics (default: the SPEF that the flow or signoff wrote)")
    parser.add_argument("--estimate", action="store_true",
                        help="estimate parasitics from placement, for a database before routing")
    parser.add_argument("--sdc", help="constraints (default: the first SDC of the design description)")
    parser.add_argument("--design", type=Path, default=DEFAULT_DESIGN,
                        help="design description whose RTL and bench give the activity (default: designs/fft_engine_1g2.json)")
    parser.add_argument("--work", type=Path, default=DEFAULT_BUILD / "power",
                        help="folder of the reports and the runs behind them (default: %(default)s); "
                             "another database needs a folder of its own, or its reports replace these")
    parser.add_argument("--window", action="append", type=parse_window, default=[], metavar="NAME=RUN:BEGIN:END",
                        help="replace a window; BEGIN and END are FIGURE names or times in ns")
    parser.add_argument("--swap-windows", action="store_true",
                        help="exchange the full and idle windows, a bad input on which the ratios must fail")
    parser.add_argument("--reports-only", action="store_true",
                        help="measure nothing and take the ratios from the reports already in the work folder")
    arguments = parser.parse_args()
    work = arguments.work
    try:
        if not arguments.reports_only:
            results = measure(arguments)
            write_reports(work, results)
            lines = summary(results)
        else:
            lines = []
        # A measurement with swapped windows has already written each report under the other load's name.
        ratio_lines, passed = ratios(work, arguments.swap_windows and arguments.reports_only)
    except PowerError as error:
        print(f"FAIL: power_loads: {error}", flush=True)
        return 1
    lines += ratio_lines
    text = "\n".join(lines) + "\n"
    if not arguments.reports_only:
        (work / "power_loads.txt").write_text(text)
        (work / "power_loads.json").write_text(json.dumps(results, indent=2) + "\n")
    print(text, end="")
    if not arguments.reports_only:
        loads = ", ".join(str(work / f"{name}.rpt") for name in results["windows"])
        print(f"reports {loads}, {results['seconds']} s")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
