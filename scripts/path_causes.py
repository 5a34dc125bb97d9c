#!/usr/bin/env python3
"""Failing setup endpoints of a database by unit and by cause, from what scripts/path_causes.tcl wrote.

Each failing endpoint's worst path (or each endpoint's under a slack that path_causes.tcl was given) gets one
cause, tried in this order:
  macro access    launched by an SRAM macro
  fanout          a stage that drives 16 or more loads takes 20% or more of the data path
  wire length     wires take 20% or more of the data path, or its pins lie 150 um or more apart end to end
  logic depth     18 or more cells
  threshold       none of these: a short path of slow cells
Beside the cause, 'LVT closes' says whether swapping the path's RVT cells to LVT would close it alone, and
'SLVT closes' whether swapping its RVT and LVT cells to SLVT would, to that slack, at the kit's SS delay ratios
(SLVT over LVT 0.82, over RVT 0.65, the mean of each library's middle table entry; LVT over RVT 0.79). A lane
whose named cells stand in two or more separate regions is split, and a lane path whose cells lie in two of them
is counted as crossing the split.

Usage: path_causes.py FOLDER [--compare FOLDER] [--out FILE]
"""

import argparse
import collections
import json
import math
import sys
from pathlib import Path

FANOUT_LOADS = 16
FANOUT_SHARE = 0.20
WIRE_SHARE = 0.20
WIRE_LENGTH_UM = 150.0
DEPTH_CELLS = 18
SLVT_RATIO = {"L": 0.82, "R": 0.65, "SL": 1.0}
LVT_RATIO = {"L": 1.0, "R": 0.65 / 0.82, "SL": 1.0}
WORST = 20

# A lane's regions: its named cells on a grid of 6 um bins, a bin with three or more of them occupied, and each
# group of touching bins that holds 5% or more of the lane's cells a region
REGION_BIN_UM = 6.0
REGION_BIN_CELLS = 3
REGION_SHARE = 0.05
LANES = [("lane 0", "u_lane0."), ("lane 1", "u_lane1.")]

UNITS = [
    ("lane 0", ("u_lane0.",)),
    ("lane 1", ("u_lane1.",)),
    ("crossbar", ("u_xbar.",)),
    ("sequencer", ("u_sequencer.",)),
    ("twiddle", ("u_twiddle.",)),
    ("exchange out", ("u_exch_tx.", "exch_out_")),
    ("exchange in", ("u_exch_rx.", "exch_in_", "exch_ready")),
    ("stream in", ("u_stream_in.", "brick_in_")),
    ("stream out", ("u_stream_out.", "result_out_")),
    ("registers", ("u_regs.", "axil_")),
    ("brick macros", ("u_brick",)),
    ("exchange macros", ("u_exch0.", "u_exch1.")),
    ("resets", ("u_core_reset.", "u_cfg_reset.", "core_rst_n", "cfg_rst_n")),
    ("scan", ("scan_",)),
]
CAUSES = ["macro access", "fanout", "wire length", "logic depth", "threshold"]


def fail(message):
    print(f"FAIL: path_causes: {message}")
    sys.exit(1)


def unit_of(name):
    for unit, prefixes in UNITS:
        if name.startswith(prefixes):
            return unit
    return "other"


def vt_of(cell):
    for suffix in ("SL", "L", "R"):
        if cell.endswith(f"_ASAP7_75t_{suffix}"):
            return suffix
    return None


def read_folder(folder):
    folder = Path(folder)
    for name in ("summary.txt", "paths.json", "nets.tsv", "cells.tsv"):
        if not (folder / name).is_file():
            fail(f"{folder / name} is missing")
    summary = {}
    for line in (folder / "summary.txt").read_text().splitlines():
        key, _, value = line.partition(" ")
        summary[key] = value
    for key in ("wns", "tns"):
        if key not in summary:
            fail(f"{folder / 'summary.txt'} has no {key}")
    checks = json.loads((folder / "paths.json").read_text())["checks"]
    loads = {}
    for line in (folder / "nets.tsv").read_text().splitlines():
        name, count = line.rsplit("\t", 1)
        loads[name] = int(count)
    cells = {}
    for line in (folder / "cells.tsv").read_text().splitlines():
        name, master, x, y = line.split("\t")
        cells[name] = (master, float(x), float(y))
    return summary, checks, loads, cells


