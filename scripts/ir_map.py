#!/usr/bin/env python3
"""Static IR drop map"""

import argparse
import csv
import math
import re
import struct
import sys
import tomllib
import zlib
from pathlib import Path

import numpy as np

# Glyphs of five columns by seven rows
FONT = {
    "0": ["01110", "10001", "10011", "10101", "11001", "10001", "01110"],
    "1": ["00100", "01100", "00100", "00100", "00100", "00100", "01110"],
    "2": ["01110", "10001", "00001", "00010", "00100", "01000", "11111"],
    "3": ["11110", "00001", "00001", "01110", "00001", "00001", "11110"],
    "4": ["00010", "00110", "01010", "10010", "11111", "00010", "00010"],
    "5": ["11111", "10000", "11110", "00001", "00001", "10001", "01110"],
    "6": ["00110", "01000", "10000", "11110", "10001", "10001", "01110"],
    "7": ["11111", "00001", "00010", "00100", "01000", "01000", "01000"],
    "8": ["01110", "10001", "10001", "01110", "10001", "10001", "01110"],
    "9": ["01110", "10001", "10001", "01111", "00001", "00010", "01100"],
    ".": ["00000", "00000", "00000", "00000", "00000", "01100", "01100"],
    ",": ["00000", "00000", "00000", "00000", "01100", "00100", "01000"],
    ":": ["00000", "01100", "01100", "00000", "01100", "01100", "00000"],
    "-": ["00000", "00000", "00000", "11111", "00000", "00000", "00000"],
    "%": ["11000", "11001", "00010", "00100", "01000", "10011", "00011"],
    "(": ["00010", "00100", "01000", "01000", "01000", "00100", "00010"],
    ")": ["01000", "00100", "00010", "00010", "00010", "00100", "01000"],
    "/": ["00000", "00001", "00010", "00100", "01000", "10000", "00000"],
    "=": ["00000", "00000", "11111", "00000", "11111", "00000", "00000"],
    "A": ["01110", "10001", "10001", "11111", "10001", "10001", "10001"],
    "D": ["11100", "10010", "10001", "10001", "10001", "10010", "11100"],
    "M": ["10001", "11011", "10101", "10101", "10001", "10001", "10001"],
    "S": ["01111", "10000", "10000", "01110", "00001", "00001", "11110"],
    "V": ["10001", "10001", "10001", "10001", "10001", "01010", "00100"],
    "a": ["00000", "00000", "01110", "00001", "01111", "10001", "01111"],
    "b": ["10000", "10000", "10110", "11001", "10001", "10001", "11110"],
    "c": ["00000", "00000", "01110", "10000", "10000", "10001", "01110"],
    "d": ["00001", "00001", "01101", "10011", "10001", "10001", "01111"],
    "e": ["00000", "00000", "01110", "10001", "11111", "10000", "01110"],
    "f": ["00110", "01001", "01000", "11100", "01000", "01000", "01000"],
    "g": ["00000", "01111", "10001", "10001", "01111", "00001", "01110"],
    "h": ["10000", "10000", "10110", "11001", "10001", "10001", "10001"],
    "i": ["00100", "00000", "01100", "00100", "00100", "00100", "01110"],
    "k": ["10000", "10000", "10010", "10100", "11000", "10100", "10010"],
    "l": ["01100", "00100", "00100", "00100", "00100", "00100", "01110"],
    "m": ["00000", "00000", "11010", "10101", "10101", "10001", "10001"],
    "n": ["00000", "00000", "10110", "11001", "10001", "10001", "10001"],
    "o": ["00000", "00000", "01110", "10001", "10001", "10001", "01110"],
    "p": ["00000", "00000", "11110", "10001", "11110", "10000", "10000"],
    "r": ["00000", "00000", "10110", "11001", "10000", "10000", "10000"],
    "s": ["00000", "00000", "01110", "10000", "01110", "00001", "11110"],
    "t": ["01000", "01000", "11100", "01000", "01000", "01001", "00110"],
    "u": ["00000", "00000", "10001", "10001", "10001", "10011", "01101"],
    "v": ["00000", "00000", "10001", "10001", "10001", "01010", "00100"],
    "w": ["00000", "00000", "10001", "10001", "10101", "10101", "01010"],
    "x": ["00000", "00000", "10001", "01010", "00100", "01010", "10001"],
    "y": ["00000", "00000", "10001", "10001", "01111", "00001", "01110"],
}

# Colour scale from no drop to the top of the scale
STOPS = [(0.0, (48, 18, 59)), (0.25, (40, 120, 220)), (0.5, (30, 200, 160)),
         (0.75, (250, 200, 40)), (1.0, (200, 20, 10))]
EMPTY = (70, 70, 70)
BACKGROUND = (255, 255, 255)
INK = (0, 0, 0)


def colours(values):
    """RGB of each value between 0 and 1."""
    values = np.clip(values, 0.0, 1.0)
    out = np.zeros(values.shape + (3,))
    for (low, low_colour), (high, high_colour) in zip(STOPS, STOPS[1:]):
        inside = (values >= low) & (values <= high)
        share = ((values - low) / (high - low))[..., None]
        out[inside] = (np.array(low_colour) + share * (np.array(high_colour) - np.array(low_colour)))[inside]
    return out.astype(np.uint8)


