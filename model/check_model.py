#!/usr/bin/env python3
"""Checks of the bit-exact model against exact arithmetic and a floating-point 3D DFT."""

import argparse
import pathlib
import sys
from fractions import Fraction

import numpy as np

import fft_model as model
import schedule

ROOT = pathlib.Path(__file__).resolve().parent.parent
UNIT = ROOT / "tests" / "cases" / "unit"
SEED = 7321

# Position bit held by each local slot after a forward, per axis size. The node's coordinate
# holds the bits above, so node c holds the positions 8c to 8c + 7 in this order.
FORWARD_BLOCK = {4: [2, 0, 1], 8: [0, 1, 2], 16: [1, 2, 0]}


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


def random_grid(rng, sizes, amplitude):
    shape = tuple(8 * sizes[axis] for axis in (2, 1, 0)) + (2,)
    return rng.integers(-amplitude, amplitude + 1, size=shape)


def describe(config):
    names = "xyz"
    sizes = "x".join(str(size) for size in config.sizes)
    order = "".join(names[axis] for axis in config.order)
    return f"{sizes} order {order} {'inverse' if config.inverse else 'forward'}"


# Arithmetic

def exact_finish(value, shift):
    return max(model.MIN16, min(model.MAX16, round(Fraction(value, 1 << shift))))


def exact_butterfly(a, b, w, scale):
    product = (w[0] * b[0] - w[1] * b[1], w[0] * b[1] + w[1] * b[0])
    plus = tuple(exact_finish((a[part] << 15) + product[part], 15 + scale) for part in (0, 1))
    minus = tuple(exact_finish((a[part] << 15) - product[part], 15 + scale) for part in (0, 1))
    return plus, minus


def check_butterfly(results, rng):
    edges = [model.MIN16, model.MIN16 + 1, -16385, -16384, -1, 0, 1, 16384, 16385, model.MAX16]
    operands = rng.integers(model.MIN16, model.MAX16 + 1, size=(4000, 6))
    operands[:2000] = rng.choice(edges, size=(2000, 6))
    scales = rng.integers(0, 2, size=4000)
    mismatches = 0
    for row, scale in zip(operands.tolist(), scales.tolist()):
        a, b, w = (row[0], row[1]), (row[2], row[3]), (row[4], row[5])
        plus, minus = model.butterfly(np.array(a), np.array(b), np.array(w), scale)
        if (tuple(plus.tolist()), tuple(minus.tolist())) != exact_butterfly(a, b, w, scale):
            mismatches += 1
    results.record("butterfly against exact rationals", mismatches == 0, f"4000 operand sets, {mismatches} differ")


def check_twiddles(results, twiddles):
    table = twiddles
    special = [
        (table[0, 0].tolist() == [32767, 0], "W^0 forward"),
        (table[1, 0].tolist() == [32767, 0], "W^0 inverse"),
        (table[0, 32].tolist() == [0, -32768], "-j forward"),
        (table[1, 32].tolist() == [0, 32767], "+j inverse"),
        (table[0, 64].tolist() == [-32768, 0], "-1 forward"),
    ]
    bad = [name for ok, name in special if not ok]
    angle = 2.0 * np.pi * np.arange(128) / 128.0
    error = 0.0
    for inverse, sign in ((0, -1.0), (1, 1.0)):
        ideal = np.stack([np.cos(angle), sign * np.sin(angle)], axis=-1) * 32768.0
        ideal = np.clip(ideal, model.MIN16, model.MAX16)
        error = max(error, float(np.max(np.abs(table[inverse] - ideal))))
    results.record("twiddle values", not bad and error <= 0.5 + 1e-9,
                   f"exact quarter turns {'ok' if not bad else 'wrong: ' + ', '.join(bad)}, "
                   f"max distance from 32768 v clamped {error:.3f} LSB")


def read_hex(path):
    rows = []
    for line in path.read_text().splitlines():
        line = line.strip()
        if line and not line.startswith("//"):
            rows.append([int(field, 16) for field in line.split()])
    return rows


def point(value):
    return model.unpack_points(value, 1)[0]