def analyse(check, loads, propagated, limit):
    pins = check["source_path"]
    if len(pins) < 2:
        return None
    start = pins[0]
    end = pins[-1]

    # With propagated clocks the start pin's arrival holds the launch clock's latency, which is no part of the path
    clock_path = check.get("source_clock_path") or []
    clock = clock_path[-1]["arrival"] if propagated and clock_path and start["instance"] else 0.0
    launch = (start["arrival"] - clock) * 1e12
    data = (end["arrival"] - clock) * 1e12
    cell_delay = launch if start["instance"] else 0.0
    wire_delay = 0.0
    length = 0.0
    instances = [start["instance"]] if start["instance"] else []
    vt = vt_of(start["cell"])
    gain = launch * (1.0 - SLVT_RATIO[vt]) if vt else 0.0
    lvt_gain = launch * (1.0 - LVT_RATIO[vt]) if vt else 0.0
    worst_fanout = (0, 0.0, "")
    stage_begin = clock
    for index in range(1, len(pins)):
        before, pin = pins[index - 1], pins[index]
        step = (pin["arrival"] - before["arrival"]) * 1e12
        length += (abs(pin["x"] - before["x"]) + abs(pin["y"] - before["y"])) * 1e6
        if pin["instance"] and before["instance"] == pin["instance"]:
            cell_delay += step
            vt = vt_of(pin["cell"])
            if vt:
                gain += step * (1.0 - SLVT_RATIO[vt])
                lvt_gain += step * (1.0 - LVT_RATIO[vt])
            if pin["instance"] not in instances:
                instances.append(pin["instance"])
            continue
        wire_delay += step

        # a stage is a driving cell's delay and its net to this load
        count = loads.get(pin.get("net") or "", 0)
        stage = (pin["arrival"] - stage_begin) * 1e12
        if count >= FANOUT_LOADS and stage > worst_fanout[1]:
            worst_fanout = (count, stage, pin.get("net"))
        stage_begin = pin["arrival"]

    slack = check["slack"] * 1e12
    macro = start["cell"].startswith("fakeram")
    if macro:
        cause = "macro access"
    elif worst_fanout[0] and worst_fanout[1] >= FANOUT_SHARE * data:
        cause = "fanout"
    elif wire_delay >= WIRE_SHARE * data or length >= WIRE_LENGTH_UM:
        cause = "wire length"
    elif len(instances) >= DEPTH_CELLS:
        cause = "logic depth"
    else:
        cause = "threshold"
    vts = collections.Counter(vt_of(pin["cell"]) for index, pin in enumerate(pins)
                              if pin["instance"] and (index == 0 or pin["instance"] != pins[index - 1]["instance"]))
    return {
        "slack": slack,
        "start": check["startpoint"],
        "end": check["endpoint"],
        "start_unit": unit_of(check["startpoint"]),
        "end_unit": unit_of(check["endpoint"]),
        "data": data,
        "cells": len(instances),
        "cell_delay": cell_delay,
        "wire_delay": wire_delay,
        "length": length,
        "fanout": worst_fanout,
        "cause": cause,
        "vt_gain": gain,
        "lvt_closes": lvt_gain >= limit - slack,
        "vt_closes": gain >= limit - slack,
        "vts": vts,
        "instances": instances,
    }