def text(image, x, y, words, scale=2, colour=INK):
    """Draw words with their top left corner at x, y."""
    for character in words:
        glyph = FONT.get(character)
        if glyph:
            for row, bits in enumerate(glyph):
                for column, bit in enumerate(bits):
                    if bit == "1":
                        top = y + row * scale
                        left = x + column * scale
                        image[top:top + scale, left:left + scale] = colour
        x += 6 * scale


def write_png(path, image):
    """Write an RGB array as a PNG file."""
    height, width, _ = image.shape
    rows = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(rows, 9))
                     + chunk(b"IEND", b""))


def die_area(paths):
    """Die corners in um from the first DEF that exists, or None."""
    for path in paths:
        if not path or not path.exists():
            continue
        units = 1000.0
        with open(path) as stream:
            for line in stream:
                found = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
                if found:
                    units = float(found.group(1))
                found = re.match(r"\s*DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
                if found:
                    return [float(value) / units for value in found.groups()]
    return None


def macro_boxes(def_path, lef_paths):
    """Corners in um of every placed instance of a LEF macro, by instance name."""
    sizes = {}
    for path in lef_paths:
        name = None
        with open(path) as stream:
            for line in stream:
                found = re.match(r"\s*MACRO (\S+)", line)
                if found:
                    name = found.group(1)
                found = re.match(r"\s*SIZE ([\d.]+) BY ([\d.]+)", line)
                if found and name:
                    sizes[name] = (float(found.group(1)), float(found.group(2)))
    boxes = {}
    units = 1000.0
    with open(def_path) as stream:
        for line in stream:
            found = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
            if found:
                units = float(found.group(1))
            found = re.match(r"\s*- (\S+) (\S+) .*\+ (?:FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \) (\w+)", line)
            if found and found.group(2) in sizes:
                width, height = sizes[found.group(2)]
                if found.group(5) in ("E", "W", "FE", "FW"):
                    width, height = height, width
                x, y = float(found.group(3)) / units, float(found.group(4)) / units
                boxes[found.group(1).replace("\\", "")] = (x, y, x + width, y + height)
    return boxes


def sources(path, net):
    """Feed points of a net from a sign-off table, as (x, y) in um."""
    with open(path, "rb") as stream:
        table = tomllib.load(stream)
    return [(point[1], point[2]) for point in table.get("power", {}).get("sources", {}).get(net, [])]


def main():
    parser = argparse.ArgumentParser(description="Draw the static drop of one supply net of a sign-off ir run.")
    parser.add_argument("run", type=Path, help="sign-off output folder, which holds ir/NET.voltage.csv, or a folder with NET.voltage.csv")
    parser.add_argument("--net", required=True)
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--supply", type=float, default=0.7, help="supply in V at the analysis corner")
    parser.add_argument("--limit", type=float, help="drop limit in percent of the supply")
    parser.add_argument("--scale", type=float, help="top of the colour scale in mV (default: the worst drop)")
    parser.add_argument("--sources", type=Path, help="sign-off table of feed points to mark")
    parser.add_argument("--def", dest="layout", type=Path, help="DEF that gives the die (default: the run's own)")
    parser.add_argument("--lef", type=Path, nargs="*", default=[],
                        help="LEF files whose macros are drawn as boxes of their own drop (needs the DEF)")
    parser.add_argument("--label", default="", help="words after the net's name in the title")
    parser.add_argument("--bin", type=float, default=0.0, help="map resolution in um (default: from the die)")
    arguments = parser.parse_args()

    # Read each instance's voltage
    path = arguments.run / "ir" / f"{arguments.net}.voltage.csv"
    if not path.exists():
        path = arguments.run / f"{arguments.net}.voltage.csv"
    print(f"ir_map: reading {path}")
    xs, ys, drops, names = [], [], [], []
    ground = arguments.net.upper().startswith(("VSS", "GND"))
    with open(path) as stream:
        for row in csv.DictReader(stream):
            try:
                volts = float(row["Voltage"])
            except ValueError:
                continue
            xs.append(float(row["X location"]))
            ys.append(float(row["Y location"]))
            drops.append(1e3 * (volts if ground else arguments.supply - volts))
            names.append(row["Instance"].replace("\\", ""))
    if not drops:
        sys.exit(f"ir_map: no voltages in {path}")
    xs, ys, drops = np.array(xs), np.array(ys), np.array(drops)
    worst = int(np.argmax(drops))
    print(f"ir_map: {len(drops)} instances, worst {drops[worst]:.2f} mV at ({xs[worst]:.2f}, {ys[worst]:.2f})")

    # Bin the drops over the die, worst in each bin
    die = die_area([arguments.layout, arguments.run / "layout" / "final.def"]) or [xs.min(), ys.min(), xs.max(), ys.max()]
    width, height = die[2] - die[0], die[3] - die[1]
    step = arguments.bin or max(width, height) / 400.0
    columns, rows = int(math.ceil(width / step)), int(math.ceil(height / step))
    grid = np.full((rows, columns), np.nan)
    column_of = np.clip(((xs - die[0]) / step).astype(int), 0, columns - 1)
    row_of = np.clip(((die[3] - ys) / step).astype(int), 0, rows - 1)
    boxes = {}
    layout = arguments.layout or arguments.run / "layout" / "final.def"
    if arguments.lef and layout.exists():
        boxes = macro_boxes(layout, arguments.lef)
        print(f"ir_map: {len(boxes)} macros drawn as boxes")
    macros = np.zeros((rows, columns), dtype=bool)
    for name, value in zip(names, drops):
        if name in boxes:
            left, bottom, right, top = boxes[name]
            first_row, last_row = int((die[3] - top) / step), int(math.ceil((die[3] - bottom) / step))
            first_column, last_column = int((left - die[0]) / step), int(math.ceil((right - die[0]) / step))
            grid[first_row:last_row, first_column:last_column] = value
            macros[first_row:last_row, first_column:last_column] = True
    for row, column, value, name in zip(row_of, column_of, drops, names):
        if name in boxes:
            continue
        if macros[row, column] or not value <= grid[row, column]:
            grid[row, column] = value
            macros[row, column] = False

    # Close the gaps between cell centres by two bins, and leave larger empty areas grey
    for _ in range(2):
        empty = np.isnan(grid)
        padded = np.pad(grid, 1, constant_values=np.nan)
        near = np.stack([padded[1 + dy:1 + dy + rows, 1 + dx:1 + dx + columns]
                         for dy in (-1, 0, 1) for dx in (-1, 0, 1) if dy or dx])
        filled = np.nanmax(np.where(np.isnan(near), -np.inf, near), axis=0)
        grid = np.where(empty & np.isfinite(filled), filled, grid)

    # Colour the map, magnified to about 1,000 pixels across
    top = arguments.scale or max(drops.max(), 1e-6)
    zoom = max(1, int(1000 / columns))
    cells = colours(np.nan_to_num(grid / top))
    cells[np.isnan(grid)] = EMPTY
    cells = np.repeat(np.repeat(cells, zoom, axis=0), zoom, axis=1)
    margin, title_height, legend_height = 20, 40, 70
    image = np.full((title_height + cells.shape[0] + legend_height + margin, cells.shape[1] + 2 * margin, 3),
                    BACKGROUND, dtype=np.uint8)
    image[title_height:title_height + cells.shape[0], margin:margin + cells.shape[1]] = cells

    # Mark the feed points and the worst instance
    def pixel(x, y):
        return (title_height + int((die[3] - y) / step * zoom), margin + int((x - die[0]) / step * zoom))

    if arguments.sources:
        points = sources(arguments.sources, arguments.net)
        print(f"ir_map: {len(points)} feed points from {arguments.sources}")
        for x, y in points:
            row, column = pixel(x, y)
            image[max(row - 2, 0):row + 3, max(column - 2, 0):column + 3] = (255, 255, 255)
            image[max(row - 1, 0):row + 2, max(column - 1, 0):column + 2] = INK
    row, column = pixel(xs[worst], ys[worst])
    for offset in range(-8, 9):
        for thick in (-1, 0, 1):
            for r, c in ((row + offset, column + offset + thick), (row + offset, column - offset + thick)):
                if title_height <= r < title_height + cells.shape[0] and margin <= c < margin + cells.shape[1]:
                    image[r, c] = (255, 255, 255)

    # Title and scale
    share = 100 * drops[worst] / (1e3 * arguments.supply)
    title = f"{arguments.net} {arguments.label}".strip() + f": max {drops[worst]:.2f} mV ({share:.2f}%)"
    text(image, margin, 10, title)
    bar_top = title_height + cells.shape[0] + 14
    bar_width = cells.shape[1]
    bar = colours(np.linspace(0, 1, bar_width))[None, :, :].repeat(16, axis=0)
    image[bar_top:bar_top + 16, margin:margin + bar_width] = bar
    text(image, margin, bar_top + 24, "0 mV")
    label = f"{top:.2f} mV"
    text(image, margin + bar_width - 12 * len(label), bar_top + 24, label)
    if arguments.limit is not None:
        limit_mv = arguments.limit * 10 * arguments.supply
        label = f"limit {limit_mv:.2f} mV, above the scale"
        left = margin + (bar_width - 12 * len(label)) // 2
        if limit_mv <= top:
            at = margin + int(limit_mv / top * (bar_width - 1))
            image[bar_top - 4:bar_top + 20, at - 1:at + 2] = INK
            label = f"limit {limit_mv:.2f} mV ({arguments.limit:g}%)"
            left = min(max(at - 6 * len(label), margin + 60), margin + bar_width - 12 * len(label) - 120)
        text(image, left, bar_top + 24, label)
    write_png(arguments.out, image)
    print(f"ir_map: wrote {arguments.out} ({image.shape[1]} x {image.shape[0]} pixels, {step:.2f} um a bin)")


if __name__ == "__main__":
    main()
