#!/usr/bin/env python3
# Static drop map picture

import argparse
import csv
import struct
import sys
import zlib

import numpy


def colour(fraction):
    # Run from dark blue through green and yellow to red
    stops = [(0.0, (20, 20, 90)), (0.33, (30, 150, 90)), (0.66, (240, 220, 40)), (1.0, (220, 30, 30))]
    fraction = min(max(fraction, 0.0), 1.0)
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if fraction <= high:
            t = (fraction - low) / (high - low)
            return tuple(int(a + (b - a) * t) for a, b in zip(low_rgb, high_rgb))
    return stops[-1][1]


def write_png(path, pixels):
    height, width, _ = pixels.shape
    rows = b"".join(b"\x00" + pixels[y].astype(numpy.uint8).tobytes() for y in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description="Draw the static drop of one supply net from a voltage CSV")
    parser.add_argument("voltages", help="CSV with X location, Y location and Voltage columns")
    parser.add_argument("image", help="PNG to write")
    parser.add_argument("--supply", type=float, default=0.7, help="supply voltage in V")
    parser.add_argument("--ground", action="store_true", help="the net is a ground, so its voltage is the drop")
    parser.add_argument("--scale", type=float, default=3.0, help="drop in percent shown red")
    parser.add_argument("--bin", type=float, default=2.0, help="pixel size in um")
    args = parser.parse_args()

    # Read the pin voltages
    points = []
    with open(args.voltages, newline="") as handle:
        reader = csv.DictReader(handle)
        for field in ("X location", "Y location", "Voltage"):
            if field not in (reader.fieldnames or []):
                sys.exit(f"drop_map: {args.voltages} has no column '{field}'")
        for row in reader:
            try:
                x = float(row["X location"])
                y = float(row["Y location"])
                volts = float(row["Voltage"])
            except ValueError:
                sys.exit(f"drop_map: cannot read line {reader.line_num} of {args.voltages}")
            drop = volts if args.ground else args.supply - volts
            points.append((x, y, 100.0 * drop / args.supply))
    if not points:
        sys.exit(f"drop_map: {args.voltages} holds no pin")
    print(f"drop_map: {len(points)} pins read from {args.voltages}")

    # Keep the worst drop in each pixel
    data = numpy.array(points)
    width = int(data[:, 0].max() / args.bin) + 1
    height = int(data[:, 1].max() / args.bin) + 1
    worst = numpy.full((height, width), -1.0)
    columns = (data[:, 0] / args.bin).astype(int)
    rows = (data[:, 1] / args.bin).astype(int)
    numpy.maximum.at(worst, (rows, columns), data[:, 2])

    # Paint, north up, empty pixels white
    pixels = numpy.full((height, width, 3), 255, dtype=numpy.uint8)
    for row, column in zip(*numpy.nonzero(worst >= 0)):
        pixels[height - 1 - row, column] = colour(worst[row, column] / args.scale)
    write_png(args.image, pixels)
    top = data[data[:, 2].argmax()]
    print(f"drop_map: worst {top[2]:.3f} % at ({top[0]:.1f}, {top[1]:.1f}) um, red at {args.scale} %, wrote {args.image}")


if __name__ == "__main__":
    main()