def lane_regions(cells):
    """Each lane's named cells binned on a grid; the bins that hold cells and touch, corners too, form a region."""
    regions = {}
    for lane, prefix in LANES:
        points = [(x, y) for name, (_, x, y) in cells.items() if name.startswith(prefix)]
        if len(points) < 100:
            fail(f"{lane}: too few named cells to place ({len(points)})")
        counts = collections.Counter((int(x // REGION_BIN_UM), int(y // REGION_BIN_UM)) for x, y in points)
        occupied = {key for key, count in counts.items() if count >= REGION_BIN_CELLS}
        region_of = {}
        groups = []
        for key in sorted(occupied):
            if key in region_of:
                continue
            index = len(groups)
            members = []
            stack = [key]
            region_of[key] = index
            while stack:
                column, row = stack.pop()
                members.append((column, row))
                for step_x in (-1, 0, 1):
                    for step_y in (-1, 0, 1):
                        near = (column + step_x, row + step_y)
                        if near in occupied and near not in region_of:
                            region_of[near] = index
                            stack.append(near)
            groups.append(members)
        sizes = [sum(counts[key] for key in members) for members in groups]
        kept = [index for index, size in enumerate(sizes) if size >= REGION_SHARE * len(points)]
        kept.sort(key=lambda index: -sizes[index])
        regions[lane] = {
            "cells": len(points),
            "bins": {key: kept.index(index) for key, index in region_of.items() if index in kept},
            "sizes": [sizes[index] for index in kept],
            "centres": [(sum((column + 0.5) * REGION_BIN_UM * counts[(column, row)] for column, row in groups[index])
                         / sizes[index],
                         sum((row + 0.5) * REGION_BIN_UM * counts[(column, row)] for column, row in groups[index])
                         / sizes[index]) for index in kept],
        }
    return regions


def region_at(region, x, y):
    column, row = int(x // REGION_BIN_UM), int(y // REGION_BIN_UM)
    for step_x in (0, -1, 1):
        for step_y in (0, -1, 1):
            found = region["bins"].get((column + step_x, row + step_y))
            if found is not None:
                return found
    return None


def crosses_split(path, cells, regions):
    for lane, prefix in LANES:
        region = regions[lane]
        if len(region["sizes"]) < 2 or not (path["start"].startswith(prefix) or path["end"].startswith(prefix)):
            continue
        sides = {region_at(region, *cells[instance][1:]) for instance in path["instances"] if instance in cells}
        sides.discard(None)
        if len(sides) >= 2:
            return lane
    return None


def report(folder):
    summary, checks, loads, cells = read_folder(folder)
    propagated = summary.get("clocks") == "propagated"
    paths = []
    for check in checks:
        if check.get("type") != "check":
            continue
        path = analyse(check, loads, propagated, float(summary.get("slack_max", 0)))
        if path is None:
            fail(f"path to {check.get('endpoint')} has no data path")
        paths.append(path)
    regions = lane_regions(cells)
    for path in paths:
        path["split"] = crosses_split(path, cells, regions)
    vt_counts = collections.Counter(vt_of(master) for master, _, _ in cells.values())
    return summary, paths, regions, vt_counts, len(cells)


def lines_for(folder, label):
    summary, paths, regions, vt_counts, cell_count = report(folder)
    limit = float(summary.get("slack_max", 0))
    failing = sum(1 for path in paths if path["slack"] < 0)
    counted = f"{failing} failing endpoints" if limit == 0 else \
        f"{len(paths)} endpoints under {limit:+g} ps, {failing} of them failing"
    lines = [f"{label}: {summary.get('database', folder)}",
             f"WNS {float(summary['wns']):.1f} ps, TNS {float(summary['tns']) / 1000:.2f} ns, {counted}, clocks "
             f"{summary.get('clocks', '?')}, parasitics from {summary.get('parasitics', 'placement')}, core_clk "
             f"period {summary.get('core_clk', '?')} ps", ""]
    by_unit = collections.defaultdict(collections.Counter)
    closes = collections.Counter()
    lvt_closes = collections.Counter()
    for path in paths:
        by_unit[path["end_unit"]][path["cause"]] += 1
        if path["vt_closes"]:
            closes[path["cause"]] += 1
        if path["lvt_closes"]:
            lvt_closes[path["cause"]] += 1
    header = f"{'endpoint unit':<16}" + "".join(f"{cause:>14}" for cause in CAUSES) + f"{'all':>8}"
    lines += [("Failing endpoints" if limit == 0 else f"Endpoints under {limit:+g} ps") + " by unit and cause", header]
    for unit in sorted(by_unit, key=lambda name: -sum(by_unit[name].values())):
        counts = by_unit[unit]
        lines.append(f"{unit:<16}" + "".join(f"{counts[cause]:>14}" for cause in CAUSES)
                     + f"{sum(counts.values()):>8}")
    totals = collections.Counter(path["cause"] for path in paths)
    lines.append(f"{'all':<16}" + "".join(f"{totals[cause]:>14}" for cause in CAUSES) + f"{len(paths):>8}")
    lines.append(f"{'LVT closes':<16}" + "".join(f"{lvt_closes[cause]:>14}" for cause in CAUSES)
                 + f"{sum(lvt_closes.values()):>8}")
    lines.append(f"{'SLVT closes':<16}" + "".join(f"{closes[cause]:>14}" for cause in CAUSES)
                 + f"{sum(closes.values()):>8}")
    lines.append("")

    lines.append(f"Worst {WORST} paths (ps; um; cells by Vt as L/R/SL)")
    lines.append(f"{'slack':>7} {'cause':<12} {'SLVT':>7} {'cells':>5} {'cell':>5} {'wire':>5} {'length':>6} "
                 f"{'fanout':>6} {'L/R/SL':>8} {'split':>6}  start -> end")
    for path in sorted(paths, key=lambda item: item["slack"])[:WORST]:
        vts = path["vts"]
        lines.append(f"{path['slack']:>7.1f} {path['cause']:<12} {path['vt_gain']:>7.1f} {path['cells']:>5} "
                     f"{path['cell_delay']:>5.0f} {path['wire_delay']:>5.0f} {path['length']:>6.0f} "
                     f"{path['fanout'][0]:>6} {vts['L']:>2}/{vts['R']:>2}/{vts['SL']:>2} "
                     f"{(path['split'] or '-'):>6}  {path['start']} -> {path['end']}")
    lines.append("")

    lines.append("Lanes")
    for lane, region in regions.items():
        lane_paths = [path for path in paths if path["start_unit"] == lane or path["end_unit"] == lane]
        crossing = [path for path in lane_paths if path["split"] == lane]
        worst = min((path["slack"] for path in crossing), default=None)
        places = ", ".join(f"{size} around ({x:.0f}, {y:.0f})" for size, (x, y) in zip(region["sizes"], region["centres"]))
        lines.append(f"{lane}: {region['cells']} named cells in {len(region['sizes'])} region(s): {places} um; "
                     f"{len(lane_paths)} of the paths above start or end in it, {len(crossing)} cross between regions"
                     + (f" (worst {worst:.1f} ps)" if worst is not None else ""))
    lines.append("")
    known = sum(vt_counts[vt] for vt in ("L", "R", "SL"))
    lines.append(f"Threshold voltage of {cell_count} standard cells: " + ", ".join(
        f"{name} {100.0 * vt_counts[vt] / known:.1f}%" for vt, name in (("L", "LVT"), ("R", "RVT"), ("SL", "SLVT"))))
    return lines


parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
parser.add_argument("folder", help="what path_causes.tcl wrote")
parser.add_argument("--compare", help="a second folder, reported below the first")
parser.add_argument("--out", help="also write the report to this file")
arguments = parser.parse_args()

text = lines_for(arguments.folder, "database")
if arguments.compare:
    text += ["", ""] + lines_for(arguments.compare, "compared with")
output = "\n".join(text) + "\n"
print(output, end="")
if arguments.out:
    Path(arguments.out).write_text(output)