def check_unit_vectors(results, twiddles):
    """The lane and twiddle vectors come from a separate implementation, so they cross-check this one."""
    lane_path = UNIT / "fft_lane.hex"
    twiddle_path = UNIT / "fft_twiddle.hex"
    if not lane_path.exists() or not twiddle_path.exists():
        results.record("unit vectors", False, f"missing {lane_path} or {twiddle_path}")
        return
    mismatches = 0
    rows = read_hex(lane_path)
    for a, b, w, scale, out_a, out_b in rows:
        plus, minus = model.butterfly(point(a), point(b), point(w), scale)
        if model.pack_points([plus]) != out_a or model.pack_points([minus]) != out_b:
            mismatches += 1
    results.record("butterfly against fft_lane.hex", mismatches == 0 and len(rows) > 0,
                   f"{len(rows)} vectors, {mismatches} differ")
    mismatches = 0
    rows = read_hex(twiddle_path)
    for exponent0, exponent1, inverse, w0, w1 in rows:
        if (model.pack_points([twiddles[inverse, exponent0]]) != w0
                or model.pack_points([twiddles[inverse, exponent1]]) != w1):
            mismatches += 1
    results.record("twiddles against fft_twiddle.hex", mismatches == 0 and len(rows) > 0,
                   f"{len(rows)} vectors, {mismatches} differ")


# Against the floating-point DFT

def rounding_rms(configs):
    """RMS error per part that rounding alone predicts, with each stage's rounding uniform and independent."""
    variance = 0.0
    for config in configs:
        for axis in config.order:
            for scale in config.scale_bits(axis):
                variance = 2.0 * variance / 4 ** scale + 1.0 / 12.0
    return variance ** 0.5


def rms_error(out, expected):
    difference = np.concatenate([(out[..., 0] - expected.real).ravel(), (out[..., 1] - expected.imag).ravel()])
    return float(np.sqrt(np.mean(difference ** 2)))


def check_float(results, rng, config, amplitude, twiddles):
    """Max error against the worst-case bound, and RMS error against what rounding alone predicts."""
    grid = random_grid(rng, config.sizes, amplitude)
    stats = model.new_stats()
    out = model.global_transform(grid, config, twiddles, stats)
    expected = model.reference_output(grid, config)
    error = model.max_error(out, expected)
    rms = rms_error(out, expected)
    bound = model.error_bound(config, amplitude * np.sqrt(2.0))
    predicted = rounding_rms([config])
    ok = error <= bound and rms <= 1.5 * predicted and stats["saturated"] == 0
    results.record(f"float DFT {describe(config)}", ok,
                   f"max error {error:.2f} LSB (bound {bound:.1f}), RMS {rms:.2f} "
                   f"(rounding predicts {predicted:.2f}), saturated {stats['saturated']}")


def check_orders(results):
    """Every stage issues its groups in the counter order of schedule.stage_bases, and a round's order is
    the order in which the partner sent its words. Every stage before a round sends evenly, so that the
    words waiting to leave at one word a cycle never exceed one flit."""
    problems = []
    stages = 0
    worst = 0
    for nodes in (4, 8, 16):
        for inverse in (False, True):
            for axis in range(3):
                for coord, plans in model.axis_plans(nodes, inverse, axis).items():
                    for index, plan in enumerate(plans):
                        previous = plans[index - 1]["bit"] if index else None
                        bases = schedule.stage_bases(plan["entry"], previous, plan["entry"]["send_bit"])
                        groups = [schedule.group_points(plan["bit"], base) for base in bases]
                        plus = [pair[0] for group in groups for pair in group]
                        minus = [pair[1] for group in groups for pair in group]
                        if plus != plan["plus"].tolist() or minus != plan["minus"].tolist():
                            problems.append(f"P={nodes} {'inverse' if inverse else 'forward'} axis {axis} "
                                            f"node {coord} stage {index}")
                        stages += 1
                        if plan["sent_counts"] is None:
                            continue
                        backlog = 0
                        for start in range(128):
                            waiting = 0
                            for count in plan["sent_counts"][start:]:
                                waiting += count - 1
                                backlog = max(backlog, waiting)
                        worst = max(worst, backlog)
    results.record("issue order and send rate", not problems and worst <= 2,
                   f"{stages} stages, order differs in {len(problems)}"
                   f"{' (' + ', '.join(problems[:3]) + ')' if problems else ''}, worst send backlog {worst} words")


def check_block_order(results):
    """The forward ends with node c holding positions 8c to 8c + 7, and the inverse on the cyclic share."""
    problems = []
    for nodes, slots in FORWARD_BLOCK.items():
        p = schedule.log2(nodes)
        forward = model.output_mapping(nodes, False)
        if forward != (slots, list(range(3, p + 3))):
            problems.append(f"forward {nodes}: {forward}")
        inverse = model.output_mapping(nodes, True)
        if inverse != ([p, p + 1, p + 2], list(range(p))):
            problems.append(f"inverse {nodes}: {inverse}")
    results.record("output block order", not problems, "; ".join(problems) or
                   "forward node c holds positions 8c..8c+7 (frequencies bit-reversed), inverse the cyclic share")


