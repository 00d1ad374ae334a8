"""Heat map: draw a value per rectangle to a PNG, with the partitions' outlines."""
import argparse
import struct
import zlib


def colour(value, top):
    # white through yellow and orange to dark red, then black past the top
    if value <= 0:
        return (255, 255, 255)
    if value > top:
        return (0, 0, 0)
    t = value / top
    stops = [(0.0, (255, 255, 255)), (0.25, (255, 236, 140)), (0.5, (250, 160, 60)),
             (0.75, (220, 60, 40)), (1.0, (120, 0, 20))]
    for (t0, c0), (t1, c1) in zip(stops, stops[1:]):
        if t <= t1:
            f = (t - t0) / (t1 - t0)
            return tuple(int(a + f * (b - a)) for a, b in zip(c0, c1))
    return stops[-1][1]


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(row) for row in pixels)
    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body))
    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header)
                  + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("values", help="lines of x0 y0 x1 y1 value ... in um")
    parser.add_argument("png")
    parser.add_argument("--column", type=int, default=4, help="index of the value on a line")
    parser.add_argument("--top", type=float, required=True, help="value drawn darkest")
    parser.add_argument("--add", action="store_true", help="sum overlapping rectangles")
    parser.add_argument("--frame", help="layout dump whose macro lines are outlined")
    parser.add_argument("--window", type=float, nargs=4, metavar=("X0", "Y0", "X1", "Y1"))
    parser.add_argument("--scale", type=float, default=2.0, help="pixels per um")
    args = parser.parse_args()

    boxes = []
    with open(args.values) as lines:
        for line in lines:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            boxes.append([float(f) for f in fields[:4]] + [float(fields[args.column])])
    print(f"heat_png: {len(boxes)} rectangles from {args.values}")
    if args.window:
        x_min, y_min, x_max, y_max = args.window
    else:
        x_min = min(b[0] for b in boxes)
        y_min = min(b[1] for b in boxes)
        x_max = max(b[2] for b in boxes)
        y_max = max(b[3] for b in boxes)
    width = int((x_max - x_min) * args.scale)
    height = int((y_max - y_min) * args.scale)
    grid = [[0.0] * width for _ in range(height)]

    def span(a, b, low, size):
        return max(0, int((a - low) * args.scale)), min(size, max(int((b - low) * args.scale), int((a - low) * args.scale) + 1))

    for x0, y0, x1, y1, value in boxes:
        c0, c1 = span(x0, x1, x_min, width)
        r0, r1 = span(y0, y1, y_min, height)
        for r in range(r0, r1):
            row = grid[height - 1 - r]
            for c in range(c0, c1):
                row[c] = row[c] + value if args.add else max(row[c], value)
    pixels = [[channel for value in row for channel in colour(value, args.top)] for row in grid]

    # outline the macros in blue
    if args.frame:
        with open(args.frame) as dump:
            for line in dump:
                kind, *numbers = line.split()
                if kind != "macro":
                    continue
                x0, y0, x1, y1 = (float(n) for n in numbers[:4])
                c0, c1 = span(x0, x1, x_min, width)
                r0, r1 = span(y0, y1, y_min, height)
                if c0 >= c1 or r0 >= r1:
                    continue
                for r in range(r0, r1):
                    for c in (c0, c1 - 1):
                        pixels[height - 1 - r][3 * c:3 * c + 3] = [40, 80, 200]
                for c in range(c0, c1):
                    for r in (r0, r1 - 1):
                        pixels[height - 1 - r][3 * c:3 * c + 3] = [40, 80, 200]
    write_png(args.png, width, height, pixels)
    print(f"heat_png: wrote {args.png}, {width} by {height} pixels")


if __name__ == "__main__":
    main()
