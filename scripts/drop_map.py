#!/usr/bin/env python3
"""Static drop map from a sign-off voltage table."""

import argparse
import csv
import struct
import sys
import zlib


def write_png(path, width, height, rows):
    raw = b"".join(b"\x00" + bytes(row) for row in rows)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", header))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def colour(fraction):
    # Blue for no drop, through green and yellow, to red at the limit
    fraction = min(max(fraction, 0.0), 1.0)
    stops = [(0.0, (20, 40, 160)), (0.33, (20, 170, 90)), (0.66, (240, 210, 40)), (1.0, (220, 30, 30))]
    for (low, low_colour), (high, high_colour) in zip(stops, stops[1:]):
        if fraction <= high:
            share = (fraction - low) / (high - low)
            return tuple(int(a + share * (b - a)) for a, b in zip(low_colour, high_colour))
    return stops[-1][1]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("table", help="voltage table: Instance,Terminal,Layer,X location,Y location,Voltage")
    parser.add_argument("--supply", type=float, required=True, help="nominal supply in volts")
    parser.add_argument("--ground", action="store_true", help="the net is a ground: drop is the voltage itself")
    parser.add_argument("--limit-pct", type=float, required=True, help="drop shown in full red, percent of supply")
    parser.add_argument("--bin-um", type=float, default=2.0)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Read the worst drop in each bin
    points = []
    with open(args.table, newline="") as table:
        for row in csv.DictReader(table):
            try:
                x = float(row["X location"])
                y = float(row["Y location"])
                volts = float(row["Voltage"])
            except (KeyError, ValueError):
                sys.exit(f"drop_map: FAIL unparsed row {row}")
            drop = volts if args.ground else args.supply - volts
            points.append((x, y, drop))
    if not points:
        sys.exit("drop_map: FAIL empty table")
    width = int(max(p[0] for p in points) / args.bin_um) + 1
    height = int(max(p[1] for p in points) / args.bin_um) + 1
    worst = [[None] * width for _ in range(height)]
    for x, y, drop in points:
        column, line = int(x / args.bin_um), int(y / args.bin_um)
        if worst[line][column] is None or drop > worst[line][column]:
            worst[line][column] = drop

    # Draw north up, empty bins black
    limit = args.supply * args.limit_pct / 100.0
    rows = []
    for line in reversed(range(height)):
        row = []
        for column in range(width):
            drop = worst[line][column]
            row.extend((0, 0, 0) if drop is None else colour(drop / limit))
        rows.append(row)
    write_png(args.out, width, height, rows)
    peak = max(p[2] for p in points)
    print(f"drop_map: {len(points)} points, worst {peak * 1000:.2f} mV ({100 * peak / args.supply:.2f}%), "
          f"{width} x {height} bins of {args.bin_um} um, red at {args.limit_pct}%, wrote {args.out}")


if __name__ == "__main__":
    main()
