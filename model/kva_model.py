#!/usr/bin/env python3
# IMPOST-KVA reference model

import os

os.environ.setdefault("OMP_NUM_THREADS", "4")
os.environ.setdefault("OPENBLAS_NUM_THREADS", "4")

import argparse
import json
import sys
from dataclasses import dataclass, field

import numpy as np

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES_JSON = os.path.join(ROOT, "tests", "cases", "cases.json")

HEADS = 16
ELEMENTS = 128
LANES = 32
TILE = 256
TILE_BEATS = 1024
MAX_LEN = 65536
ADDR_MASK = (1 << 23) - 1
MASK32 = 0xFFFFFFFF
GOLDEN = 0x9E3779B9
STANDARD_SCALE = 33428
WEIGHT_THRESHOLDS = np.array([23, 64, 101, 135, 165, 194, 220, 245], dtype=np.int64)
GUARD_LIMIT = 1 << 29

# key pass chunk, in tokens, and value pass chunk, in tiles
KEY_CHUNK = 16384
VALUE_CHUNK = 32


# E4M3 decode tables

def _decode_tables():
    codes = np.arange(256)
    exponent = (codes >> 3) & 15
    mantissa = codes & 7
    nan = (codes & 0x7F) == 0x7F
    sig = np.where(exponent != 0, 8 + mantissa, mantissa)
    sig = np.where(nan, 0, sig)
    ee = np.maximum(exponent, 1)
    sign = codes >> 7
    return (sig.astype(np.int64), ee.astype(np.int64), sign.astype(np.int64), nan)


SIG, EE, SIGN, NAN = _decode_tables()


def fp8_value(code):
    """Real value of an E4M3 code, NaN read as zero."""
    code = int(code)
    return (-1.0) ** (code >> 7) * float(SIG[code]) * 2.0 ** (int(EE[code]) - 10)


# test data generator

def mix(x):
    x = np.atleast_1d(np.asarray(x, dtype=np.uint64)) & MASK32
    x = x ^ (x >> np.uint64(16))
    x = (x * np.uint64(0x7FEB352D)) & MASK32
    x = x ^ (x >> np.uint64(15))
    x = (x * np.uint64(0x846CA68B)) & MASK32
    x = x ^ (x >> np.uint64(16))
    return x


def mix_scalar(x):
    x &= MASK32
    x ^= x >> 16
    x = (x * 0x7FEB352D) & MASK32
    x ^= x >> 15
    x = (x * 0x846CA68B) & MASK32
    x ^= x >> 16
    return x


def class_bytes(words, data_class, cache):
    words = np.asarray(words, dtype=np.uint64)
    if data_class == 1:
        return ((words >> np.uint64(8)) & np.uint64(0xFF)).astype(np.uint8)
    if data_class not in (0, 2):
        raise ValueError(f"unknown data class {data_class}")
    base = 4 if data_class == 0 else 9
    sign = words & np.uint64(1)
    if data_class == 2:
        sign = np.full_like(words, 1 if cache else 0)
    exponent = np.uint64(base) + ((words >> np.uint64(1)) & np.uint64(7)) % np.uint64(6)
    mantissa = (words >> np.uint64(4)) & np.uint64(7)
    return ((sign << np.uint64(7)) | (exponent << np.uint64(3)) | mantissa).astype(np.uint8)


def lane_salt(count):
    return (np.arange(count, dtype=np.uint64) * np.uint64(GOLDEN)) & MASK32


def cache_beats(seed, data_class, channel, addresses):
    """Bytes of the cache beats at the given addresses, shape (N, 32)."""
    addresses = np.asarray(addresses, dtype=np.uint64) & ADDR_MASK
    inner = mix((np.uint64(channel) << np.uint64(24)) ^ addresses)
    words = mix(np.uint64(seed & MASK32) ^ inner[:, None] ^ lane_salt(32)[None, :])
    return class_bytes(words, data_class, cache=True)


def query_codes(seed, data_class, step):
    """Query of a step, shape (16, 128)."""
    index = np.arange(256, dtype=np.uint64)
    inner = mix((np.uint64(8 + step) << np.uint64(24)) ^ index)
    words = mix(np.uint64(seed & MASK32) ^ inner[:, None] ^ lane_salt(8)[None, :])
    return class_bytes(words, data_class, cache=False).reshape(HEADS, ELEMENTS)


