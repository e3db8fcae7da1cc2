#!/usr/bin/env python3
"""Cell mix of a netlist or DEF"""

import argparse
import re
import sys
from collections import Counter


def read_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                elif macro and words[:1] == ["SIZE"]:
                    sizes[macro] = float(words[1]) * float(words[3])
    return sizes


def netlist_cells(path):
    cells = Counter()
    pattern = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[\w$.\[\]]+)\s*\(")
    keywords = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg"}
    with open(path) as netlist:
        for line in netlist:
            match = pattern.match(line)
            if match and match.group(1) not in keywords:
                cells[match.group(1)] += 1
    return cells


def def_cells(path):
    cells = Counter()
    inside = False
    with open(path) as layout:
        for line in layout:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside and line.lstrip().startswith("-"):
                words = line.split()
                cells[words[2]] += 1
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", help="gate netlist (.v) or DEF")
    parser.add_argument("--lef", nargs="*", default=[], help="cell LEFs for areas")
    parser.add_argument("--top", help="module to count in a netlist of several")
    args = parser.parse_args()

    cells = def_cells(args.design) if args.design.endswith(".def") else netlist_cells(args.design)
    sizes = read_sizes(args.lef)

    # Group by kind and threshold flavour
    physical = re.compile(r"^(TAPCELL|FILLER|DECAP)")
    flop = re.compile(r"^(DFF|SDF)")
    gate = re.compile(r"^ICG")
    total = Counter()
    area = 0.0
    missing = set()
    for name, count in cells.items():
        if physical.match(name):
            total["physical"] += count
            continue
        if name.endswith("_ASAP7_75t_SL"):
            total["slvt"] += count
        elif name.endswith("_ASAP7_75t_L"):
            total["lvt"] += count
        elif name.endswith("_ASAP7_75t_R"):
            total["rvt"] += count
        else:
            total["macro"] += count
        if flop.match(name):
            total["flops"] += count
            if name.startswith("SDF"):
                total["scan_flops"] += count
        if gate.match(name):
            total["clock_gates"] += count
        if sizes:
            if name in sizes:
                area += sizes[name] * count
            else:
                missing.add(name)

    standard = total["rvt"] + total["lvt"] + total["slvt"]
    print(f"cells {standard}")
    print(f"macros {total['macro']}")
    print(f"flops {total['flops']}")
    print(f"scan_flops {total['scan_flops']}")
    print(f"clock_gates {total['clock_gates']}")
    print(f"physical {total['physical']}")
    for flavour in ("rvt", "lvt", "slvt"):
        share = 100.0 * total[flavour] / standard if standard else 0.0
        print(f"{flavour}_cells {total[flavour]} {share:.1f}%")
    if sizes:
        print(f"area_um2 {area:.1f}")
    if missing:
        print("no size for: " + " ".join(sorted(missing)), file=sys.stderr)


if __name__ == "__main__":
    main()
