#!/usr/bin/env python3
# IMPOST-KVA model self-test

import os

os.environ.setdefault("OMP_NUM_THREADS", "4")
os.environ.setdefault("OPENBLAS_NUM_THREADS", "4")

import argparse
import math
import struct
import sys
import time

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import kva_model as km  # noqa: E402

VALUE = np.array([km.fp8_value(c) for c in range(256)])
# operand values in units of 2^-9, NaN read as zero
UNITS = km.SIG * (1 << (km.EE - 1)) * np.where(km.SIGN == 1, -1, 1)
U_TABLE = (23, 64, 101, 135, 165, 194, 220, 245)
GOLDEN = 0x9E3779B9


class Tally:
    def __init__(self):
        self.passed = 0
        self.failed = 0
        self.notes = 0

    def check(self, name, ok, detail=""):
        if ok:
            self.passed += 1
        else:
            self.failed += 1
            print(f"  FAIL {name} {detail}".rstrip())
        return ok


def section(title):
    print(f"-- {title}", flush=True)


def code_of(value):
    """E4M3 code of an exactly representable value."""
    matches = [c for c in range(256) if not km.NAN[c] and VALUE[c] == value and c != 0x80]
    assert matches, value
    return matches[0]


# scalar reference, written from the specification text

def ref_mix(x):
    x &= 0xFFFFFFFF
    x ^= x >> 16
    x = (x * 0x7FEB352D) & 0xFFFFFFFF
    x ^= x >> 15
    x = (x * 0x846CA68B) & 0xFFFFFFFF
    x ^= x >> 16
    return x


def ref_byte(x, data_class, cache):
    if data_class == 1:
        return (x >> 8) & 0xFF
    sign = x & 1
    exponent = 4 + ((x >> 1) & 7) % 6
    if data_class == 2:
        sign = 1 if cache else 0
        exponent = 9 + ((x >> 1) & 7) % 6
    return (sign << 7) | (exponent << 3) | ((x >> 4) & 7)


def ref_beat(seed, data_class, channel, address):
    inner = ref_mix((channel << 24) ^ (address % (1 << 23)))
    return [ref_byte(ref_mix(seed ^ inner ^ ((i * GOLDEN) & 0xFFFFFFFF)), data_class, True)
            for i in range(32)]