def tile_count(length):
    return (length + TILE - 1) // TILE


def tile_lengths(length):
    tiles = tile_count(length)
    sizes = np.full(tiles, TILE, dtype=np.int64)
    if tiles:
        sizes[-1] = length - TILE * (tiles - 1)
    return sizes


def head_keys(seed, data_class, channel, length, kbase, head):
    first = kbase + head * tile_count(length) * TILE_BEATS
    addresses = first + np.arange(4 * length, dtype=np.int64)
    return cache_beats(seed, data_class, channel, addresses).reshape(length, ELEMENTS)


def head_values(seed, data_class, channel, length, vbase, head):
    tiles = tile_count(length)
    first = vbase + head * tiles * TILE_BEATS
    addresses = first + np.arange(tiles * TILE_BEATS, dtype=np.int64)
    beats = cache_beats(seed, data_class, channel, addresses)
    # beat 8e + g holds element e of tokens 32g to 32g + 31
    beats = beats.reshape(tiles, ELEMENTS, 8, LANES).transpose(0, 2, 3, 1)
    return np.ascontiguousarray(beats.reshape(tiles * TILE, ELEMENTS)[:length])


def read_beats(length):
    sizes = tile_lengths(length)
    groups = np.maximum(2, (sizes + LANES - 1) // LANES)
    return int(HEADS * np.sum(4 * sizes + 128 * groups))


# arithmetic helpers

def shift_right(value, amount):
    """Arithmetic right shift rounding toward minus infinity, saturating at 0 or -1."""
    return np.right_shift(value, np.minimum(amount, 63))


def beat_sum(a, b, live, frac):
    """Fixed-point value of beats with lanes on the last axis, frac fraction bits."""
    sig_p = SIG[a] * SIG[b]
    if live is not None:
        sig_p = np.where(live, sig_p, 0)
    ep = EE[a] + EE[b]
    nonzero = sig_p != 0
    emax = np.max(np.where(nonzero, ep, -1), axis=-1)
    align = np.clip(emax[..., None] - ep, 0, 15)
    term = np.where(nonzero, (sig_p << 7) >> align, 0)
    total = np.sum(np.where((SIGN[a] ^ SIGN[b]) != 0, -term, term), axis=-1)
    shift = emax - 27 + frac
    left = np.left_shift(total, np.maximum(shift, 0))
    right = np.right_shift(total, np.maximum(-shift, 0))
    return np.where(emax < 0, 0, np.where(shift >= 0, left, right))


def weight_codes(d):
    """E4M3 weight codes for d = s - (m' << 8), 8 fraction bits."""
    d = np.asarray(d, dtype=np.int64)
    assert np.all(d <= 0), "score above the running maximum"
    q = d >> 8
    r = d & 255
    u = np.searchsorted(WEIGHT_THRESHOLDS, r, side="right").astype(np.int64)
    carry = u == 8
    q = q + carry
    u = np.where(carry, 0, u)
    normal = ((q + 7) << 3) | u
    subnormal = (8 + u) >> np.clip(-6 - q, 0, 4)
    return np.where(q >= -6, normal, subnormal).astype(np.uint8)


def weight_units(codes):
    """Weights in units of 2^-12."""
    return SIG[codes] << (EE[codes] + 2)


# partition

@dataclass
class Record:
    empty: bool = True
    nan: bool = False
    exponent: int = 0
    weight_sum: int = 0
    acc: np.ndarray = field(default_factory=lambda: np.zeros(ELEMENTS, dtype=np.int64))

    def words(self):
        header = (self.exponent & 0x3FFFFFF) | (int(self.empty) << 26) | (int(self.nan) << 27)
        header |= (self.weight_sum & MASK32) << 32
        if self.empty:
            return [header]
        acc = [int(a) & MASK32 for a in self.acc]
        return [header] + [acc[2 * c] | (acc[2 * c + 1] << 32) for c in range(ELEMENTS // 2)]


def key_pass(query, keys):
    """Dot products D (8 fraction bits) of every token of a head."""
    count = keys.shape[0]
    dots = np.empty(count, dtype=np.int64)
    q = query.reshape(4, LANES)
    for start in range(0, count, KEY_CHUNK):
        chunk = keys[start:start + KEY_CHUNK].reshape(-1, 4, LANES)
        dots[start:start + chunk.shape[0]] = beat_sum(chunk, q[None], None, 8).sum(axis=1)
    assert np.all(np.abs(dots) < (1 << 35))
    return dots


def value_pass(weights, values, sizes):
    """Tile sums Te (12 fraction bits) and NaN flag, weights and values padded to whole tiles."""
    tiles = sizes.shape[0]
    sums = np.empty((tiles, ELEMENTS), dtype=np.int64)
    slot = np.arange(TILE)
    nan = False
    for start in range(0, tiles, VALUE_CHUNK):
        stop = min(start + VALUE_CHUNK, tiles)
        live = slot[None, :] < sizes[start:stop, None]
        w = weights[start:stop].reshape(-1, 1, 8, LANES)
        v = values[start:stop].reshape(-1, 8, LANES, ELEMENTS).transpose(0, 3, 1, 2)
        lanes = live.reshape(-1, 1, 8, LANES)
        nan = nan or bool(np.any(NAN[v] & lanes))
        sums[start:stop] = beat_sum(w, v, lanes, 12).sum(axis=2)
    assert np.all(np.abs(sums) < (1 << 31))
    return sums, nan


def partition_head(query, keys, values, scale, trace=None):
    """Record of one head of one partition. keys and values are (len, 128) E4M3 codes."""
    length = keys.shape[0]
    if length == 0:
        return Record()
    assert length <= MAX_LEN and values.shape == keys.shape
    nan = bool(np.any(NAN[query]) or np.any(NAN[keys]))

    # scores
    dots = key_pass(query, keys)
    scores = (dots * scale) >> 18
    sizes = tile_lengths(length)
    tiles = sizes.shape[0]
    padded = np.full(tiles * TILE, np.iinfo(np.int64).min, dtype=np.int64)
    padded[:length] = scores
    padded = padded.reshape(tiles, TILE)

    # running maximum
    tile_max = (padded.max(axis=1) + 255) >> 8
    running = np.maximum.accumulate(tile_max)
    steps = np.concatenate(([0], np.diff(running)))

    # weights
    live = np.arange(TILE)[None, :] < sizes[:, None]
    base = running[:, None] << 8
    d = np.where(live, padded, base) - base
    weights = np.where(live, weight_codes(d), 0).astype(np.uint8)
    tile_weight = weight_units(weights).sum(axis=1)

    # value pass
    padded_values = np.zeros((tiles * TILE, ELEMENTS), dtype=np.uint8)
    padded_values[:length] = values
    padded_values = padded_values.reshape(tiles, TILE, ELEMENTS)
    sums, value_nan = value_pass(weights, padded_values, sizes)
    nan = nan or value_nan

    # accumulation with guard
    guard = 0
    raised = 0
    guards = []
    for j in range(tiles):
        if j == 0:
            acc = sums[0].copy()
            total = int(tile_weight[0])
        else:
            shift = int(steps[j]) + raised
            guard += raised
            acc = shift_right(acc, shift) + shift_right(sums[j], guard)
            total = (total >> min(shift, 63)) + (int(tile_weight[j]) >> min(guard, 63))
        assert np.all(acc >= -(1 << 31)) and np.all(acc < (1 << 31)) and total < (1 << 32)
        raised = int(bool(np.any(np.abs(acc) >= GUARD_LIMIT)) or total >= GUARD_LIMIT)
        guards.append(guard)

    if trace is not None:
        trace.update(dots=dots, scores=scores, tile_max=tile_max, running=running, steps=steps,
                     weights=weights, tile_weight=tile_weight, sums=sums, guards=guards)
    exponent = int(running[-1]) + guard
    assert -(1 << 25) <= exponent < (1 << 25)
    return Record(empty=False, nan=nan, exponent=exponent, weight_sum=total, acc=acc)


# top merge

def bf16(acc, recip, lead):
    """BF16 code of acc * recip * 2^(-lead - 32 + 15)."""
    product = abs(acc) * recip
    if product == 0:
        return 0
    top = product.bit_length() - 1
    if top > 7:
        drop = top - 7
        sig = product >> drop
        rest = product & ((1 << drop) - 1)
        half = 1 << (drop - 1)
        if rest > half or (rest == half and sig & 1):
            sig += 1
        if sig == 256:
            sig = 128
            top += 1
    else:
        sig = product << (7 - top)
    biased = top - lead - 17 + 127
    assert 0 < biased < 255
    return (int(acc < 0) << 15) | (biased << 7) | (sig & 127)


def merge_head(records):
    """BF16 codes of a head and its empty flag."""
    live = [r for r in records if not r.empty]
    if not live:
        return [0] * ELEMENTS, True
    top = max(r.exponent for r in live)
    acc = np.zeros(ELEMENTS, dtype=np.int64)
    total = 0
    for r in live:
        acc += shift_right(r.acc, top - r.exponent)
        total += r.weight_sum >> (top - r.exponent)
    assert np.all(acc >= -(1 << 34)) and np.all(acc < (1 << 34)) and 0 < total < (1 << 35)
    lead = total.bit_length() - 1
    norm = total >> (lead - 15) if lead >= 15 else total << (15 - lead)
    recip = (1 << 32) // norm
    return [bf16(int(a), recip, lead) for a in acc], False


def result_words(codes):
    return [sum(codes[4 * r + i] << (16 * i) for i in range(4)) for r in range(ELEMENTS // 4)]


def bf16_value(code):
    sign = -1.0 if code >> 15 else 1.0
    biased = (code >> 7) & 255
    if biased == 0:
        return 0.0 * sign
    return sign * (1 + (code & 127) / 128) * 2.0 ** (biased - 127)


# step

@dataclass
class StepResult:
    records: list
    codes: list
    empty: int
    nan: int
    beats: int

    def words(self):
        return [w for head in self.codes for w in result_words(head)]


def config_length(value):
    return min(int(value) & 0x1FFFF, MAX_LEN)


def generated_inputs(seed, data_class, step_index, step):
    """Query and a function giving (keys, values) of a channel and head."""
    query = query_codes(seed, data_class, step_index)

    def head_data(channel, head):
        length = config_length(step["len"][channel])
        kbase = int(step["kbase"][channel]) & ADDR_MASK
        vbase = int(step["vbase"][channel]) & ADDR_MASK
        keys = head_keys(seed, data_class, channel, length, kbase, head)
        values = head_values(seed, data_class, channel, length, vbase, head)
        return keys, values

    return query, head_data


def run_step(query, head_data, scale, channels=range(8)):
    scale = int(scale) & 0xFFFF
    records = [[None] * HEADS for _ in range(8)]
    for channel in channels:
        for head in range(HEADS):
            keys, values = head_data(channel, head)
            records[channel][head] = partition_head(query[head], keys, values, scale)
    codes = []
    empty = 0
    nan = 0
    for head in range(HEADS):
        column = [records[c][head] for c in channels]
        head_codes, head_empty = merge_head(column)
        codes.append(head_codes)
        empty |= int(head_empty) << head
        for c in channels:
            nan |= int(records[c][head].nan) << c
    return StepResult(records=records, codes=codes, empty=empty, nan=nan, beats=0)


def run_case_step(case, step_index, channels=range(8)):
    step = case["steps"][step_index]
    query, head_data = generated_inputs(case["seed"], case["class"], step_index, step)
    result = run_step(query, head_data, step["scale"], channels)
    result.beats = max(read_beats(config_length(n)) for n in step["len"])
    return result


def load_cases(path=CASES_JSON):
    with open(path) as handle:
        return json.load(handle)


# command line

def main(argv=None):
    parser = argparse.ArgumentParser(description="IMPOST-KVA reference model")
    parser.add_argument("mode", choices=["records", "results"])
    parser.add_argument("--case", required=True)
    parser.add_argument("--step", type=int, default=0)
    parser.add_argument("--channel", type=int, default=0)
    parser.add_argument("--cases", default=CASES_JSON)
    args = parser.parse_args(argv)

    cases = load_cases(args.cases)
    if args.case not in cases:
        parser.error(f"no case {args.case} in {args.cases}")
    case = cases[args.case]
    if not 0 <= args.step < len(case["steps"]):
        parser.error(f"case {args.case} has {len(case['steps'])} steps")

    if args.mode == "records":
        if not 0 <= args.channel < 8:
            parser.error("channel must be 0 to 7")
        result = run_case_step(case, args.step, channels=[args.channel])
        for head in range(HEADS):
            words = result.records[args.channel][head].words()
            for index, word in enumerate(words):
                print(f"{int(index == len(words) - 1)} {word:016x}")
    else:
        result = run_case_step(case, args.step)
        for word in result.words():
            print(f"{word:016x}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
