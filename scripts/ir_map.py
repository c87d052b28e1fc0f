#!/usr/bin/env python3
"""Draws a static IR drop map from the sign-off command's voltage table (ir/NET.voltage.csv)."""
import argparse
import csv
import struct
import sys
import zlib


def write_png(path, width, height, rows):
    raw = b"".join(b"\x00" + bytes(row) for row in rows)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as png:
        png.write(b"\x89PNG\r\n\x1a\n")
        png.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        png.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        png.write(chunk(b"IEND", b""))


# Blue at no drop, through green and yellow, to red at the scale's top.
def colour(fraction):
    fraction = min(max(fraction, 0.0), 1.0)
    stops = [(0.0, (40, 60, 200)), (0.33, (40, 180, 80)), (0.66, (240, 220, 40)), (1.0, (220, 30, 30))]
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if fraction <= high:
            t = (fraction - low) / (high - low)
            return [round(a + (b - a) * t) for a, b in zip(low_rgb, high_rgb)]
    return list(stops[-1][1])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("voltages")
    parser.add_argument("png")
    parser.add_argument("--supply", type=float, required=True, help="nominal voltage of the net")
    parser.add_argument("--ground", action="store_true", help="the net is a ground, so the drop is V - 0")
    parser.add_argument("--bin", type=float, default=25.0, help="map cell in um")
    parser.add_argument("--scale-mv", type=float, default=19.2, help="drop at the top of the colour scale")
    parser.add_argument("--zoom", type=int, default=4, help="pixels per map cell")
    args = parser.parse_args()

    points = []
    with open(args.voltages) as table:
        for row in csv.DictReader(table):
            drop = float(row["Voltage"]) if args.ground else args.supply - float(row["Voltage"])
            points.append((float(row["X location"]), float(row["Y location"]), drop))
    if not points:
        sys.exit(f"{args.voltages}: no voltages")

    x_min = min(p[0] for p in points)
    y_min = min(p[1] for p in points)
    columns = int((max(p[0] for p in points) - x_min) / args.bin) + 1
    lines = int((max(p[1] for p in points) - y_min) / args.bin) + 1
    worst = [[None] * columns for _ in range(lines)]
    for x, y, drop in points:
        column = int((x - x_min) / args.bin)
        line = lines - 1 - int((y - y_min) / args.bin)
        if worst[line][column] is None or drop > worst[line][column]:
            worst[line][column] = drop

    rows = []
    for line in worst:
        row = []
        for drop in line:
            row += ([255, 255, 255] if drop is None else colour(drop * 1000.0 / args.scale_mv)) * args.zoom
        rows += [row] * args.zoom
    write_png(args.png, columns * args.zoom, lines * args.zoom, rows)

    peak = max(points, key=lambda p: p[2])
    print(f"{len(points)} points, worst drop {peak[2] * 1000:.2f} mV at ({peak[0]:.1f}, {peak[1]:.1f}) um, "
          f"map {columns} x {lines} cells of {args.bin:g} um, scale 0 to {args.scale_mv:g} mV")


if __name__ == "__main__":
    main()
