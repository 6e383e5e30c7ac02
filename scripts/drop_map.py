#!/usr/bin/env python3
"""Draw the static drop of one supply net as a PNG heat map.

Reads a voltage table of the sign-off IR analysis (Instance,Terminal,Layer,X location,Y location,
Voltage; one row for each supply pin), takes the worst drop in each square of the map, and colours
it from blue (no drop) through green and yellow to red (the largest drop on the map, or --scale
percent). Bump sites of the net are drawn as white squares and those of the other rail as black
outlines. Prints the worst and average drop and where the worst is. Needs no imaging package.
"""

import argparse
import csv
import struct
import sys
import zlib


def colour(value):
    """Blue, cyan, green, yellow, red for 0 to 1."""
    stops = [(0.0, (20, 40, 160)), (0.25, (0, 170, 220)), (0.5, (40, 190, 60)), (0.75, (240, 220, 0)),
             (1.0, (220, 20, 20))]
    value = min(max(value, 0.0), 1.0)
    for (a, ca), (b, cb) in zip(stops, stops[1:]):
        if value <= b:
            t = (value - a) / (b - a)
            return tuple(round(x + (y - x) * t) for x, y in zip(ca, cb))
    return stops[-1][1]


def write_png(path, pixels, width, height):
    raw = b"".join(b"\x00" + bytes(v for pixel in pixels[row * width:(row + 1) * width] for v in pixel)
                   for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("voltages")
    parser.add_argument("--net", required=True, choices=["VDD", "VSS"])
    parser.add_argument("--volts", type=float, default=0.7, help="supply voltage")
    parser.add_argument("--die", type=float, nargs=2, required=True, metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--sites", help="bump sites, lines 'NET x y' in um")
    parser.add_argument("--step", type=float, default=1.0, help="um a map square")
    parser.add_argument("--zoom", type=int, default=3, help="pixels a map square")
    parser.add_argument("--scale", type=float, help="percent drop drawn red (default: the worst)")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    columns = int(args.die[0] / args.step) + 1
    rows = int(args.die[1] / args.step) + 1
    worst_map = [None] * (columns * rows)
    total = 0.0
    count = 0
    worst = (-1.0, None)
    with open(args.voltages) as handle:
        for row in csv.DictReader(handle):
            try:
                x, y, volts = float(row["X location"]), float(row["Y location"]), float(row["Voltage"])
            except (KeyError, ValueError):
                sys.exit(f"drop_map: unreadable row in {args.voltages}: {row}")
            drop = (args.volts - volts) if args.net == "VDD" else volts
            percent = 100.0 * drop / args.volts
            total += percent
            count += 1
            if percent > worst[0]:
                worst = (percent, row)
            index = min(int(y / args.step), rows - 1) * columns + min(int(x / args.step), columns - 1)
            if worst_map[index] is None or percent > worst_map[index]:
                worst_map[index] = percent
    if count == 0:
        sys.exit(f"drop_map: no rows in {args.voltages}")
    scale = args.scale or worst[0]
    width, height = columns * args.zoom, rows * args.zoom
    pixels = [(255, 255, 255)] * (width * height)
    for index, value in enumerate(worst_map):
        if value is None:
            continue
        column, row = index % columns, index // columns
        rgb = colour(value / scale)
        for dy in range(args.zoom):
            top = (rows - 1 - row) * args.zoom + dy
            for dx in range(args.zoom):
                pixels[top * width + column * args.zoom + dx] = rgb
    if args.sites:
        half = int(8 / args.step * args.zoom)
        with open(args.sites) as handle:
            for line in handle:
                words = line.split()
                if len(words) != 3:
                    continue
                net, x, y = words[0], float(words[1]), float(words[2])
                cx, cy = int(x / args.step * args.zoom), height - 1 - int(y / args.step * args.zoom)
                for py in range(cy - half, cy + half + 1):
                    for px in range(cx - half, cx + half + 1):
                        if not (0 <= px < width and 0 <= py < height):
                            continue
                        edge = py in (cy - half, cy + half) or px in (cx - half, cx + half)
                        if net == args.net:
                            pixels[py * width + px] = (255, 255, 255) if not edge else (0, 0, 0)
                        elif edge:
                            pixels[py * width + px] = (0, 0, 0)
    write_png(args.out, pixels, width, height)
    place = worst[1]
    print(f"{args.net}: worst {worst[0]:.2f}% at {place['Instance']} ({float(place['X location']):.1f}, "
          f"{float(place['Y location']):.1f}) um, average {total / count:.3f}% over {count} pins; "
          f"red is {scale:.2f}%; map {args.out}")


if __name__ == "__main__":
    main()
