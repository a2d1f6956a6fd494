#!/usr/bin/env python3
# ============================================================================
# ir_map.py : static IR drop map from the sign-off voltage table
# ============================================================================
"""Reads NET.voltage.csv of the sign-off command's ir folder and writes a
PNG map of the worst drop in each 2 um bin, with the figures printed.

    python3 scripts/ir_map.py VOLTAGE_CSV SUPPLY_V OUTPUT_PNG [--ground]
"""

import argparse
import csv
import struct
import sys
import zlib

BIN_UM = 2.0
SCALE = 3


def read_drops(path, supply, ground):
    """Drop in volts at each cell and memory terminal: [(x, y, drop, name)]"""
    drops = []
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        header = next(reader)
        expected = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
        if header != expected:
            sys.exit(f"ir_map: unexpected header {header} in {path}")
        for row in reader:
            if len(row) != len(expected):
                sys.exit(f"ir_map: unparsed line {row} in {path}")
            voltage = float(row[5])
            drop = voltage if ground else supply - voltage
            drops.append((float(row[3]), float(row[4]), drop, row[0]))
    if not drops:
        sys.exit(f"ir_map: no terminals in {path}")
    return drops


def colour(fraction):
    """Blue (no drop) through green and yellow to red (worst drop)"""
    stops = [(0.0, (20, 40, 160)), (0.33, (30, 170, 90)), (0.66, (240, 220, 40)), (1.0, (220, 30, 30))]
    fraction = min(max(fraction, 0.0), 1.0)
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if fraction <= high:
            t = (fraction - low) / (high - low)
            return tuple(int(a + t * (b - a)) for a, b in zip(low_rgb, high_rgb))
    return stops[-1][1]


def write_png(path, width, height, pixels):
    """pixels: rows of (r, g, b), top row first"""
    raw = b"".join(b"\x00" + bytes(v for rgb in row for v in rgb) for row in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("voltage_csv")
    parser.add_argument("supply_v", type=float)
    parser.add_argument("output_png")
    parser.add_argument("--ground", action="store_true", help="the net is a ground net")
    args = parser.parse_args()

    drops = read_drops(args.voltage_csv, args.supply_v, args.ground)
    width_um = max(x for x, _, _, _ in drops) + BIN_UM
    height_um = max(y for _, y, _, _ in drops) + BIN_UM
    columns = int(width_um / BIN_UM) + 1
    rows = int(height_um / BIN_UM) + 1

    worst_bin = [[None] * columns for _ in range(rows)]
    for x, y, drop, _ in drops:
        row, column = int(y / BIN_UM), int(x / BIN_UM)
        if worst_bin[row][column] is None or drop > worst_bin[row][column]:
            worst_bin[row][column] = drop

    worst = max(drops, key=lambda entry: entry[2])
    full_scale = worst[2] if worst[2] > 0 else 1.0
    pixels = []
    for row in reversed(range(rows)):
        line = []
        for column in range(columns):
            value = worst_bin[row][column]
            rgb = (235, 235, 235) if value is None else colour(value / full_scale)
            line.extend([rgb] * SCALE)
        pixels.extend([line] * SCALE)
    write_png(args.output_png, columns * SCALE, rows * SCALE, pixels)

    supply = args.supply_v
    print(f"terminals          {len(drops)}")
    print(f"worst drop         {worst[2] * 1000:.1f} mV ({100 * worst[2] / supply:.2f}%) at {worst[3]} ({worst[0]:.1f}, {worst[1]:.1f})")
    print(f"mean drop          {1000 * sum(d for _, _, d, _ in drops) / len(drops):.1f} mV")
    for percent in (1.0, 2.0, 3.0):
        over = sum(1 for _, _, d, _ in drops if d > supply * percent / 100.0)
        print(f"over {percent:.0f}%            {over} terminals")
    print(f"map                {args.output_png} ({BIN_UM} um bins, full scale {full_scale * 1000:.1f} mV)")


if __name__ == "__main__":
    main()
