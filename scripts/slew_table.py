#!/usr/bin/env python3
"""Slew misses after routing by net class, against the global route's estimate.

usage: slew_table.py SLEW_REPORT ESTIMATE ROUTED SPEF

SLEW_REPORT is a sign-off max_slew.rpt, ESTIMATE and ROUTED the two outputs
of scripts/slew_compare.tcl for the pins of that report, and SPEF the
sign-off extraction at the same corner. Prints one row per net class: pins
over the limit, how many of them the estimate held within the repair's
margin (80% of the limit), and the median extracted wire capacitance per um
of routed wire and its ratio to the estimate. Fails on any line it cannot
read and on a pin missing from one of the inputs.
"""

import re
import statistics
import sys

MARGIN = 0.8
CLASSES = [
    ("south read buses", re.compile(r"south_rd_")),
    ("channel and spine buses", re.compile(r"bus_wire_|spine_req_|spine_rd_")),
    ("snapshot to spine stations", re.compile(r"u_bc_tx/\w*step")),
    ("merge spine inputs", re.compile(r"spine_po_")),
    ("other", re.compile(r"")),
]
ROW = re.compile(r"^(\S+)\s+([\d.]+)\s+([\d.]+)\s+(-[\d.]+)\s+\(VIOLATED\)$")


def fail(message):
    sys.exit(f"slew_table: {message}")


def read_report(path):
    """pins over the limit, once each, with limit and slew in ps"""
    pins = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line or line == "max slew" or line.startswith(("Pin ", "---")):
                continue
            match = ROW.match(line)
            if not match:
                fail(f"{path}:{number}: unread line: {line}")
            limit, slew = float(match.group(2)), float(match.group(3))
            if limit < 10:
                limit, slew = limit * 1000, slew * 1000
            pins.setdefault(match.group(1), (limit, slew))
    if not pins:
        fail(f"{path}: no pin over its limit")
    return pins


def read_tabs(path, fields):
    rows = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.rstrip("\n").split("\t")
            if len(words) != fields:
                fail(f"{path}:{number}: expected {fields} fields, found {len(words)}")
            rows[words[0]] = words[1:]
    return rows


def read_spef(path, wanted):
    """total wire capacitance in fF of the wanted nets"""
    names = {}
    caps = {}
    in_map = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("*NAME_MAP"):
                in_map = True
                continue
            if in_map:
                if line.startswith("*PORTS") or line.startswith("*D_NET"):
                    in_map = False
                else:
                    words = line.split(None, 1)
                    if len(words) == 2 and words[1].strip() in wanted:
                        names[words[0]] = words[1].strip()
                    continue
            if line.startswith("*D_NET"):
                words = line.split()
                if words[1] in names:
                    caps[names[words[1]]] = float(words[2]) * 1000
                elif words[1] in wanted:
                    caps[words[1]] = float(words[2]) * 1000
    return caps


def main():
    if len(sys.argv) != 5:
        fail("usage: slew_table.py SLEW_REPORT ESTIMATE ROUTED SPEF")
    report = read_report(sys.argv[1])
    estimate = read_tabs(sys.argv[2], 3)
    routed = read_tabs(sys.argv[3], 5)
    for pin in report:
        if pin not in estimate or pin not in routed:
            fail(f"pin {pin} missing from the estimate or routed file")
    caps = read_spef(sys.argv[4], {routed[pin][0] for pin in report})

    rows = {name: [] for name, _ in CLASSES}
    for pin, (limit, slew) in report.items():
        net, _driver, _cell, layers = routed[pin]
        words = layers.split()
        length = sum(float(words[i + 1]) for i in range(0, len(words), 2))
        name = next(name for name, pattern in CLASSES if pattern.search(net))
        estimated_slew, estimated_cap = float(estimate[pin][0]), float(estimate[pin][1])
        if net not in caps:
            fail(f"net {net} not in {sys.argv[4]}")
        rows[name].append((estimated_slew <= MARGIN * limit, caps[net] / length if length else None,
                           caps[net] / estimated_cap if estimated_cap else None))

    print(f"{'class':28}  {'pins':>5}  {'within margin':>13}  {'fF/um':>6}  {'routed/estimate':>15}")
    for name, _ in CLASSES:
        entries = rows[name]
        if not entries:
            continue
        per_um = [entry[1] for entry in entries if entry[1] is not None]
        ratio = [entry[2] for entry in entries if entry[2] is not None]
        print(f"{name:28}  {len(entries):5}  {sum(entry[0] for entry in entries):13}"
              f"  {statistics.median(per_um) if per_um else float('nan'):6.3f}"
              f"  {statistics.median(ratio) if ratio else float('nan'):15.2f}")
    print(f"{'all':28}  {len(report):5}  {sum(e[0] for r in rows.values() for e in r):13}")


if __name__ == "__main__":
    main()
