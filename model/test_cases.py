#!/usr/bin/env python3
"""Holds the vectors in tests/cases to the model: regenerated alike, and replayed on one node from the files alone."""

import pathlib
import sys
import tempfile

import numpy as np

import fft_model as model
import gen_cases
import schedule

CASES = gen_cases.ROOT / "tests" / "cases"
FILES = ["params.hex", "brick_in.hex", "result_out.hex", "exch_out.hex", "exch_in.hex"]
SIZES = {0: 4, 1: 8, 2: 16}


class Results:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def record(self, name, ok, detail=""):
        print(f"{'PASS' if ok else 'FAIL'} {name}{': ' + detail if detail else ''}")
        if ok:
            self.passed += 1
        else:
            self.failed += 1


def read_lines(path):
    lines = path.read_text().splitlines()
    if not lines or lines[0] != gen_cases.HEADER.rstrip("\n"):
        raise ValueError(f"{path} does not begin with the generator's comment line")
    return lines[1:]


def read_beats(path, transforms):
    lines = read_lines(path)
    if len(lines) != 128 * transforms or any(len(line) != 32 for line in lines):
        raise ValueError(f"{path}: expected {128 * transforms} lines of 32 digits")
    points = np.concatenate([model.unpack_points(int(line, 16), 4) for line in lines])
    return points.reshape(transforms, 512, 2)


def read_flits(path, count):
    lines = read_lines(path)
    if len(lines) != count or any(len(line) != 34 for line in lines):
        raise ValueError(f"{path}: expected {count} lines of 34 digits")
    heads = [int(line[:2], 16) for line in lines]
    data = np.stack([model.unpack_points(int(line[2:], 16), 4) for line in lines])
    return heads, data


def config_from_params(params):
    transforms, rounds, ctrl, axis_size, node, axis_order, scale = params
    sizes = tuple(SIZES[(axis_size >> (4 * axis)) & 3] for axis in range(3))
    order = tuple((axis_order >> (2 * slot)) & 3 for slot in range(3))
    coord = tuple((node >> (4 * axis)) & 15 for axis in range(3))
    config = model.Config(sizes, bool(ctrl & 2), order, scale)
    return config, coord, transforms, rounds


def expected_heads(config, sequence):
    """The round list: each axis in order, rounds with k = p-1 down to 0 forward, 0 up to p-1 inverse."""
    heads = []
    for axis in config.order:
        p = schedule.log2(config.sizes[axis])
        for r in range(p):
            k = r if config.inverse else p - 1 - r
            heads.append(k | (axis << 2) | (int(config.inverse) << 4) | ((sequence % 8) << 5))
    return heads


def check_regenerated(results):
    with tempfile.TemporaryDirectory() as folder:
        gen_cases.generate(pathlib.Path(folder), verbose=False)
        for name, _ in gen_cases.CASES:
            differ = [file for file in FILES
                      if not (CASES / name / file).exists()
                      or (CASES / name / file).read_bytes() != (pathlib.Path(folder) / name / file).read_bytes()]
            results.record(f"{name} regenerates alike", not differ, ", ".join(differ) or "5 files")


def check_replay(results, name):
    """A single node fed brick_in and exch_in must give result_out and exch_out."""
    folder = CASES / name
    params = [int(line, 16) for line in read_lines(folder / "params.hex")]
    config, coord, transforms, rounds = config_from_params(params)
    problems = []
    if params[2] & 1 == 0:
        problems.append("enable bit clear")
    if rounds != config.rounds() or not 1 <= transforms <= 4:
        problems.append(f"transforms {transforms}, rounds {rounds}")
    bricks = read_beats(folder / "brick_in.hex", transforms)
    expected = read_beats(folder / "result_out.hex", transforms)
    out_heads, out_data = read_flits(folder / "exch_out.hex", transforms * rounds * 64)
    in_heads, in_data = read_flits(folder / "exch_in.hex", transforms * rounds * 64)
    if in_heads != out_heads:
        problems.append("exch_in and exch_out headers differ")

    for sequence in range(transforms):
        if not bricks[sequence].any():
            problems.append(f"transform {sequence}: brick all zero")
        base = sequence * rounds * 64
        partner = [in_data[base + 64 * g:base + 64 * (g + 1)] for g in range(rounds)]
        memory, sent = model.replay_node(bricks[sequence], coord, config, partner, sequence)
        if not np.array_equal(memory, expected[sequence]):
            problems.append(f"transform {sequence}: result differs")
        heads = [head for head, _ in sent]
        if heads != expected_heads(config, sequence):
            problems.append(f"transform {sequence}: round list {heads}")
        for g, (head, flits) in enumerate(sent):
            lines = slice(base + 64 * g, base + 64 * (g + 1))
            if any(h != head for h in out_heads[lines]) or not np.array_equal(flits, out_data[lines]):
                problems.append(f"transform {sequence} round {g}: sent flits differ")
    results.record(f"{name} replays on node {coord}", not problems,
                   "; ".join(problems) or f"{transforms} transforms, {rounds} rounds each")


def main():
    results = Results()
    total = 0
    for name, _ in gen_cases.CASES:
        try:
            check_replay(results, name)
        except (OSError, ValueError) as error:
            results.record(f"{name} replays", False, str(error))
        total += sum(path.stat().st_size for path in (CASES / name).glob("*.hex"))
    results.record("cases under 3 MB", total <= gen_cases.SIZE_LIMIT, f"{total} bytes")
    check_regenerated(results)
    print(f"test_cases: {results.passed} passed, {results.failed} failed")
    return 0 if results.failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