def expected_node(spectrum, config, coord):
    """A node's expected memory, from the documented block order rather than the model's mapping tables."""
    index = []
    for axis in range(3):
        nodes = config.sizes[axis]
        bits = config.bits(axis)
        local = np.arange(8)
        if config.inverse:
            index.append(coord[axis] + nodes * local)
        else:
            offset = sum(((local >> u) & 1) << FORWARD_BLOCK[nodes][u] for u in range(3))
            index.append(model.bit_reverse(8 * coord[axis] + offset, bits))
    return spectrum[np.ix_(index[2], index[1], index[0])].reshape(512)


def check_distributed(results, rng, config, amplitude, twiddles):
    grid = random_grid(rng, config.sizes, amplitude)
    out = model.global_transform(grid, config, twiddles)
    mapping_in = model.mappings_in(config)
    mapping_out = model.mappings_out(config)
    bricks = {coord: model.brick_from_grid(grid, mapping_in, coord) for coord in config.nodes()}
    memories, _ = model.distributed_transform(bricks, config, twiddles=twiddles)
    differ = sum(not np.array_equal(memories[coord], model.brick_from_grid(out, mapping_out, coord))
                 for coord in config.nodes())
    results.record(f"distributed against global {describe(config)}", differ == 0,
                   f"{len(memories)} nodes, {differ} differ")

    # every node against the float DFT, placed by the documented block order
    if config.inverse:
        values = grid[..., 0] + 1j * grid[..., 1]
        reverse = [model.bit_reverse(np.arange(8 * config.sizes[axis]), config.bits(axis)) for axis in (2, 1, 0)]
        shift = sum(sum(config.scale_bits(axis)) for axis in range(3))
        spectrum = np.fft.ifftn(values[np.ix_(*reverse)]) * values.size / 2.0 ** shift
    else:
        shift = sum(sum(config.scale_bits(axis)) for axis in range(3))
        spectrum = np.fft.fftn(grid[..., 0] + 1j * grid[..., 1]) / 2.0 ** shift
    error = max(model.max_error(memories[coord], expected_node(spectrum, config, coord)) for coord in memories)
    bound = model.error_bound(config, amplitude * np.sqrt(2.0))
    results.record(f"node blocks against float DFT {describe(config)}", error <= bound,
                   f"max error {error:.2f} LSB, bound {bound:.1f}")


def check_round_trip(results, rng, sizes, forward_order, inverse_order, twiddles):
    forward = model.Config(sizes, False, forward_order, model.alternating_scale(sizes, 0))
    inverse = model.Config(sizes, True, inverse_order, model.alternating_scale(sizes, 1))
    grid = random_grid(rng, sizes, 4000)
    stats = model.new_stats()
    spectrum = model.global_transform(grid, forward, twiddles, stats)
    back = model.global_transform(spectrum, inverse, twiddles, stats)
    error = back - grid
    rms = float(np.sqrt(np.mean(error.astype(float) ** 2)))
    worst = int(np.max(np.abs(error)))
    predicted = rounding_rms([forward, inverse])
    ok = rms <= 1.5 * predicted and worst <= 8 * predicted and stats["saturated"] == 0
    results.record(f"round trip {describe(forward)} then {describe(inverse).split(' ', 1)[1]}", ok,
                   f"RMS {rms:.2f} LSB (rounding predicts {predicted:.2f}), max {worst} LSB")


# Review finding R1

