#!/usr/bin/env python3
"""A small picture of a static IR-drop map, as a PNG written without libraries.

Run as: ir_map.py VOLTAGE_CSV BUMPS_TOML RAIL OUTPUT_PNG [--volts 0.7] [--scale 2]

VOLTAGE_CSV is the sign-off IR check's per-pin voltage file of one rail
(Instance, Terminal, Layer, X location, Y location, Voltage). Each pixel
(1/scale um) takes the worst drop of the pins in it; pixels without a pin
stay dark grey. The drop runs from blue (none) over green and yellow to red
(the map's worst), and the rail's feed points from BUMPS_TOML are white; the 20 worst pins are drawn
as squares, so that a macro's lumped supply pin shows. A
legend bar along the bottom gives the scale, and the file's first text chunk
states the rail, the worst drop and the offsets.
"""
import argparse
import csv
import re
import struct
import sys
import zlib


def colour(fraction):
    # blue, cyan, green, yellow, red
    stops = [(0.0, (40, 60, 200)), (0.25, (40, 180, 220)), (0.5, (60, 190, 60)), (0.75, (235, 220, 40)), (1.0, (220, 30, 30))]
    fraction = min(max(fraction, 0.0), 1.0)
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if fraction <= high:
            t = (fraction - low) / (high - low) if high > low else 0.0
            return tuple(int(a + (b - a) * t) for a, b in zip(low_rgb, high_rgb))
    return stops[-1][1]


def png(width, height, rows, text):
    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)
    raw = b"".join(b"\x00" + bytes(row) for row in rows)
    return (b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
            + chunk(b"tEXt", b"Comment\x00" + text.encode("latin-1", "replace"))
            + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("voltages")
    parser.add_argument("bumps")
    parser.add_argument("rail", choices=["VDD", "VSS"])
    parser.add_argument("output")
    parser.add_argument("--volts", type=float, default=0.7)
    parser.add_argument("--scale", type=float, default=2.0)
    parser.add_argument("--width-um", type=float, default=244.8)
    parser.add_argument("--height-um", type=float, default=183.6)
    arguments = parser.parse_args()
    scale = arguments.scale
    width = int(arguments.width_um * scale) + 1
    height = int(arguments.height_um * scale) + 1
    drops = [[None] * width for _ in range(height)]
    count = 0
    hottest = []
    with open(arguments.voltages) as handle:
        reader = csv.DictReader(handle)
        for row in reader:
            try:
                x, y, volts = float(row["X location"]), float(row["Y location"]), float(row["Voltage"])
            except (KeyError, TypeError, ValueError):
                sys.exit(f"ir_map: unread line {reader.line_num} of {arguments.voltages}")
            drop = (arguments.volts - volts) if arguments.rail == "VDD" else volts
            column, line = int(x * scale), height - 1 - int(y * scale)
            if 0 <= column < width and 0 <= line < height:
                if drops[line][column] is None or drop > drops[line][column]:
                    drops[line][column] = drop
                count += 1
                hottest.append((drop, line, column))
                if len(hottest) > 200:
                    hottest = sorted(hottest, reverse=True)[:20]
    if count == 0:
        sys.exit(f"ir_map: no pin in {arguments.voltages}")
    worst = max(value for row in drops for value in row if value is not None)
    with open(arguments.bumps) as handle:
        text = handle.read()
    found = re.search(rf"^sources\.{arguments.rail} = (\[.*\])$", text, re.M)
    if not found:
        sys.exit(f"ir_map: no {arguments.rail} sources in {arguments.bumps}")
    feeds = [(float(x), float(y)) for x, y in re.findall(r'\["M9", ([0-9.]+), ([0-9.]+)\]', found.group(1))]
    header = re.search(rf"^# {arguments.rail} grid origin .*$", text, re.M)
    legend = 12
    rows = []
    for line in range(height):
        row = []
        for column in range(width):
            value = drops[line][column]
            row.extend((50, 50, 50) if value is None else colour(value / worst if worst > 0 else 0.0))
        rows.append(row)
    # the 20 worst pins as squares of 7 pixels, so that a macro's lumped pin shows
    for drop, line, column in sorted(hottest, reverse=True)[:20]:
        for dy in range(-3, 4):
            for dx in range(-3, 4):
                if 0 <= line + dy < height and 0 <= column + dx < width:
                    rows[line + dy][3 * (column + dx):3 * (column + dx) + 3] = list(colour(drop / worst))
    for x, y in feeds:
        column, line = int(x * scale), height - 1 - int(y * scale)
        for dy in range(-1, 2):
            for dx in range(-1, 2):
                if 0 <= line + dy < height and 0 <= column + dx < width:
                    rows[line + dy][3 * (column + dx):3 * (column + dx) + 3] = [255, 255, 255]
    for _ in range(legend):
        rows.append([channel for column in range(width) for channel in colour(column / (width - 1))])
    comment = (f"{arguments.rail} static drop, worst {1000 * worst:.1f} mV ({100 * worst / arguments.volts:.2f}% of "
               f"{arguments.volts} V), blue 0 to red worst; white: feed points; "
               f"{header.group(0)[2:] if header else 'offset not given'}; from {count} pins by scripts/ir_map.py")
    with open(arguments.output, "wb") as handle:
        handle.write(png(width, height + legend, rows, comment))
    print(f"ir_map: {arguments.output}: {comment}")


if __name__ == "__main__":
    main()
