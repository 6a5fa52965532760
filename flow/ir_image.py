#!/usr/bin/env python3
"""Picture of the sign-off run's static drop over a top, from its voltage
report: each cell's supply pin as a dot coloured by its drop, each partition
as an outline with a square at its worst node, and the net's M7 straps in
grey."""

import argparse
import csv
import re
import struct
import sys
import zlib
from pathlib import Path

SCALE = 4  # pixels per um


def fail(message):
    print(f"FAIL  {message}")
    sys.exit(1)


def colour(fraction):
    # Blue through green and yellow to red
    fraction = min(1.0, max(0.0, fraction))
    stops = [(0.0, (40, 60, 200)), (0.33, (40, 180, 80)), (0.66, (230, 210, 40)), (1.0, (220, 30, 30))]
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if fraction <= high:
            t = (fraction - low) / (high - low)
            return tuple(round(a + t * (b - a)) for a, b in zip(low_rgb, high_rgb))
    return stops[-1][1]


def write_png(path, pixels, width, height):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    path.write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(rows, 9))
                     + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--voltage", required=True, type=Path, help="the run's ir/NET.voltage.csv")
    parser.add_argument("--def", dest="def_file", required=True, type=Path, help="the top's DEF")
    parser.add_argument("--supply", required=True, type=float, help="supply in volts; 0 for a ground net")
    parser.add_argument("--full-scale-mv", required=True, type=float, help="drop drawn red")
    parser.add_argument("--lef", action="append", type=Path, default=[], help="a partition's LEF, for its outline")
    parser.add_argument("--out", required=True, type=Path)
    args = parser.parse_args()

    text = args.def_file.read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA \( 0 0 \) \( (\d+) (\d+) \)", text)
    if not die:
        fail(f"{args.def_file} has no die area from the origin")
    width = int(int(die.group(1)) / units * SCALE) + 1
    height = int(int(die.group(2)) / units * SCALE) + 1
    pixels = bytearray([255] * width * height * 3)

    def put(x_um, y_um, rgb, size=1):
        x0 = int(x_um * SCALE)
        y0 = height - 1 - int(y_um * SCALE)
        for y in range(y0 - size + 1, y0 + size):
            for x in range(x0 - size + 1, x0 + size):
                if 0 <= x < width and 0 <= y < height:
                    pixels[(y * width + x) * 3:(y * width + x) * 3 + 3] = bytes(rgb)

    # The net's M7 straps in grey
    special = text.partition("\nSPECIALNETS ")[2].partition("\nEND SPECIALNETS")[0]
    net = args.voltage.name.split(".")[0]
    wiring = re.search(rf"- {net} (.*?);", special, re.S)
    if not wiring:
        fail(f"no wiring of {net} in {args.def_file}")
    special = wiring.group(1)
    for strap_width, x, y0, y1 in re.findall(r"M7 (\d+) \+ SHAPE STRIPE \( (\d+) (\d+) \) \( \S+ (\d+) \)", special):
        half = int(strap_width) / units / 2
        x_um = int(x) / units
        for step in range(int(int(y0) / units * SCALE), int(int(y1) / units * SCALE)):
            for offset in range(int((x_um - half) * SCALE), int((x_um + half) * SCALE) + 1):
                put(offset / SCALE, step / SCALE, (200, 200, 200))

    # Partitions
    blocks = {}
    for name, master, x, y in re.findall(r"- (\S+) (rxl_sublink|rxl_demux) \+ (?:FIXED|PLACED) \( (\d+) (\d+) \) N", text):
        blocks[name] = (master, int(x) / units, int(y) / units)
    if not blocks:
        fail(f"no partition in {args.def_file}")

    worst = 0.0
    partition_drops = []
    count = 0
    with args.voltage.open() as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if not header or header[0] != "Instance":
            fail(f"{args.voltage} does not start with its header")
        for row in reader:
            if len(row) != 6:
                fail(f"{args.voltage}: a row with {len(row)} fields")
            drop_mv = abs(args.supply - float(row[5])) * 1e3
            worst = max(worst, drop_mv)
            x, y = float(row[3]), float(row[4])
            if row[0] in blocks:
                partition_drops.append((x, y, drop_mv, row[0]))
                continue
            put(x, y, colour(drop_mv / args.full_scale_mv))
            count += 1
    if count == 0:
        fail(f"no cell in {args.voltage}")

    # Partition outlines
    sizes = {}
    for lef in args.lef:
        lef_text = lef.read_text()
        macro = re.search(r"MACRO (\S+)", lef_text)
        size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", lef_text)
        if not macro or not size:
            fail(f"{lef} has no macro size")
        sizes[macro.group(1)] = (float(size.group(1)), float(size.group(2)))
    for name, (master, x, y) in blocks.items():
        if master not in sizes:
            fail(f"no LEF for {master}")
        size = sizes[master]
        for step in range(int(size[0] * SCALE)):
            put(x + step / SCALE, y, (0, 0, 0))
            put(x + step / SCALE, y + size[1], (0, 0, 0))
        for step in range(int(size[1] * SCALE)):
            put(x, y + step / SCALE, (0, 0, 0))
            put(x + size[0], y + step / SCALE, (0, 0, 0))
    for x, y, drop_mv, name in partition_drops:
        put(x, y, colour(drop_mv / args.full_scale_mv), size=6)
        put(x, y, (0, 0, 0), size=1)
        print(f"{name}: worst node {drop_mv:.2f} mV at ({x}, {y})")

    args.out.parent.mkdir(parents=True, exist_ok=True)
    write_png(args.out, pixels, width, height)
    print(f"{count} cells and {len(partition_drops)} partitions drawn, worst {worst:.2f} mV, red at "
          f"{args.full_scale_mv} mV, in {args.out}")


if __name__ == "__main__":
    main()
