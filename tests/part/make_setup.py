#!/usr/bin/env python3
"""Write the setup and expected-record files of one partition run."""

import argparse
import json
import os
import subprocess
import sys

import numpy as np

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "model"))

import kva_model  # noqa: E402

GUARD_CLASS = 9


def guard_records(step, channel):
    """Records of the bench's guard pattern: cache bytes of 448 signed by address bit 3."""
    length = kva_model.config_length(step["len"][channel])
    kbase = step["kbase"][channel] & kva_model.ADDR_MASK
    vbase = step["vbase"][channel] & kva_model.ADDR_MASK
    tiles = kva_model.tile_count(length)
    query = np.full(kva_model.ELEMENTS, 0x38, dtype=np.int64)

    def pattern(first, count):
        addresses = (first + np.arange(count)) & kva_model.ADDR_MASK
        return np.where((addresses >> 3) & 1, 0xFE, 0x7E).astype(np.int64)

    lines = []
    for head in range(kva_model.HEADS):
        keys = pattern(kbase + head * tiles * 1024, 4 * length)
        keys = np.repeat(keys, 32).reshape(length, kva_model.ELEMENTS)
        beats = np.repeat(pattern(vbase + head * tiles * 1024, tiles * 1024), 32)
        beats = beats.reshape(tiles, kva_model.ELEMENTS, 8, 32).transpose(0, 2, 3, 1)
        values = beats.reshape(tiles * 256, kva_model.ELEMENTS)[:length]
        record = kva_model.partition_head(query, keys, values, step["scale"])
        words = record.words()
        lines += [f"{int(i == len(words) - 1)}{w:016x}" for i, w in enumerate(words)]
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--cases", required=True)
    parser.add_argument("--case", required=True)
    parser.add_argument("--channel", type=int, required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.cases) as handle:
        case = json.load(handle)[args.case]
    steps = case["steps"]

    # Setup words
    words = [case["seed"], case["class"], args.channel, len(steps)]
    for step in steps:
        words += [step["scale"], step["len"][args.channel], step["kbase"][args.channel],
                  step["vbase"][args.channel]]
    with open(os.path.join(args.out, "setup.hex"), "w") as handle:
        handle.writelines(f"{w & 0xFFFFFFFF:08x}\n" for w in words)

    # Expected records from the reference model
    count = 0
    with open(os.path.join(args.out, "expect.hex"), "w") as handle:
        for index in range(len(steps)):
            if case["class"] == GUARD_CLASS:
                for line in guard_records(steps[index], args.channel):
                    handle.write(line + "\n")
                    count += 1
                continue
            lines = subprocess.run(
                [sys.executable, os.path.join(ROOT, "model", "kva_model.py"), "records",
                 "--cases", args.cases, "--case", args.case, "--step", str(index),
                 "--channel", str(args.channel)],
                check=True, capture_output=True, text=True).stdout.split("\n")
            for line in lines:
                if line.strip():
                    last, word = line.split()
                    handle.write(f"{int(last)}{word}\n")
                    count += 1
    print(count)


if __name__ == "__main__":
    main()