def check_line(results, twiddles):
    """The line x[0] = +1, x[1] = -1 at y = z = 0. The y and z stages only copy a line at position 0,
    so the error bound of the x axis alone holds for the whole transform."""
    config = model.Config((8, 8, 8), False, (0, 1, 2), model.scale_register([1] * 6, [0] * 6, [0] * 6))
    grid = np.zeros((64, 64, 64, 2), dtype=np.int64)
    grid[0, 0, 0, 0] = model.MAX16
    grid[0, 0, 1, 0] = model.MIN16
    expected = model.reference_output(grid, config)
    bound = model.error_bound(model.Config(config.sizes, False, (0,), config.scale), 32768.0)

    cyclic = model.global_transform(grid, config, twiddles)
    cyclic_error = model.max_error(cyclic, expected)
    results.record("R1 line on the cyclic share", cyclic_error <= bound,
                   f"max error {cyclic_error:.2f} LSB, bound {bound:.1f}")

    # Node c holds x[8c + l] at local index l, which the engine takes as position c + 8l.
    position = np.arange(64)
    contiguous_grid = grid[:, :, 8 * (position % 8) + position // 8]
    contiguous = model.global_transform(contiguous_grid, config, twiddles)

    # No output order can repair it: compare the sorted moduli with the true spectrum's.
    true_moduli = np.sort(np.abs(expected).ravel())
    tolerance = bound * np.sqrt(2.0)
    gaps = {}
    zeros = {}
    for name, out in (("cyclic", cyclic), ("contiguous", contiguous)):
        moduli = np.sort(np.abs(out[..., 0] + 1j * out[..., 1]).ravel())
        gaps[name] = float(np.max(np.abs(moduli - true_moduli)))
        zeros[name] = int(np.count_nonzero(moduli <= tolerance))
    true_zeros = int(np.count_nonzero(true_moduli <= tolerance))
    ok = gaps["cyclic"] <= tolerance and gaps["contiguous"] > tolerance and zeros["contiguous"] == 8 * true_zeros
    results.record("R1 line on a contiguous share fails", ok,
                   f"near-zero outputs: true {true_zeros}, cyclic {zeros['cyclic']}, "
                   f"contiguous {zeros['contiguous']}; sorted modulus gap cyclic {gaps['cyclic']:.2f}, "
                   f"contiguous {gaps['contiguous']:.1f} LSB")


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    # With this flag every float check fails, which shows that the checks can fail.
    parser.add_argument("--wrong-twiddle-sign", action="store_true",
                        help="negate the imaginary part of every twiddle")
    args = parser.parse_args(argv)

    twiddles = model.TWIDDLES
    if args.wrong_twiddle_sign:
        twiddles = model.TWIDDLES.copy()
        twiddles[..., 1] = np.clip(-twiddles[..., 1], model.MIN16, model.MAX16)

    rng = np.random.default_rng(SEED)
    results = Results()

    # arithmetic
    check_butterfly(results, rng)
    check_twiddles(results, twiddles)
    check_unit_vectors(results, twiddles)

    # whole grid against the float DFT
    workload = model.scale_register([1] * 6, [1, 1, 1, 1, 0, 1], [1, 1, 1, 0, 1, 0])
    mixed = model.scale_register([1] * 6, [1] * 5, [1, 0, 1, 1, 1, 1, 0])
    cases = [
        ((4, 4, 4), (0, 1, 2), model.full_scale((4, 4, 4)), 16000),
        ((8, 8, 8), (2, 0, 1), workload, 2800),
        ((16, 16, 16), (1, 2, 0), model.full_scale((16, 16, 16)), 16000),
        ((4, 16, 8), (2, 0, 1), model.full_scale((4, 16, 8)), 16000),
        ((16, 4, 8), (1, 2, 0), model.full_scale((16, 4, 8)), 16000),
        ((8, 4, 16), (0, 2, 1), mixed, 5700),
        ((8, 8, 8), (1, 0, 2), model.alternating_scale((8, 8, 8), 0), 4000),
        ((16, 8, 4), (2, 1, 0), model.alternating_scale((16, 8, 4), 1), 4000),
    ]
    for sizes, order, scale, amplitude in cases:
        for inverse in (False, True):
            check_float(results, rng, model.Config(sizes, inverse, order, scale), amplitude, twiddles)

    # every node's memory and exchange
    check_orders(results)
    check_block_order(results)
    # each axis size on each axis
    for sizes, order in (((4, 4, 4), (0, 1, 2)), ((4, 16, 8), (2, 0, 1)),
                         ((16, 8, 4), (1, 0, 2)), ((8, 4, 16), (2, 1, 0))):
        for inverse in (False, True):
            config = model.Config(sizes, inverse, order, model.full_scale(sizes))
            check_distributed(results, rng, config, 16000, twiddles)

    check_round_trip(results, rng, (8, 8, 8), (0, 1, 2), (2, 1, 0), twiddles)
    check_round_trip(results, rng, (4, 16, 8), (2, 0, 1), (1, 2, 0), twiddles)
    check_line(results, twiddles)

    print(f"model-check: {results.passed} passed, {results.failed} failed")
    return 0 if results.failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
