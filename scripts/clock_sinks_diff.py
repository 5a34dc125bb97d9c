#!/usr/bin/env python3
"""Clock sink arrivals of two sign-off timing runs compared, by clock and by sink."""
import argparse
import sys
from collections import defaultdict


def read_sinks(path):
    sinks = defaultdict(dict)
    with open(path) as tsv:
        for line in tsv:
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "sink":
                continue
            if len(fields) != 4:
                sys.exit(f"FAIL: clock_sinks_diff: unparsed sink line in {path}: {line.strip()}")
            sinks[fields[1]][fields[2]] = float(fields[3])
    if not sinks:
        sys.exit(f"FAIL: clock_sinks_diff: no sink lines in {path}")
    return sinks


parser = argparse.ArgumentParser()
parser.add_argument("before", help="sta.tsv of the first run")
parser.add_argument("after", help="sta.tsv of the second run")
parser.add_argument("--show", type=float, default=0.5, help="list sinks that moved by more than this (ps)")
args = parser.parse_args()

before = read_sinks(args.before)
after = read_sinks(args.after)
means = {}
for clock in sorted(set(before) | set(after)):
    old, new = before.get(clock, {}), after.get(clock, {})
    if set(old) != set(new):
        print(f"{clock}: sinks differ: {len(set(old) - set(new))} only before, {len(set(new) - set(old))} only after")
    common = sorted(set(old) & set(new))
    mean_old = sum(old[pin] for pin in common) / len(common)
    mean_new = sum(new[pin] for pin in common) / len(common)
    means[clock] = (mean_old, mean_new)
    moved = [(1000 * (new[pin] - old[pin]), pin) for pin in common if new[pin] != old[pin]]
    print(f"{clock}: {len(common)} sinks, mean {1000 * mean_old:.3f} -> {1000 * mean_new:.3f} ps, "
          f"{len(moved)} moved, sum of moves {sum(delta for delta, _ in moved):.3f} ps")
    for delta, pin in sorted(moved, key=lambda item: -abs(item[0])):
        if abs(delta) > args.show:
            print(f"  {delta:+8.3f} ps  {pin}  {1000 * old[pin]:.3f} -> {1000 * new[pin]:.3f}")
if "cfg_clk" in means and "core_clk" in means:
    offset_old = 1000 * (means["cfg_clk"][0] - means["core_clk"][0])
    offset_new = 1000 * (means["cfg_clk"][1] - means["core_clk"][1])
    print(f"cfg_clk against core_clk's mean: {offset_old:+.3f} -> {offset_new:+.3f} ps")
