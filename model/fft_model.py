"""Bit-exact model of the fft_engine's distributed 3D transform."""

import functools
import math
from dataclasses import dataclass

import numpy as np

import schedule

MIN16 = -32768
MAX16 = 32767
SIZE_CODES = {4: 0, 8: 1, 16: 2}


@dataclass(frozen=True)
class Config:
    """One transform as the registers set it up. Axes are numbered 0 x, 1 y, 2 z."""

    sizes: tuple
    inverse: bool
    order: tuple
    scale: int

    def bits(self, axis):
        return schedule.log2(self.sizes[axis]) + 3

    def scale_bits(self, axis):
        field = (self.scale >> (8 * axis)) & 0x7F
        return [(field >> stage) & 1 for stage in range(self.bits(axis))]

    def rounds(self):
        return sum(schedule.log2(size) for size in self.sizes)

    def ctrl(self):
        return 1 | (int(self.inverse) << 1)

    def axis_size(self):
        return sum(SIZE_CODES[size] << (4 * axis) for axis, size in enumerate(self.sizes))

    def axis_order(self):
        return sum(axis << (2 * slot) for slot, axis in enumerate(self.order))

    def nodes(self):
        return [(x, y, z) for z in range(self.sizes[2]) for y in range(self.sizes[1]) for x in range(self.sizes[0])]


def scale_register(x_bits, y_bits, z_bits):
    """SCALE value from per-stage bit lists of the three axes."""
    value = 0
    for axis, stage_bits in enumerate((x_bits, y_bits, z_bits)):
        for stage, bit in enumerate(stage_bits):
            value |= bit << (8 * axis + stage)
    return value


def full_scale(sizes):
    return scale_register(*[[1] * (schedule.log2(size) + 3) for size in sizes])


def alternating_scale(sizes, first):
    """Scale 1 on every other stage from stage first, so that a forward from 0 and an inverse from 1 undo each other."""
    return scale_register(*[[int(stage % 2 == first) for stage in range(schedule.log2(size) + 3)] for size in sizes])


def node_register(coord):
    return coord[0] | (coord[1] << 4) | (coord[2] << 8)


# Twiddles

def quantize(value):
    """Q1.15 component: nearest with ties away from zero, clamped, so +1 is 32767 and -1 is -32768."""
    scaled = 32768.0 * value
    rounded = math.floor(abs(scaled) + 0.5)
    return max(MIN16, min(MAX16, rounded if scaled >= 0 else -rounded))


def exact_cos_sin(exponent):
    """cos and sin of 2 pi exponent / 128, exact on the axes."""
    exponent %= 128
    quarter = {0: (1, 0), 32: (0, 1), 64: (-1, 0), 96: (0, -1)}
    if exponent in quarter:
        return quarter[exponent]
    angle = 2.0 * math.pi * exponent / 128.0
    return math.cos(angle), math.sin(angle)


def make_twiddles():
    """Table [inverse, e128] -> (real, imaginary) of W = cos - j sin, conjugated for the inverse."""
    table = np.zeros((2, 128, 2), dtype=np.int64)
    for inverse in (0, 1):
        for exponent in range(128):
            cosine, sine = exact_cos_sin(exponent)
            table[inverse, exponent] = (quantize(cosine), quantize(sine if inverse else -sine))
    return table


TWIDDLES = make_twiddles()


def bit_reverse(values, width):
    values = np.asarray(values, dtype=np.int64)
    out = np.zeros_like(values)
    for bit in range(width):
        out |= ((values >> bit) & 1) << (width - 1 - bit)
    return out


def exponents(bits, stage, inverse, positions):
    """e128 of the butterflies of one stage of an axis of 2^bits points, from the positions of their a points."""
    positions = np.asarray(positions, dtype=np.int64)
    step = 64 >> stage
    if inverse:
        return (positions & ((1 << stage) - 1)) * step
    return bit_reverse(positions >> (bits - stage), stage) * step


# Butterfly

def finish(values, shift, stats=None):
    """values / 2^shift, rounded half to even and saturated to 16 bits."""
    quotient = values >> shift
    remainder = values & ((1 << shift) - 1)
    half = 1 << (shift - 1)
    tie = remainder == half
    quotient += (remainder > half) | (tie & ((quotient & 1) == 1))
    if stats is not None:
        stats["ties"] += int(np.count_nonzero(tie))
        stats["saturated"] += int(np.count_nonzero((quotient > MAX16) | (quotient < MIN16)))
    return np.minimum(np.maximum(quotient, MIN16), MAX16)


