#!/usr/bin/env python3
"""Picture of where an ECO's cells landed, from the layouts before and after it."""

import argparse
import sys

from clock_picture import COLOURS, Canvas, read_def, read_macros

MARKS = {
    "added": (220, 30, 30),
    "resized": (240, 150, 0),
    "moved": (40, 90, 220),
    "removed": (0, 0, 0),
}
FILL = ("FILLER", "DECAP", "TAPCELL")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True, help="DEF of the layout before the ECO")
    parser.add_argument("--final", required=True, help="DEF of the layout after the ECO")
    parser.add_argument("--lef", nargs="*", default=[], help="LEF files with the macros' sizes")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    print(f"reading {args.start} and {args.final}")
    sizes, _ = read_macros(args.lef) if args.lef else ({}, {})
    die, start, _ = read_def(args.start)
    _, final, _ = read_def(args.final)
    canvas = Canvas(die[2], die[3])
    canvas.box(0, 0, die[2] - 1 / 3, die[3] - 1 / 3, COLOURS["background"], fill=False)

    # Draw the macros
    for name, (master, x, y, _) in final.items():
        if master in sizes:
            width, height = sizes[master]
            kind = "tile" if "tile" in master else "feature" if "256x256" in master else "bank"
            canvas.box(x, y, x + width, y + height, COLOURS[kind])

    # Sort the cells by what the ECO did to them
    counts = dict.fromkeys(MARKS, 0)
    marks = []
    for name, (master, x, y, _) in final.items():
        if master.startswith(FILL) or master in sizes:
            continue
        if name not in start:
            kind = "added"
        elif start[name][1:3] != (x, y):
            kind = "moved"
        elif start[name][0] != master:
            kind = "resized"
        else:
            continue
        marks.append((kind, x, y))
    for name, (master, x, y, _) in start.items():
        if name not in final and not master.startswith(FILL) and master not in sizes:
            marks.append(("removed", x, y))

    # Draw removed and moved cells first, so that the added ones stay on top
    for kind in ("removed", "resized", "moved", "added"):
        for mark, x, y in marks:
            if mark == kind:
                canvas.dot(x, y, MARKS[kind], 1)
                counts[kind] += 1
    if not marks:
        sys.exit("the two layouts hold the same cells in the same places")
    print(", ".join(f"{count} {kind}" for kind, count in counts.items()))
    canvas.write(args.out)
    print(f"wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