def ref_query(seed, data_class, step):
    query = [[0] * 128 for _ in range(16)]
    for w in range(256):
        inner = ref_mix(((8 + step) << 24) ^ w)
        for i in range(8):
            x = ref_mix(seed ^ inner ^ ((i * GOLDEN) & 0xFFFFFFFF))
            query[w // 16][8 * (w % 16) + i] = ref_byte(x, data_class, False)
    return query


def ref_operand(code):
    sign = code >> 7
    x = (code >> 3) & 15
    f = code & 7
    nan = (code & 0x7F) == 0x7F
    sig = 0 if nan else (8 + f if x != 0 else f)
    return sign, sig, max(x, 1), nan


def ref_beat_value(pairs, frac):
    products = []
    for a, b, live in pairs:
        sa, ga, ea, _ = ref_operand(a)
        sb, gb, eb, _ = ref_operand(b)
        products.append((sa ^ sb, ga * gb if live else 0, ea + eb))
    eps = [ep for _, sig, ep in products if sig != 0]
    if not eps:
        return 0
    emax = max(eps)
    total = 0
    for sign, sig, ep in products:
        if sig == 0:
            continue
        term = (sig * 128) >> (emax - ep) if emax - ep < 15 else 0
        total += -term if sign else term
    assert -(1 << 20) <= total < (1 << 20)
    c = emax - 27 + frac
    return total << c if c >= 0 else total >> -c


def ref_weight(d):
    q = d >> 8
    r = d & 255
    u = sum(1 for x in U_TABLE if x <= r)
    if u == 8:
        q += 1
        u = 0
    if q >= -6:
        return ((q + 7) << 3) | u
    shift = -6 - q
    return (8 + u) >> shift if shift < 4 else 0


def ref_sra(value, amount):
    return value >> min(amount, 40)


def ref_partition_head(seed, data_class, channel, length, kbase, vbase, scale, query, head):
    """Header and data words of one record, by the specification's loops."""
    if length == 0:
        return [1 << 26]
    ntiles = (length + 255) // 256
    nan = any(ref_operand(c)[3] for c in query)
    m = 0
    for j in range(ntiles):
        n = length - 256 * j if j == ntiles - 1 else 256
        base = (head * ntiles + j) * 1024

        # key pass
        scores = []
        for t in range(n):
            dot = 0
            for b in range(4):
                beat = ref_beat(seed, data_class, channel, kbase + base + 4 * t + b)
                nan = nan or any(ref_operand(c)[3] for c in beat)
                dot += ref_beat_value([(query[32 * b + i], beat[i], True) for i in range(32)], 8)
            scores.append((dot * scale) >> 18)

        # running maximum and weights
        mt = (max(scores) + 255) >> 8
        m_new = mt if j == 0 else max(m, mt)
        k = 0 if j == 0 else m_new - m
        m = m_new
        weights = [ref_weight(s - (m << 8)) for s in scores] + [0] * (256 - n)
        tile_weight = sum(ref_operand(w)[1] << (ref_operand(w)[2] + 2) for w in weights)

        # value pass
        groups = max(2, (n + 31) // 32)
        tile = []
        for e in range(128):
            total = 0
            for g in range(groups):
                beat = ref_beat(seed, data_class, channel, vbase + base + 8 * e + g)
                live = [32 * g + i < n for i in range(32)]
                nan = nan or any(ref_operand(beat[i])[3] and live[i] for i in range(32))
                total += ref_beat_value([(weights[32 * g + i], beat[i], live[i])
                                         for i in range(32)], 12)
            tile.append(total)

        # accumulation
        if j == 0:
            g_exp = 0
            acc = tile
            wsum = tile_weight
        else:
            d = k + z
            g_exp += z
            acc = [ref_sra(a, d) + ref_sra(t, g_exp) for a, t in zip(acc, tile)]
            wsum = ref_sra(wsum, d) + ref_sra(tile_weight, g_exp)
        z = 1 if any(abs(a) >= 1 << 29 for a in acc) or wsum >= 1 << 29 else 0

    x = m + g_exp
    header = (x & 0x3FFFFFF) | (int(nan) << 27) | ((wsum & 0xFFFFFFFF) << 32)
    data = [(acc[2 * c] & 0xFFFFFFFF) | ((acc[2 * c + 1] & 0xFFFFFFFF) << 32) for c in range(64)]
    return [header] + data


def ref_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def ref_merge(records):
    """Result words of a head from its eight records of words."""
    live = []
    for words in records:
        header = words[0]
        if header >> 26 & 1:
            continue
        acc = []
        for word in words[1:]:
            acc += [ref_signed(word, 32), ref_signed(word >> 32, 32)]
        live.append((ref_signed(header, 26), header >> 32, acc))
    if not live:
        return [0] * 32
    top = max(x for x, _, _ in live)
    wsum = sum(w >> (top - x) for x, w, _ in live)
    lead = wsum.bit_length() - 1
    norm = wsum >> (lead - 15) if lead >= 15 else wsum << (15 - lead)
    recip = (1 << 32) // norm
    codes = []
    for e in range(128):
        a = sum(acc[e] >> (top - x) for x, _, acc in live)
        codes.append(ref_bf16(a, recip, lead))
    return [sum(codes[4 * r + i] << (16 * i) for i in range(4)) for r in range(32)]


def ref_bf16(a, recip, lead):
    """BF16 by rounding the float64 value with the usual bias trick."""
    product = abs(a) * recip
    if product == 0:
        return 0
    value = math.ldexp(float(product), -lead - 17)
    assert value * 2 ** (lead + 17) == product
    bits = struct.unpack("<Q", struct.pack("<d", value))[0]
    bits += (1 << 44) - 1 + ((bits >> 45) & 1)
    bits >>= 45
    exponent = ((bits >> 7) & 0x7FF) - 1023 + 127
    return (int(a < 0) << 15) | (exponent << 7) | (bits & 127)


# exact reference and bounds

def exact_head(query, keys, values, scale):
    """Exact base-2 softmax attention, exact scores and largest |v| of each element."""
    dots = UNITS[keys] @ UNITS[query]
    scores = (dots * scale).astype(np.float64) / 2.0 ** 36
    weights = np.exp2(scores - scores.max())
    y = (weights @ VALUE[values]) / weights.sum()
    return y, scores, np.abs(VALUE[values]).max(axis=0)


def plain_bound(y, vmax):
    """The bound without the score-error and tail terms."""
    return 2.0 ** -3 * vmax + 2.0 ** -7 * np.abs(y) + 2.0 ** -5


def score_error(query, keys, scale):
    """Bound on the score error of the key pass, eps of the specification."""
    sig_p = km.SIG[keys].reshape(-1, 4, 32) * km.SIG[query].reshape(4, 32)
    ep = km.EE[keys].reshape(-1, 4, 32) + km.EE[query].reshape(4, 32)
    emax = np.max(np.where(sig_p != 0, ep, -1), axis=2)
    per_beat = np.where(emax < 0, 0.0, 31 * np.exp2(emax - 27.0) + 2.0 ** -8)
    return float((scale / 2.0 ** 18) * per_beat.sum(axis=1).max() + 2.0 ** -8)


def spec_bound(y, vmax, scores, epsilon):
    """The error bound of the specification, section Error bound."""
    weights = np.exp2(scores - scores.max())
    tail = float(weights[scores < scores.max() - 4].sum() / weights.sum())
    bound = (2.0 ** -3 + 2 * epsilon + 16 * tail) * vmax + 2.0 ** -7 * np.abs(y)
    return bound + 2.0 ** -1 * tail + 2.0 ** -5, tail


class BoundCheck:
    """Error of every result of a head against the specification's bound."""

    def __init__(self, tally):
        self.tally = tally
        self.worst = (0.0, "")
        self.heads = 0

    def head(self, name, query, keys, values, scale, codes):
        y, scores, vmax = exact_head(query, keys, values, scale)
        y_hw = np.array([km.bf16_value(c) for c in codes])
        error = np.abs(y_hw - y)
        epsilon = score_error(query, keys, scale)
        bound, tail = spec_bound(y, vmax, scores, epsilon)
        ratio = error / bound
        e = int(np.argmax(ratio))
        label = (f"{name} element {e}: y_hw {y_hw[e]:.6g} y {y[e]:.6g} max|v| {vmax[e]:.4g} "
                 f"error {error[e]:.4g} eps {epsilon:.4g} tail {tail:.4g} ratio {ratio[e]:.3f}")
        self.heads += 1
        if ratio[e] > self.worst[0]:
            self.worst = (float(ratio[e]), label)
        return self.tally.check("bound", ratio[e] <= 1.0, label)


def run_head(query, parts, scale, trace=None):
    records = []
    for index, (keys, values) in enumerate(parts):
        records.append(km.partition_head(query, keys, values, scale,
                                         trace if index == 0 else None))
    codes, empty = km.merge_head(records)
    return codes, records


def check_generated(checker, name, case, step_index):
    step = case["steps"][step_index]
    query, head_data = km.generated_inputs(case["seed"], case["class"], step_index, step)
    scale = int(step["scale"]) & 0xFFFF
    result = km.run_step(query, head_data, scale)
    for head in range(km.HEADS):
        parts = [head_data(c, head) for c in range(8)]
        keys = np.concatenate([p[0] for p in parts])
        values = np.concatenate([p[1] for p in parts])
        if keys.shape[0] == 0:
            checker.tally.check(f"{name} head {head} empty",
                                result.codes[head] == [0] * 128 and result.empty >> head & 1)
            continue
        checker.head(f"{name} step {step_index} head {head}", query[head], keys, values, scale,
                     result.codes[head])


# unit checks

def test_units(tally):
    section("units: generator, E4M3, weights, BF16")
    rng = np.random.default_rng(11)
    samples = rng.integers(0, 1 << 32, 2000, dtype=np.uint64)
    tally.check("mix vector against scalar",
                all(int(a) == ref_mix(int(b)) for a, b in zip(km.mix(samples), samples)))
    words = rng.integers(0, 1 << 32, 4000, dtype=np.uint64)
    for data_class in (0, 1, 2):
        for cache in (True, False):
            vector = km.class_bytes(words, data_class, cache)
            scalar = [ref_byte(int(w), data_class, cache) for w in words]
            tally.check(f"class {data_class} bytes", list(vector) == scalar)
    exponents = (km.class_bytes(words, 2, True) >> 3) & 15
    tally.check("class 2 exponent range", exponents.min() == 9 and exponents.max() == 14)

    # E4M3
    known = {0x00: 0.0, 0x01: 2.0 ** -9, 0x07: 7 * 2.0 ** -9, 0x08: 2.0 ** -6, 0x38: 1.0,
             0x3C: 1.5, 0x7E: 448.0, 0xFE: -448.0, 0x7F: 0.0, 0xFF: 0.0, 0xB8: -1.0}
    tally.check("E4M3 known codes", all(km.fp8_value(c) == v for c, v in known.items()))
    tally.check("E4M3 NaN codes", [c for c in range(256) if km.NAN[c]] == [0x7F, 0xFF])
    for c in range(256):
        x, f = (c >> 3) & 15, c & 7
        expect = (1 + f / 8) * 2.0 ** (x - 7) if x else f / 8 * 2.0 ** -6
        expect = 0.0 if (c & 0x7F) == 0x7F else (-expect if c >> 7 else expect)
        if not tally.check(f"E4M3 code {c:#04x}", km.fp8_value(c) == expect):
            break

    # weight table
    for r in range(256):
        target = 2.0 ** (r / 256)
        nearest = min(range(9), key=lambda u: abs(target - (1 + u / 8)))
        got = km.weight_codes(np.array([r - 256]))[0]
        want = 0x38 if nearest == 8 else ((6 << 3) | nearest)
        if not tally.check(f"weight rounding r={r}", got == want, f"got {got:#x} want {want:#x}"):
            break
    cases = {0: 0x38, -1: 0x38, -256: 0x30, -768: 0x20, -1536: 0x08, -1537: 0x08, -1792: 0x04,
             -2048: 0x02, -2304: 0x01, -2315: 0x01, -2316: 0x00, -2560: 0x00, -100000: 0x00,
             -1547: 0x08, -1548: 0x07}
    got = km.weight_codes(np.array(list(cases)))
    tally.check("weight encoding corners", list(got) == list(cases.values()),
                f"{[hex(g) for g in got]}")
    d = np.arange(-12 * 256, 1)
    tally.check("weight codes against scalar reference",
                list(km.weight_codes(d)) == [ref_weight(int(x)) for x in d])

    # BF16 rounding ties, W = 2^15 gives R = 2^17 and P = |A| * 2^17
    ties = {0x181: 0x180, 0x183: 0x184, 0x182: 0x182, 0x1FF: 0x200, 0x302: 0x300, 0x303: 0x304,
            0x301: 0x300, 0x305: 0x304, 0x306: 0x308, 0x307: 0x308, -0x183: -0x184}
    for a, want in ties.items():
        got = km.bf16_value(km.bf16(a, 1 << 17, 15))
        tally.check(f"BF16 tie A={a:#x}", got == want / 2.0 ** 15, f"got {int(got * 2 ** 15):#x}")
    tally.check("BF16 zero", km.bf16(0, 1 << 17, 15) == 0)
    mismatches = 0
    for _ in range(3000):
        a = int(rng.integers(-(1 << 34), 1 << 34))
        if rng.random() < 0.3:
            a >>= int(rng.integers(0, 34))
        wsum = int(rng.integers(1, 1 << 35)) >> int(rng.integers(0, 34))
        wsum = max(wsum, 1)
        lead = wsum.bit_length() - 1
        norm = wsum >> (lead - 15) if lead >= 15 else wsum << (15 - lead)
        recip = (1 << 32) // norm
        mismatches += km.bf16(a, recip, lead) != ref_bf16(a, recip, lead)
    tally.check("BF16 against float64 rounding", mismatches == 0, f"{mismatches} mismatches")
    tally.check("read beats", km.read_beats(300) == 16 * (4 * 256 + 128 * 8 + 4 * 44 + 128 * 2)
                and km.read_beats(1) == 16 * (4 + 256) and km.read_beats(0) == 0)


def test_scalar_reference(tally, cases):
    section("bit-exact cross-check against the scalar reference")
    picks = [("lengths", 1, [1, 3, 4, 7]), ("low", 0, [0, 3]), ("back2back", 2, [5]),
             ("lengths", 0, [6])]
    for name, step_index, channels in picks:
        case = cases[name]
        step = case["steps"][step_index]
        query = ref_query(case["seed"], case["class"], step_index)
        tally.check(f"{name} step {step_index} query",
                    np.array_equal(np.array(query, dtype=np.uint8),
                                   km.query_codes(case["seed"], case["class"], step_index)))
        result = km.run_case_step(case, step_index, channels=channels)
        for channel in channels:
            head = (7 * channel + step_index) % 16
            length = km.config_length(step["len"][channel])
            want = ref_partition_head(case["seed"], case["class"], channel, length,
                                      step["kbase"][channel], step["vbase"][channel],
                                      step["scale"], query[head], head)
            got = result.records[channel][head].words()
            tally.check(f"{name} step {step_index} channel {channel} head {head} record",
                        got == want, f"first difference at word "
                        f"{next((i for i, (a, b) in enumerate(zip(got, want)) if a != b), -1)}")
        print(f"  {name} step {step_index} channels {channels} compared", flush=True)

    for name, step_index in (("small", 0), ("lengths", 0)):
        case = cases[name]
        step = case["steps"][step_index]
        query = ref_query(case["seed"], case["class"], step_index)
        result = km.run_case_step(case, step_index)
        model_words = result.words()
        ref_words = []
        for head in range(16):
            records = [ref_partition_head(case["seed"], case["class"], c,
                                          km.config_length(step["len"][c]), step["kbase"][c],
                                          step["vbase"][c], step["scale"], query[head], head)
                       for c in range(8)]
            ref_words += ref_merge(records)
        tally.check(f"{name} step {step_index} results", model_words == ref_words)
        print(f"  {name} step {step_index} results compared", flush=True)


# error bound on cases

def random_case(rng, data_class):
    lengths = [int(x) for x in rng.choice([0, 1, 2, 5, 17, 31, 32, 33, 100, 255, 256, 257, 300,
                                           511, 513, 700], 8)]
    if rng.random() < 0.3:
        lengths = [int(x) for x in rng.integers(0, 400, 8)]
    scale = km.STANDARD_SCALE if rng.random() < 0.5 else int(rng.integers(0, 65536))
    return {"class": data_class, "seed": int(rng.integers(0, 1 << 32)), "steps": [{
        "scale": scale, "len": lengths,
        "kbase": [int(x) for x in rng.integers(0, 1 << 23, 8)],
        "vbase": [int(x) for x in rng.integers(0, 1 << 23, 8)]}]}


def test_bound_cases(checker, cases, count, seed):
    section("error bound: listed cases")
    for name, case in cases.items():
        for step_index in range(len(case["steps"])):
            start = time.time()
            check_generated(checker, name, case, step_index)
            print(f"  {name} step {step_index} ({time.time() - start:.1f} s)", flush=True)

    section(f"error bound: {count} random generated cases")
    rng = np.random.default_rng(seed)
    for index in range(count):
        data_class = index % 3
        case = random_case(rng, data_class)
        check_generated(checker, f"random {index} class {data_class}", case, 0)
        if index % 6 == 5:
            print(f"  {index + 1} of {count} random cases", flush=True)


# synthetic heads

def zero_parts(lengths):
    return [(np.zeros((n, 128), np.uint8), np.zeros((n, 128), np.uint8)) for n in lengths]


def probe_heads(rng):
    """Heads built on the direct input path to stress each error source."""
    heads = []

    # truncated key products reverse two scores
    query = np.full(128, 0x7E, np.uint8)
    first = np.full(128, 0x09, np.uint8)
    first[::32] = 0x7E
    second = np.zeros(128, np.uint8)
    second[::32] = 0x7E
    second[1] = 0x40
    values = np.zeros((2, 128), np.uint8)
    values[0] = 0x7E
    values[1] = 0xFE
    heads.append(("score truncation", query, [(np.stack([first, second]), values)], 33428))

    # weights flushed below 2^-9
    count = 65536
    query = np.zeros(128, np.uint8)
    query[:2] = 0x38
    keys = np.zeros((count, 128), np.uint8)
    keys[1:, 0] = code_of(-72.0)
    keys[1:, 1] = code_of(-0.5)
    values = np.full((count, 128), 0x7E, np.uint8)
    values[0] = 0
    heads.append(("flushed tail", query, [(keys, values)], 32768))

    # floor bias of tiny negative values
    query = np.zeros(128, np.uint8)
    query[0] = 0x38
    keys = np.zeros((256, 128), np.uint8)
    values = np.full((256, 128), code_of(-2.0 ** -9), np.uint8)
    keys[0, 0] = code_of(-7.0)
    values[0] = 0
    keys[1:, 0] = [code_of(-72.0) if t % 32 == 0 else code_of(-448.0) for t in range(1, 256)]
    parts = [(keys, values)]
    for _ in range(7):
        far = np.zeros((1, 128), np.uint8)
        far[0, 0] = code_of(-240.0)
        parts.append((far, np.full((1, 128), code_of(-2.0 ** -9), np.uint8)))
    heads.append(("floor bias", query, parts, 32768))
    keys = np.zeros((1, 128), np.uint8)
    keys[0, 0] = code_of(-7.5)
    parts = [(keys, np.zeros((1, 128), np.uint8))] + parts[1:]
    heads.append(("floor bias without tail", query, parts, 32768))

    # random mixtures of the above
    finite = np.array([c for c in range(256) if not km.NAN[c]], np.uint8)
    tiny = np.array([c for c in finite if abs(VALUE[c]) <= 2.0 ** -6], np.uint8)
    for index in range(10):
        query = np.zeros(128, np.uint8)
        query[:4] = rng.choice(finite[(VALUE[finite] > 0.5) & (VALUE[finite] < 4)], 4)
        parts = []
        for _ in range(8):
            n = int(rng.choice([0, 1, 7, 40, 256, 300, 1100]))
            keys = np.zeros((n, 128), np.uint8)
            keys[:, :4] = rng.choice(finite[np.abs(VALUE[finite]) <= 16], (n, 4))
            pool = tiny if index % 2 else finite
            values = rng.choice(pool, (n, 128))
            parts.append((keys, values))
        heads.append((f"random mixture {index}", query, parts, int(rng.integers(1, 65536))))
    for index in range(6):
        query = rng.choice(finite, 128)
        parts = []
        for _ in range(8):
            n = int(rng.choice([1, 2, 20, 60]))
            base = rng.choice(finite, 128)
            keys = np.tile(base, (n, 1))
            for t in range(n):
                spots = rng.integers(0, 128, 3)
                keys[t, spots] = rng.choice(finite, 3)
            parts.append((keys, rng.choice(finite, (n, 128))))
        heads.append((f"near ties {index}", query, parts, int(rng.integers(1, 65536))))
    return heads


def test_probes(checker, seed):
    section("error bound: synthetic probes of each error source")
    rng = np.random.default_rng(seed + 1)
    for name, query, parts, scale in probe_heads(rng):
        codes, _ = run_head(query, parts, scale)
        keys = np.concatenate([p[0] for p in parts])
        values = np.concatenate([p[1] for p in parts])
        checker.head(name, query, keys, values, scale, codes)
        print(f"  {name}", flush=True)


def test_long_heads(tally, checker):
    section("long heads on the direct input path")
    bf16_448 = 0x43E0

    # 65,536 tokens of weight 1 and value 448
    count = 65536
    query = np.full(128, 0x38, np.uint8)
    keys = np.zeros((count, 128), np.uint8)
    values = np.full((count, 128), 0x7E, np.uint8)
    trace = {}
    codes, records = run_head(query, [(keys, values)], km.STANDARD_SCALE, trace)
    tally.check("65,536 tokens of 448 give exactly 448.0", codes == [bf16_448] * 128,
                f"got {km.bf16_value(codes[0])}")
    tally.check("65,536 tokens raise the guard", trace["guards"][-1] > 0,
                f"g = {trace['guards'][-1]}")
    print(f"  448 case: g = {trace['guards'][-1]}, exponent {records[0].exponent}, "
          f"W = {records[0].weight_sum:#x}", flush=True)

    # the same tokens spread over eight partitions
    part = (keys[:8192], values[:8192])
    codes, _ = run_head(query, [part] * 8, km.STANDARD_SCALE)
    tally.check("8 x 8,192 tokens of 448 give exactly 448.0", codes == [bf16_448] * 128)

    # small values
    small = np.full((count, 128), code_of(2.0 ** -7), np.uint8)
    small[::3] = code_of(-2.0 ** -9)
    codes, _ = run_head(query, [(keys, small)], km.STANDARD_SCALE)
    checker.head("65,536 tokens of small values", query, keys, small, km.STANDARD_SCALE,
                 codes)
    print(f"  small values: y_hw {km.bf16_value(codes[0]):.6g}", flush=True)

    # two partitions, 512 tokens of 448 and 256 tokens of 0
    parts = [(np.zeros((512, 128), np.uint8), np.full((512, 128), 0x7E, np.uint8)),
             (np.zeros((256, 128), np.uint8), np.zeros((256, 128), np.uint8))]
    codes, records = run_head(query, parts, km.STANDARD_SCALE)
    y_hw = km.bf16_value(codes[0])
    keys = np.concatenate([p[0] for p in parts])
    values = np.concatenate([p[1] for p in parts])
    bound = plain_bound(512 * 448 / 768, 448.0)
    tally.check("512 x 448 with 256 x 0 gives 298.7", abs(y_hw - 512 * 448 / 768) <= bound
                and abs(y_hw - 358.4) > bound and len(set(codes)) == 1, f"got {y_hw}")
    checker.head("512 x 448 with 256 x 0", query, keys, values, km.STANDARD_SCALE, codes)
    print(f"  two partitions: y_hw {y_hw}, exponents {[r.exponent for r in records]}",
          flush=True)

    # guard raised in one partition only
    parts = [(np.zeros((3072, 128), np.uint8), np.full((3072, 128), 0x7E, np.uint8)),
             (np.zeros((1024, 128), np.uint8), np.zeros((1024, 128), np.uint8))]
    codes, records = run_head(query, parts, km.STANDARD_SCALE)
    tally.check("3,072 x 448 with 1,024 x 0 gives exactly 336.0",
                codes == [0x43A8] * 128, f"got {km.bf16_value(codes[0])}")
    print(f"  guard in one partition: y_hw {km.bf16_value(codes[0])}, "
          f"exponents {[r.exponent for r in records]}", flush=True)

    # weights stay relative to the running maximum under the guard
    query = np.zeros(128, np.uint8)
    query[0] = 0x38
    keys = np.zeros((count, 128), np.uint8)
    keys[:, 0] = code_of(40.0)
    low = [256 * 1 + 17, 256 * 100 + 17]
    keys[low, 0] = code_of(16.0)
    values = np.full((count, 128), 0x7E, np.uint8)
    trace = {}
    codes, _ = run_head(query, [(keys, values)], 32768, trace)
    weights = trace["weights"]
    tally.check("score 3 below the maximum has weight 1/8 in tile 1", weights[1, 17] == 0x20,
                f"{weights[1, 17]:#x}")
    tally.check("score 3 below the maximum has weight 1/8 in tile 100",
                weights[100, 17] == 0x20, f"{weights[100, 17]:#x}")
    tally.check("maximum scores have weight 1 in tile 100",
                np.all(np.delete(weights[100], 17) == 0x38))
    tally.check("guard raised by tile 100", trace["guards"][100] > 0,
                f"g = {trace['guards'][100]}")
    checker.head("one low score in tile 100", query, keys, values, 32768, codes)
    print(f"  tile 100: weight {weights[100, 17]:#04x}, g = {trace['guards'][100]}", flush=True)


def main():
    parser = argparse.ArgumentParser(description="IMPOST-KVA model self-test")
    parser.add_argument("--random", type=int, default=36, help="random generated cases")
    parser.add_argument("--seed", type=int, default=2024)
    parser.add_argument("--cases", default=km.CASES_JSON)
    args = parser.parse_args()

    start = time.time()
    tally = Tally()
    checker = BoundCheck(tally)
    cases = km.load_cases(args.cases)
    test_units(tally)
    test_scalar_reference(tally, cases)
    test_bound_cases(checker, cases, args.random, args.seed)
    test_probes(checker, args.seed)
    test_long_heads(tally, checker)

    section("summary")
    print(f"  {checker.heads} heads checked against exact attention")
    print(f"  worst ratio to the specification's bound: {checker.worst[0]:.3f} "
          f"({checker.worst[1]})")
    print(f"  run time {time.time() - start:.1f} s")
    print(f"{tally.passed} passed, {tally.failed} failed")
    return 1 if tally.failed else 0


if __name__ == "__main__":
    sys.exit(main())
