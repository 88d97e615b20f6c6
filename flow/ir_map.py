#!/usr/bin/env python3
# ============================================================================
# ir_map.py : picture of a static IR-drop map from a voltage file
# ============================================================================
#
# Reads the per-pin voltage file that OpenROAD's analyze_power_grid writes
# (Instance, Terminal, Layer, X location, Y location, Voltage), bins the
# pins on a square grid, and writes a PNG in which each bin shows the worst
# drop of its pins: white for no drop, through yellow and red to black at
# the scale's end, grey where no pin lies. Written without image libraries,
# so that it needs Python alone.
#
#   python3 flow/ir_map.py VOLTAGE.csv OUT.png --rail 0.7 --vdd 0.7 --scale 3.0
#
# --rail is the net's ideal voltage (0 for a ground net), --vdd the supply
# voltage that drops are a percentage of, and --scale the drop in percent
# at which the colour ends.

import argparse
import csv
import struct
import sys
import zlib


def colour(fraction):
    # white -> yellow -> red -> black
    fraction = max(0.0, min(1.0, fraction))
    if fraction < 1 / 3:
        t = fraction * 3
        return (255, 255, int(255 * (1 - t)))
    if fraction < 2 / 3:
        t = (fraction - 1 / 3) * 3
        return (255, int(255 * (1 - t)), 0)
    t = (fraction - 2 / 3) * 3
    return (int(255 * (1 - t)), 0, 0)


def write_png(path, width, height, rows):
    raw = b"".join(b"\x00" + bytes(row) for row in rows)
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description="Picture of a static IR-drop map")
    parser.add_argument("voltages")
    parser.add_argument("png")
    parser.add_argument("--rail", type=float, required=True, help="the net's ideal voltage")
    parser.add_argument("--vdd", type=float, required=True, help="supply voltage of the percentages")
    parser.add_argument("--scale", type=float, default=3.0, help="drop in percent at the colour's end")
    parser.add_argument("--bin", type=float, default=2.0, help="bin size in um")
    parser.add_argument("--pixels", type=int, default=3, help="pixels per bin")
    arguments = parser.parse_args()

    points = []
    with open(arguments.voltages) as handle:
        reader = csv.DictReader(handle)
        for field in ("X location", "Y location", "Voltage"):
            if field not in (reader.fieldnames or []):
                sys.exit(f"{arguments.voltages}: no column '{field}'")
        for number, row in enumerate(reader, start=2):
            try:
                points.append((float(row["X location"]), float(row["Y location"]), float(row["Voltage"])))
            except ValueError:
                sys.exit(f"{arguments.voltages}:{number}: unparsed line")
    if not points:
        sys.exit(f"{arguments.voltages}: no pin")

    columns = int(max(x for x, _, _ in points) / arguments.bin) + 1
    lines = int(max(y for _, y, _ in points) / arguments.bin) + 1
    worst = [[None] * columns for _ in range(lines)]
    for x, y, volts in points:
        drop = abs(volts - arguments.rail)
        column, line = int(x / arguments.bin), int(y / arguments.bin)
        if worst[line][column] is None or drop > worst[line][column]:
            worst[line][column] = drop

    limit = arguments.scale / 100 * arguments.vdd
    rows = []
    for line in reversed(range(lines)):
        row = []
        for column in range(columns):
            drop = worst[line][column]
            pixel = (160, 160, 160) if drop is None else colour(drop / limit)
            row.extend(pixel * arguments.pixels)
        for _ in range(arguments.pixels):
            rows.append(row)
    write_png(arguments.png, columns * arguments.pixels, lines * arguments.pixels, rows)
    peak = max(drop for line in worst for drop in line if drop is not None)
    print(f"{arguments.png}: {columns} x {lines} bins of {arguments.bin} um, worst drop "
          f"{peak * 1000:.1f} mV ({100 * peak / arguments.vdd:.2f}%)")


if __name__ == "__main__":
    main()
