#!/usr/bin/env python3
"""Share of ASAP7 standard cells that are SLVT, from a gate-level netlist or a DEF (target: at most 25%)."""

import argparse
import re
import sys
import tempfile
from collections import Counter
from pathlib import Path

from gating_share import Netlist, NetlistError

LIMIT_PERCENT = 25.0

KIT_CELL = re.compile(r"_ASAP7_75t_(\w+)$")
THRESHOLDS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def def_cells(path):
    """Instance name to cell from the COMPONENTS section, whose count must match its header."""
    text = Path(path).read_text()
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.MULTILINE | re.DOTALL)
    if section is None:
        raise NetlistError("no COMPONENTS section")
    cells = {}
    for entry in section.group(2).split(";"):
        words = entry.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            raise NetlistError(f"unreadable component {' '.join(words[:6])}")
        cells[words[1]] = words[2]
    if len(cells) != int(section.group(1)):
        raise NetlistError(f"read {len(cells)} components, the header says {section.group(1)}")
    return cells


def report(path):
    print(f"reading {path}")
    try:
        if Path(path).suffix.lower() == ".def":
            cells = def_cells(path)
        else:
            cells = Netlist(path).cells
    except (OSError, NetlistError) as error:
        print(f"FAIL: vt_share: cannot read {path}: {error}")
        return 1

    # classify by the kit's name suffix
    counts = Counter()
    slvt_types = Counter()
    physical = Counter()
    others = Counter()
    for cell in cells.values():
        match = KIT_CELL.search(cell)
        if match is None:
            others[cell] += 1
        elif match.group(1) not in THRESHOLDS:
            print(f"FAIL: vt_share: {cell} has no known threshold suffix")
            return 1
        elif PHYSICAL_ONLY.match(cell):
            physical[cell] += 1
        else:
            counts[THRESHOLDS[match.group(1)]] += 1
            if match.group(1) == "SL":
                slvt_types[cell] += 1

    total = sum(counts.values())
    print(f"{len(cells)} instances: {total} standard cells counted, "
          f"{sum(physical.values())} fill, tap and decap cells left out, {sum(others.values())} other (macros) left out")
    for cell, count in sorted(others.items()):
        print(f"  left out {count} {cell}")
    if total == 0:
        print("FAIL: vt_share: no standard cells found")
        return 1
    print("split: " + ", ".join(f"{name} {counts[name]} ({100.0 * counts[name] / total:.1f}%)"
                                for name in ("LVT", "RVT", "SLVT")))
    if slvt_types:
        print("most used SLVT cells: " + ", ".join(f"{cell} {count}" for cell, count in slvt_types.most_common(8)))

    share = 100.0 * counts["SLVT"] / total
    verdict = "PASS" if share <= LIMIT_PERCENT else "FAIL"
    print(f"{verdict}: vt_share: SLVT {share:.1f}% of standard cells, limit {LIMIT_PERCENT:.0f}%")
    return 0 if verdict == "PASS" else 1


# A failing case: 3 SLVT of 10 logic cells, 30%, which would read 15% if the 10 tap and fill cells counted
EXAMPLE = """VERSION 5.8 ;
DESIGN example ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 21 ;
    - u_macro fakeram7_128x64 + FIXED ( 0 0 ) N ;
    - \\u_lane.sum\\[0\\] FAx1_ASAP7_75t_SL + PLACED ( 100 0 ) N ;
    - u_lane.carry NAND2xp33_ASAP7_75t_SL + PLACED ( 200 0 ) N ;
    - clkbuf_0_core_clk BUFx4_ASAP7_75t_SL
      + SOURCE TIMING + PLACED ( 300 0 ) N ;
    - u_lane.and AND2x2_ASAP7_75t_R + PLACED ( 400 0 ) N ;
    - u_lane.inv INVx1_ASAP7_75t_R + PLACED ( 500 0 ) N ;
    - u_lane.or OR2x2_ASAP7_75t_R + PLACED ( 600 0 ) N ;
    - u_lane.xor XOR2xp5_ASAP7_75t_R + PLACED ( 700 0 ) N ;
    - u_lane.reg DFFHQNx1_ASAP7_75t_L + PLACED ( 800 0 ) N ;
    - u_gate.u_icg ICGx1_ASAP7_75t_L + PLACED ( 900 0 ) N ;
    - tie_low TIELOx1_ASAP7_75t_L + PLACED ( 1000 0 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 0 270 ) N ;
    - TAP_1 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 0 540 ) N ;
    - TAP_2 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 0 810 ) N ;
    - FILLER_0 FILLERxp5_ASAP7_75t_R + SOURCE DIST + PLACED ( 100 270 ) N ;
    - FILLER_1 FILLERxp5_ASAP7_75t_R + SOURCE DIST + PLACED ( 200 270 ) N ;
    - FILLER_2 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 300 270 ) N ;
    - FILLER_3 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 400 270 ) N ;
    - DECAP_0 DECAPx2_ASAP7_75t_R + SOURCE DIST + PLACED ( 500 270 ) N ;
    - DECAP_1 DECAPx2_ASAP7_75t_R + SOURCE DIST + PLACED ( 600 270 ) N ;
    - DECAP_2 DECAPx4_ASAP7_75t_R + SOURCE DIST + PLACED ( 700 270 ) N ;
END COMPONENTS
END DESIGN
"""


if __name__ == "__main__":
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", nargs="?", help="gate-level Verilog, or a DEF (by its .def suffix)")
    parser.add_argument("--example", action="store_true",
                        help="run on a small built-in DEF with 30%% SLVT logic cells (must fail)")
    arguments = parser.parse_args()
    if arguments.example:
        with tempfile.TemporaryDirectory() as folder:
            path = Path(folder) / "example_placed.def"
            path.write_text(EXAMPLE)
            sys.exit(report(path))
    if not arguments.design:
        parser.error("give a netlist or a DEF, or --example")
    sys.exit(report(arguments.design))
