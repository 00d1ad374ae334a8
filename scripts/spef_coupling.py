#!/usr/bin/env python3
"""Coupling of chosen nets in a SPEF file."""

import fnmatch
import re
import sys

# Print each matching net's total and coupling capacitance in fF, with its
# largest coupling partners. Fails on a file with no *D_NET section, on a
# pattern that matches no net and on a line that it cannot read.


def unescape(name):
    return name.replace("\\", "")


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: spef_coupling.py SPEF PATTERN... (glob on net names)")
    path, patterns = sys.argv[1], sys.argv[2:]
    names = {}
    scale = None
    nets = {}
    net = None
    section = None
    sections = 0
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line or line.startswith("//"):
                continue
            words = line.split()
            if words[0] == "*C_UNIT":
                if len(words) != 3 or words[2] not in ("FF", "PF"):
                    sys.exit(f"{path}:{number}: cannot read the capacitance unit: {line}")
                scale = float(words[1]) * (1000.0 if words[2] == "PF" else 1.0)
            elif words[0] == "*NAME_MAP":
                section = "map"
            elif section == "map" and words[0].startswith("*") and words[0][1:].isdigit():
                names[words[0]] = unescape(words[1])
            elif words[0] == "*D_NET":
                sections += 1
                section = None
                name = names.get(words[1], unescape(words[1]))
                current = words[1] if words[1] not in names else names[words[1]]
                net = None
                if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns):
                    net = {"total": float(words[2]), "ground": 0.0, "coupling": {}}
                    nets[name] = net
            elif words[0] == "*CAP":
                section = "cap"
            elif words[0] in ("*CONN", "*RES", "*END"):
                section = None
            elif section == "cap" and net is not None:
                if len(words) == 3:
                    net["ground"] += float(words[2])
                elif len(words) == 4:
                    ends = [names.get(node.split(":")[0], unescape(node.split(":")[0])) for node in words[1:3]]
                    other = ends[1] if ends[0] == current else ends[0]
                    net["coupling"][other] = net["coupling"].get(other, 0.0) + float(words[3])
                else:
                    sys.exit(f"{path}:{number}: cannot read the capacitor: {line}")
    if scale is None:
        sys.exit(f"{path}: no *C_UNIT line")
    if sections == 0:
        sys.exit(f"{path}: no *D_NET section")
    for pattern in patterns:
        if not any(fnmatch.fnmatchcase(name, pattern) for name in nets):
            sys.exit(f"{path}: no net matches {pattern}")
    for name in sorted(nets):
        net = nets[name]
        coupling = sum(net["coupling"].values())
        partners = sorted(net["coupling"].items(), key=lambda item: -item[1])[:4]
        listed = ", ".join(f"{other} {value * scale:.1f}" for other, value in partners)
        print(f"{name}: total {net['total'] * scale:.1f} fF, coupling {coupling * scale:.1f} fF"
              f"{'; ' + listed if listed else ''}")


if __name__ == "__main__":
    main()