def butterfly(a, b, w, scale, stats=None):
    """a + w*b and a - w*b at full width, then shifted by 15 + scale. Points are int64 (..., 2) arrays."""
    product = np.stack([w[..., 0] * b[..., 0] - w[..., 1] * b[..., 1],
                        w[..., 0] * b[..., 1] + w[..., 1] * b[..., 0]], axis=-1)
    shifted = a << 15
    results = finish(np.stack([shifted + product, shifted - product]), 15 + int(scale), stats)
    if stats is not None:
        stats["butterflies"] += int(np.prod(product.shape[:-1]))
        # R8: a quarter-turn twiddle against an operand part above 16,384
        quarter = (w[..., 0] == 0) & (np.abs(w[..., 1]) >= MAX16)
        large = np.maximum(np.abs(b[..., 0]), np.abs(b[..., 1])) > 16384
        stats["quarter_large"] += int(np.count_nonzero(quarter & large))
    return results[0], results[1]


def new_stats():
    return {"butterflies": 0, "ties": 0, "saturated": 0, "quarter_large": 0}


# Mappings between positions and node memories

def input_mapping(nodes, inverse):
    """(L, C) of an axis before a transform: natural for the forward, the forward's final state for the inverse."""
    p = schedule.log2(nodes)
    if inverse:
        return schedule.forward_final_mapping(nodes)
    return [p, p + 1, p + 2], list(range(p))


def output_mapping(nodes, inverse):
    _, slots, cbits = schedule.axis_stages(nodes, inverse, 0)
    return slots, cbits


def coord_part(cbits, coord):
    return sum(((coord >> k) & 1) << position_bit for k, position_bit in enumerate(cbits))


def axis_positions(mapping, coord):
    """Positions held by local index 0..7 of one axis on the node at coord."""
    slots, cbits = mapping
    base = coord_part(cbits, coord)
    return np.array([base + sum(((local >> u) & 1) << slots[u] for u in range(3)) for local in range(8)])


def brick_from_grid(grid, mappings, coord):
    """A node's 512 points, local index z*64 + y*8 + x, from a grid indexed [z, y, x] by position."""
    px, py, pz = (axis_positions(mappings[axis], coord[axis]) for axis in range(3))
    return grid[np.ix_(pz, py, px)].reshape(512, 2).copy()


def mappings_in(config):
    return [input_mapping(config.sizes[axis], config.inverse) for axis in range(3)]


def mappings_out(config):
    return [output_mapping(config.sizes[axis], config.inverse) for axis in range(3)]


# Global model

def global_transform(grid, config, twiddles=TWIDDLES, stats=None):
    """The transform on the whole grid, indexed [z, y, x] by position: every butterfly depends only on positions."""
    data = np.array(grid, dtype=np.int64)
    for axis in config.order:
        dim = 2 - axis
        bits = config.bits(axis)
        scales = config.scale_bits(axis)
        work = np.ascontiguousarray(np.moveaxis(data, dim, -2))
        lead = work.shape[:-2]
        for stage in range(bits):
            pair = stage if config.inverse else bits - 1 - stage
            high = 1 << (bits - 1 - pair)
            low = 1 << pair
            view = work.reshape(lead + (high, 2, low, 2))
            positions = (np.arange(high)[:, None] << (pair + 1)) + np.arange(low)[None, :]
            w = twiddles[int(config.inverse)][exponents(bits, stage, config.inverse, positions)]
            plus, minus = butterfly(view[..., 0, :, :], view[..., 1, :, :], w, scales[stage], stats)
            view[..., 0, :, :] = plus
            view[..., 1, :, :] = minus
        data = np.moveaxis(work, -2, dim)
    return np.ascontiguousarray(data)


# Issue plan of one axis

def local_groups(stages, index):
    """Groups of local stage index of a transform_stages list, in issue order."""
    st = stages[index]
    later = [x["bit"] for x in stages if x["kind"] == "round" and x["axis"] == st["axis"]][1:]
    return [schedule.group_points(st["bit"], base) for base in schedule.local_order(st, later)]


