#!/usr/bin/env python3
# Frozen-layout exceptions of an ECO

import argparse
import re
import sys
from pathlib import Path

FILL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
FLOP = re.compile(r"^(DFF|SDF|ICG)")


def components(path):
    """Each component's master, place and orientation in a DEF."""
    text = Path(path).read_text()
    start = text.index("\nCOMPONENTS ")
    end = text.index("\nEND COMPONENTS", start)
    cells = {}
    for entry in text[start:end].split(";")[1:]:
        match = re.match(r"\s*-\s+(\S+)\s+(\S+)(.*)", entry, flags=re.S)
        if not match:
            continue
        name = match.group(1).replace("\\", "")
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", match.group(3))
        cells[name] = (match.group(2), place.groups()[1:] if place else None)
    return cells


def main():
    parser = argparse.ArgumentParser(description="List the start cells that an ECO removed or moved and the flops it added.")
    parser.add_argument("--start", required=True, help="DEF of the frozen layout")
    parser.add_argument("--final", required=True, help="DEF of the layout after the ECO")
    parser.add_argument("--out", required=True, help="TOML file with the [frozen] exceptions")
    options = parser.parse_args()

    print("reading %s and %s" % (options.start, options.final), flush=True)
    start = components(options.start)
    final = components(options.final)
    removed = sorted(name for name, (master, _) in start.items() if name not in final and not FILL.match(master))
    moved = sorted(name for name, (master, place) in start.items()
                   if name in final and not FILL.match(master) and final[name][1] != place)
    added = sorted(name for name, (master, _) in final.items() if name not in start and FLOP.match(master))

    lines = ["# Cells that ECO 1 removes or moves and flops that it adds, written by flow/eco_frozen.py",
             "# from %s and %s: %d removed, %d moved, %d flops added" % (
                 options.start, options.final, len(removed), len(moved), len(added)),
             "[frozen]"]
    names = removed + moved + added
    if names:
        lines.append("except = [")
        lines += ['  "%s",' % name for name in names]
        lines.append("]")
    Path(options.out).write_text("\n".join(lines) + "\n")
    print("%s: %d removed, %d moved, %d flops added" % (options.out, len(removed), len(moved), len(added)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
