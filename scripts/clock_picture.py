#!/usr/bin/env python3
"""Picture of the top's clock structure over its floorplan, from the routed DEF."""

import argparse
import re
import struct
import sys
import zlib

SCALE = 3.0
COLOURS = {
    "background": (255, 255, 255),
    "die": (0, 0, 0),
    "tile": (200, 200, 200),
    "bank": (170, 200, 230),
    "feature": (170, 220, 170),
    "trunk": (210, 30, 30),
    "tap": (230, 130, 0),
    "delay": (120, 0, 160),
    "tree": (60, 90, 200),
}


def read_macros(lef_files):
    sizes = {}
    pins = {}
    for path in lef_files:
        text = open(path).read()
        for block in re.split(r"\nMACRO ", text)[1:]:
            name = block.split()[0]
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", block)
            if not size:
                continue
            sizes[name] = (float(size.group(1)), float(size.group(2)))
            for pin, body in re.findall(r"PIN (\S+)(.*?)END \1", block, re.S):
                rect = re.search(r"RECT\s+(\S+) (\S+) (\S+) (\S+)", body)
                if rect:
                    x1, y1, x2, y2 = (float(v) for v in rect.groups())
                    pins[(name, pin)] = ((x1 + x2) / 2, (y1 + y2) / 2)
    return sizes, pins


def pin_place(place, size, offset):
    master, x, y, orient = place
    width, height = size
    px, py = offset
    if orient in ("FS", "S"):
        py = height - py
    if orient in ("FN", "S"):
        px = width - px
    return x + px, y + py


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    components = text[text.index("\nCOMPONENTS"):text.index("\nEND COMPONENTS")]
    places = {}
    for name, master, x, y, orient in re.findall(
            r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", components, re.M):
        places[name] = (master, float(x) / units, float(y) / units, orient)
    nets_text = text[text.index("\nNETS"):text.index("\nEND NETS")]
    nets = {}
    for match in re.finditer(r"^\s*- (\S+)((?:\s*\( \S+ \S+ \))+)", nets_text, re.M):
        nets[match.group(1)] = re.findall(r"\( (\S+) (\S+) \)", match.group(2))
    return die, places, nets


class Canvas:
    def __init__(self, width, height):
        self.width = int(width * SCALE) + 1
        self.height = int(height * SCALE) + 1
        self.pixels = bytearray(COLOURS["background"] * (self.width * self.height))

    def dot(self, x, y, colour, size=0):
        col = int(x * SCALE)
        row = self.height - 1 - int(y * SCALE)
        for r in range(row - size, row + size + 1):
            for c in range(col - size, col + size + 1):
                if 0 <= r < self.height and 0 <= c < self.width:
                    at = 3 * (r * self.width + c)
                    self.pixels[at:at + 3] = bytes(colour)

    def box(self, x1, y1, x2, y2, colour, fill=True):
        for r in range(int(y1 * SCALE), int(y2 * SCALE) + 1):
            for c in range(int(x1 * SCALE), int(x2 * SCALE) + 1):
                edge = r in (int(y1 * SCALE), int(y2 * SCALE)) or c in (int(x1 * SCALE), int(x2 * SCALE))
                if fill or edge:
                    self.dot(c / SCALE, r / SCALE, colour if not edge else COLOURS["die"])

    def line(self, x1, y1, x2, y2, colour, size=0):
        # Manhattan, horizontal first
        steps = int(max(abs(x2 - x1), 1e-9) * SCALE) + 1
        for k in range(steps + 1):
            self.dot(x1 + (x2 - x1) * k / steps, y1, colour, size)
        steps = int(max(abs(y2 - y1), 1e-9) * SCALE) + 1
        for k in range(steps + 1):
            self.dot(x2, y1 + (y2 - y1) * k / steps, colour, size)

    def write(self, path):
        rows = b"".join(b"\x00" + bytes(self.pixels[3 * r * self.width:3 * (r + 1) * self.width])
                        for r in range(self.height))

        def chunk(kind, data):
            return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xffffffff)

        header = struct.pack(">IIBBBBB", self.width, self.height, 8, 2, 0, 0, 0)
        with open(path, "wb") as file:
            file.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(rows, 9))
                       + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files with the macros' sizes")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    print(f"reading {args.def_file}")
    sizes, macro_pins = read_macros(args.lef)
    die, places, nets = read_def(args.def_file)
    canvas = Canvas(die[2], die[3])

    # Draw the macros
    macros = 0
    for name, (master, x, y, orient) in places.items():
        if master not in sizes:
            continue
        width, height = sizes[master]
        kind = "tile" if "tile" in master else "feature" if "256x256" in master else "bank"
        canvas.box(x, y, x + width, y + height, COLOURS[kind])
        macros += 1
    if macros == 0:
        sys.exit("no macro of the LEF files stands in the DEF")

    # Draw each clock net from its driver to its loads
    driven = 0
    for net, pins in nets.items():
        cells = [(name, pin) for name, pin in pins if name in places]
        drivers = [name for name, pin in pins if pin in ("Y", "GCLK") and name in places]
        if not drivers:
            continue
        driver = drivers[0]
        if driver.startswith("clock_delay") or "_delay" in driver:
            kind = "delay"
        elif driver.startswith("clock_"):
            kind = "trunk"
        elif driver.startswith("sram_clock"):
            kind = "tap"
        elif driver.startswith("clkbuf") or driver.startswith("clknet"):
            kind = "tree"
        else:
            continue
        _, x1, y1, _ = places[driver]
        for name, pin in cells:
            if name == driver:
                continue
            master, x2, y2, _ = places[name]
            if (master, pin) in macro_pins:
                x2, y2 = pin_place(places[name], sizes[master], macro_pins[(master, pin)])
            if kind == "tree":
                canvas.dot(x2, y2, COLOURS[kind], 0)
            else:
                canvas.line(x1, y1, x2, y2, COLOURS[kind], 1 if kind == "trunk" else 0)
        canvas.dot(x1, y1, COLOURS[kind], 2 if kind != "tree" else 1)
        driven += 1
    if driven == 0:
        sys.exit("no clock net of the tree found in the DEF")
    print(f"{macros} macros and {driven} clock nets drawn")
    canvas.write(args.out)
    print(f"wrote {args.out}")


if __name__ == "__main__":
    main()
