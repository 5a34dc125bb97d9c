#!/usr/bin/env python3
"""Fails when the Makefile gives one variable a value in two places.

Recipes read a variable when they run, after the whole Makefile is read, so a second ':=' or '=' of a name
silently replaces the first for every recipe, also for recipes written above it. This is how release 1.0's final
stage came to run the credit-overflow ECO's steps (eco_steps was defined for both). Appending with '+=' and
target-specific values ('target: name := value') are not assignments of the global name and are not counted.

Usage: make_vars_check.py [MAKEFILE]     (default: Makefile)
       make_vars_check.py --bad-input    checks a copy of the Makefile with one variable defined twice; must fail
"""
import re
import sys

ASSIGN = re.compile(r"^(?:override\s+|export\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*(::=|:=|\?=|!=|=)")
DEFINE = re.compile(r"^define\s+([A-Za-z_][A-Za-z0-9_]*)")


def assignments(lines):
    """(name, line number) of every global assignment outside recipes and define bodies."""
    found = []
    in_define = False
    for number, line in enumerate(lines, 1):
        if in_define:
            if line.startswith("endef"):
                in_define = False
            continue
        if line.startswith("\t"):
            continue
        match = DEFINE.match(line)
        if match:
            found.append((match.group(1), number))
            in_define = True
            continue
        match = ASSIGN.match(line)
        if match:
            found.append((match.group(1), number))
    return found


def check(lines, label):
    seen = {}
    for name, number in assignments(lines):
        seen.setdefault(name, []).append(number)
    twice = {name: numbers for name, numbers in seen.items() if len(numbers) > 1}
    if not seen:
        print(f"FAIL: make_vars_check: {label}: no assignment read")
        return False
    if twice:
        for name, numbers in sorted(twice.items()):
            print(f"FAIL: make_vars_check: {label}: {name} is assigned on lines {', '.join(map(str, numbers))}")
        return False
    print(f"PASS: make_vars_check: {label}: {len(seen)} variables, each assigned once")
    return True


def main():
    args = sys.argv[1:]
    if args == ["--bad-input"]:
        lines = open("Makefile").read().splitlines()
        name = assignments(lines)[0][0]
        lines.append(f"{name} := a second value")
        return 0 if check(lines, "Makefile with a second assignment appended") else 1
    path = args[0] if args else "Makefile"
    return 0 if check(open(path).read().splitlines(), path) else 1


if __name__ == "__main__":
    sys.exit(main())
