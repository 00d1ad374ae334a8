#!/usr/bin/env python3
"""Routed against estimated wire capacitance by layer."""

import statistics
import sys

LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]


def read(path):
    nets = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4:
                sys.exit(f"{path}:{number}: expected 4 fields, found {len(fields)}")
            name, total, cap, layers = fields
            words = layers.split()
            if len(words) % 2:
                sys.exit(f"{path}:{number}: odd layer list")
            nets[name] = (float(total), float(cap),
                          {words[i]: float(words[i + 1]) for i in range(0, len(words), 2)})
    return nets


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: rc_fit.py ESTIMATE ROUTED")
    estimate = read(sys.argv[1])
    routed = read(sys.argv[2])
    common = [name for name in estimate if name in routed and estimate[name][1] > 0]
    if not common:
        sys.exit("rc_fit: no net in both files")
    print(f"nets in both: {len(common)}")

    # Compare nets that run mostly on one layer
    print("layer  nets  routed/estimate p10 p50 p90  routed fF/um p10 p50 p90")
    for layer in LAYERS:
        ratios = []
        per_um = []
        for name in common:
            total, cap, layers = estimate[name]
            if total >= 80 and layers.get(layer, 0.0) >= 0.8 * total:
                ratios.append(routed[name][1] / cap)
                per_um.append(routed[name][1] / total)
        if len(ratios) < 10:
            print(f"{layer:5}  {len(ratios):4}  too few")
            continue
        ratio_q = statistics.quantiles(ratios, n=10)
        per_um_q = statistics.quantiles(per_um, n=10)
        print(f"{layer:5}  {len(ratios):4}  {ratio_q[0]:.2f} {statistics.median(ratios):.2f} {ratio_q[8]:.2f}"
              f"          {per_um_q[0]:.3f} {statistics.median(per_um):.3f} {per_um_q[8]:.3f}")


if __name__ == "__main__":
    main()