def round_groups(t, words):
    """Groups of a round stage with pair bit t, one a received word: lo on lane 0, hi on lane 1."""
    tb = 1 << t
    return [((lo & ~tb, lo | tb), (hi & ~tb, hi | tb)) for lo, hi in words]


def local_axis_part(slots, axis):
    """Per local index 0..511, the part of its position on the axis that the local slots give."""
    index = np.arange(512)
    part = np.zeros(512, dtype=np.int64)
    for u in range(3):
        part |= ((index >> (3 * axis + u)) & 1) << slots[u]
    return part


@functools.lru_cache(maxsize=None)
def axis_plans(nodes, inverse, axis):
    """Per node coordinate on the axis, the stage plans of that axis: index arrays in issue order.

    A round stage takes the partner's words in the order the partner sent them.
    """
    sizes = [8, 8, 8]
    sizes[axis] = nodes
    stage_lists = {}
    for coord in range(nodes):
        coords = [0, 0, 0]
        coords[axis] = coord
        stage_lists[coord] = schedule.transform_stages(sizes, inverse, coords, [axis])

    plans = {coord: [] for coord in range(nodes)}
    sent = {}
    for index in range(len(stage_lists[0])):
        next_sent = {}
        for coord in range(nodes):
            st = stage_lists[coord][index]
            t = st["bit"]
            if st["kind"] == "local":
                groups = local_groups(stage_lists[coord], index)
                source = np.array([pair[0] for group in groups for pair in group])
            else:
                received = sent[coord ^ (1 << st["cbit"])]
                assert len(received) == 128
                assert all(((i >> t) & 1) == st["keep"] for word in received for i in word)
                groups = round_groups(t, received)
                source = np.array([i for word in received for i in word])
            # source: the a points of a local stage, the kept points of a round
            outputs = [[g[0][0], g[0][1], g[1][0], g[1][1]] for g in groups]
            plan = {
                "kind": st["kind"], "axis": axis, "stage": st["index"], "bit": t,
                "cbit": st.get("cbit"), "keep": st.get("keep"), "L": st["L"], "C": st["C"],
                "source": source,
                "plus": np.array([pair[0] for group in groups for pair in group]),
                "minus": np.array([pair[1] for group in groups for pair in group]),
                "positions": local_axis_part(st["L"], axis),
                "entry": st,
                "sent": None,
                "sent_counts": None,
            }
            if st["send_bit"] is not None:
                words, per_group = schedule.sent_words(st, outputs)
                assert len(words) == 128
                next_sent[coord] = words
                plan["sent"] = np.array(words)
                plan["sent_counts"] = [len(done) for done in per_group]
            plans[coord].append(plan)
        sent = next_sent
    return {coord: tuple(plan_list) for coord, plan_list in plans.items()}


# Distributed simulation

def header(plan, inverse, sequence):
    return plan["cbit"] | (plan["axis"] << 2) | (int(inverse) << 4) | ((sequence % 8) << 5)


def node_stage(memory, plan, coord, config, inbox=None, twiddles=TWIDDLES, stats=None):
    """One stage on one node's 512-point memory, in place. Returns the flits it sends (64, 4, 2) or None.

    inbox: for a round, the partner's 64 flits in the order they were sent.
    """
    axis = plan["axis"]
    bits = config.bits(axis)
    scale = config.scale_bits(axis)[plan["stage"]]
    owner = coord
    if plan["kind"] == "local":
        a = memory[plan["plus"]]
        b = memory[plan["minus"]]
    else:
        partner = inbox.reshape(256, 2)
        own = memory[plan["source"]]
        a, b = (own, partner) if plan["keep"] == 0 else (partner, own)
        owner = coord & ~(1 << plan["cbit"])
    a_positions = plan["positions"][plan["source"]] + coord_part(plan["C"], owner)
    w = twiddles[int(config.inverse)][exponents(bits, plan["stage"], config.inverse, a_positions)]
    plus, minus = butterfly(a, b, w, scale, stats)
    memory[plan["plus"]] = plus
    memory[plan["minus"]] = minus
    if plan["sent"] is None:
        return None
    return memory[plan["sent"]].reshape(64, 4, 2).copy()


