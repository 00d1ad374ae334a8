"""Router markers and global-route congestion by layer, kind and area of the top."""
import argparse
import collections
import re


def read_macros(dump_path):
    boxes = []
    with open(dump_path) as dump:
        for line in dump:
            kind, *numbers = line.split()
            if kind == "macro":
                boxes.append(tuple(float(n) for n in numbers[:4]))
    return boxes


def area_of(x, y, macros):
    south = min(b[1] for b in macros)
    west_edge = max(b[2] for b in macros if b[0] < 100)
    east_edge = min(b[0] for b in macros if b[0] > 100)
    if y < south:
        return "strip"
    if west_edge < x < east_edge:
        return "spine"
    for x0, y0, x1, y1 in macros:
        if x0 <= x <= x1 and y0 <= y <= y1:
            return "over partition"
    if x < min(b[0] for b in macros) or x > max(b[2] for b in macros):
        return "edge"
    return "channel"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", help="detailed-route marker report or global-route congestion report")
    parser.add_argument("dump", help="layout dump (dump_layout.tcl) for the partitions' outlines")
    parser.add_argument("--bins", help="write marker counts per bin here, for heat_png.py")
    parser.add_argument("--bin", type=float, default=10.8)
    args = parser.parse_args()

    macros = read_macros(args.dump)
    pattern = re.compile(r"bbox = \( *([-\d.]+), *([-\d.]+) *\) - \( *([-\d.]+), *([-\d.]+) *\) on Layer (\S+)")
    kinds = collections.Counter()
    layers = collections.Counter()
    areas = collections.Counter()
    bins = collections.Counter()
    kind = None
    total = 0
    with open(args.report) as report:
        for line in report:
            if line.startswith("violation type:"):
                kind = line.split(":", 1)[1].strip()
                continue
            match = pattern.search(line)
            if not match:
                continue
            x0, y0, x1, y1 = (float(v) for v in match.groups()[:4])
            x, y = (x0 + x1) / 2, (y0 + y1) / 2
            total += 1
            kinds[kind] += 1
            layers[match.group(5)] += 1
            areas[area_of(x, y, macros)] += 1
            bins[(int(x // args.bin), int(y // args.bin))] += 1
    if total == 0:
        raise SystemExit(f"marker_map: no marker with a place in {args.report}")
    print(f"marker_map: {total} markers with a place in {args.report}")
    for title, counts in (("area", areas), ("layer", layers), ("kind", kinds)):
        print(f"by {title}:")
        for name, count in counts.most_common(12):
            print(f"    {name:30s} {count:8d}")
    if args.bins:
        with open(args.bins, "w") as out:
            out.write(f"# markers per {args.bin} um bin: x0 y0 x1 y1 count\n")
            for (i, j), count in sorted(bins.items()):
                out.write(f"{i * args.bin:.3f} {j * args.bin:.3f} {(i + 1) * args.bin:.3f} {(j + 1) * args.bin:.3f} {count}\n")


if __name__ == "__main__":
    main()
