"""Stage list, issue order and exchange packing of the fft_engine, shared by the model and the checks."""

X_BITS = (0, 1)


def parity(value):
    return bin(value).count("1") & 1


def log2(value):
    return value.bit_length() - 1


def axis_stages(nodes, inverse, coord):
    """Stages of one axis: (kind, slot, coordinate bit, keep value), plus the mapping after each stage.

    L[u] is the position bit held by local slot u, C[k] the one held by coordinate bit k.
    """
    p = log2(nodes)
    if not inverse:
        slots = [p, p + 1, p + 2]
        cbits = list(range(p))
    else:
        slots, cbits = forward_final_mapping(nodes)
    stages = []
    n_bits = p + 3
    for s in range(n_bits):
        pos_bit = (n_bits - 1 - s) if not inverse else s
        if pos_bit in slots:
            u = slots.index(pos_bit)
            stages.append({"kind": "local", "slot": u, "pos_bit": pos_bit,
                           "L": list(slots), "C": list(cbits)})
            continue
        k = cbits.index(pos_bit)
        if not inverse:
            r = sum(1 for st in stages if st["kind"] == "round")
            m = (2 - r) % 3
        else:
            m = slots.index(k)
        keep = (coord >> k) & 1
        stages.append({"kind": "round", "slot": m, "cbit": k, "keep": keep, "pos_bit": pos_bit,
                       "L": list(slots), "C": list(cbits)})
        slots[m], cbits[k] = cbits[k], slots[m]
    return stages, slots, cbits


def forward_final_mapping(nodes):
    stages, slots, cbits = axis_stages(nodes, False, 0)
    return slots, cbits


def transform_stages(sizes, inverse, coords, order):
    """Every stage of a transform: axis in the given order, local stages then rounds."""
    out = []
    for axis in order:
        stages, _, _ = axis_stages(sizes[axis], inverse, coords[axis])
        for index, st in enumerate(stages):
            st = dict(st)
            st["axis"] = axis
            st["index"] = index
            st["bit"] = 3 * axis + st["slot"]
            out.append(st)
    for i, st in enumerate(out):
        nxt = out[i + 1] if i + 1 < len(out) else None
        st["send_bit"] = None
        if nxt is not None and nxt["kind"] == "round":
            st["send_bit"] = nxt["bit"]
            st["send_value"] = 1 - nxt["keep"]
    return out


def group_points(t, base):
    """The four points of a group for pair bit t: (lane 0 pair, lane 1 pair), each (a index, b index)."""
    tb = 1 << t
    if t in X_BITS:
        q = base & ~3
        if t == 0:
            return ((q, q + 1), (q + 2, q + 3))
        return ((q, q + 2), (q + 1, q + 3))
    return ((base, base | tb), (base ^ 3, (base ^ 3) | tb))


def free_bits(t):
    if t in X_BITS:
        return [2, 3, 4, 5, 6, 7, 8]
    return [b for b in [0, 2, 3, 4, 5, 6, 7, 8] if b != t]


def local_order(st, later_round_bits=()):
    """Group bases of a local stage in issue order (same rule as stage_bases)."""
    return stage_bases(st, None, st["send_bit"])


def round_word(t, index):
    """The kept pair of a round with pair bit t that holds index: (lo, hi), lo in half 0 of the word."""
    if t == 0:
        return (index & ~2, index | 2)
    if t == 1:
        return (index & ~1, index | 1)
    lo = index if not (index & 2) else index ^ 3
    return (lo, lo ^ 3)


def sent_words(st, outputs_in_order):
    """Pack the sent points of a stage into words of the next round, in completion order.

    outputs_in_order: per issued group, the list of output indices in lane order (a0, b0, a1, b1).
    Returns the word list [(lo, hi)] and, per group, the words completed by it.
    """
    sb = st["send_bit"]
    sv = st["send_value"]
    pending = {}
    words = []
    per_group = []
    for outs in outputs_in_order:
        done = []
        for idx in outs:
            if ((idx >> sb) & 1) != sv:
                continue
            lo, hi = round_word(sb, idx)
            key = (lo, hi)
            pending.setdefault(key, set()).add(idx)
            if len(pending[key]) == 2:
                words.append(key)
                done.append(key)
                del pending[key]
        per_group.append(done)
    assert not pending, pending
    return words, per_group


def counter_map(st, prev_bit, next_bit):
    """Counter-to-index map of a stage: (index bit of each counter bit, xor mask).

    On the y and z axes, counter bits 0 and 1 take two of the axis's bits: in the local stage before the first
    round, the round's slot bit and the axis's remaining bit; in a round stage, the previous stage's pair bit and
    the remaining bit. The other counter bits take the free index bits in ascending order. On the x axis all go in
    ascending order, and a round on x2 inverts index bit 0. The model checks (check_orders) that a round stage then
    takes its words in the order in which the partner sends them, and that every stage before a round sends evenly.
    """
    t = st["bit"]
    axis_bits = [3 * st["axis"] + u for u in range(3)]
    first = []
    mask = 0
    if st["axis"] != 0:
        if st["kind"] == "local" and next_bit is not None:
            first = [next_bit]
        elif st["kind"] == "round":
            first = [prev_bit]
        if first:
            first += [b for b in axis_bits if b not in (t, first[0])]
    elif st["kind"] == "round" and t == 2:
        mask = 1
    bits = first + [b for b in free_bits(t) if b not in first]
    return bits, mask


def stage_bases(st, prev_bit, next_bit):
    """Group bases (pair bit clear) of a stage in issue order."""
    bits, mask = counter_map(st, prev_bit, next_bit)
    bases = []
    for n in range(128):
        b = mask
        for j, bit in enumerate(bits):
            if (n >> j) & 1:
                b ^= 1 << bit
        bases.append(b)
    return bases