def distributed_transform(bricks, config, sequence=0, watch=None, twiddles=TWIDDLES, stats=None):
    """Every node runs the transform on its own memory and trades flits with its partners.

    bricks: {coord: (512, 2)}. watch: a coordinate whose traffic is recorded as
    [(header, our flits, partner flits)] per round; stats counts that node's butterflies.
    """
    memories = {coord: np.array(brick, dtype=np.int64) for coord, brick in bricks.items()}
    traffic = []
    for axis in config.order:
        plans = axis_plans(config.sizes[axis], config.inverse, axis)
        outbox = {}
        for index in range(config.bits(axis)):
            inbox = {}
            if plans[0][index]["kind"] == "round":
                k = plans[0][index]["cbit"]
                for coord in memories:
                    partner = list(coord)
                    partner[axis] ^= 1 << k
                    inbox[coord] = outbox[tuple(partner)]
                if watch is not None:
                    plan = plans[watch[axis]][index]
                    traffic.append((header(plan, config.inverse, sequence),
                                    outbox[watch], inbox[watch]))
            outbox = {}
            for coord, memory in memories.items():
                plan = plans[coord[axis]][index]
                node_stats = stats if coord == watch else None
                flits = node_stage(memory, plan, coord[axis], config, inbox.get(coord), twiddles, node_stats)
                if flits is not None:
                    outbox[coord] = flits
    return memories, traffic


def replay_node(brick, coord, config, partner_flits, sequence=0, twiddles=TWIDDLES):
    """One node alone, fed the partner flits of each round in order. Returns its memory and its own flits."""
    memory = np.array(brick, dtype=np.int64)
    sent = []
    outgoing = None
    rounds = iter(partner_flits)
    for axis in config.order:
        plans = axis_plans(config.sizes[axis], config.inverse, axis)
        for plan in plans[coord[axis]]:
            inbox = None
            if plan["kind"] == "round":
                inbox = next(rounds)
                sent.append((header(plan, config.inverse, sequence), outgoing))
            outgoing = node_stage(memory, plan, coord[axis], config, inbox, twiddles)
    return memory, sent


# Float reference

def reference_output(grid_in, config):
    """Floating-point transform of a position-indexed grid, in the model's output positions."""
    values = grid_in[..., 0] + 1j * grid_in[..., 1]
    shift = sum(sum(config.scale_bits(axis)) for axis in range(3))
    reverse = [bit_reverse(np.arange(8 * config.sizes[axis]), config.bits(axis)) for axis in (2, 1, 0)]
    if config.inverse:
        spectrum = values[np.ix_(*reverse)]
        total = spectrum.size
        return np.fft.ifftn(spectrum) * total / 2.0 ** shift
    return np.fft.fftn(values)[np.ix_(*reverse)] / 2.0 ** shift


def max_error(grid_out, expected):
    return float(max(np.max(np.abs(grid_out[..., 0] - expected.real)),
                     np.max(np.abs(grid_out[..., 1] - expected.imag))))


def error_bound(config, magnitude):
    """Worst-case error in LSBs of any output part, for inputs of modulus at most magnitude that never saturate.

    Per stage, the errors of a and b add, the twiddle adds at most |b| / 2^15.5 and rounding adds
    half an LSB per part (0.71 in modulus), all divided by 2^scale.
    """
    error = 0.0
    for axis in config.order:
        for scale in config.scale_bits(axis):
            error = (2.0 * error + magnitude * 2.0 ** -15.5) / 2 ** scale + 0.71
            magnitude = 2.0 * magnitude / 2 ** scale
    return error


# Hex formats

def pack_points(points):
    """Points (n, 2) to one integer, point 0 in the lowest 32 bits."""
    value = 0
    for p, (real, imaginary) in enumerate(np.asarray(points).tolist()):
        value |= ((int(imaginary) & 0xFFFF) << 16 | (int(real) & 0xFFFF)) << (32 * p)
    return value


def unpack_points(value, count):
    points = np.zeros((count, 2), dtype=np.int64)
    for p in range(count):
        word = (value >> (32 * p)) & 0xFFFFFFFF
        points[p] = (_signed16(word & 0xFFFF), _signed16(word >> 16))
    return points


def _signed16(value):
    return value - 0x10000 if value & 0x8000 else value
