#!/usr/bin/env python3
"""Hold cells of a layout by the class of endpoint that they pad."""

import argparse
import collections
import re
import sys

CLASSES = ("scan input", "SRAM input", "tile pin", "other")


def read_def(path):
    text = open(path).read()
    components = text[text.index("\nCOMPONENTS"):text.index("\nEND COMPONENTS")]
    masters = dict(re.findall(r"^\s*- (\S+) (\S+)", components, re.M))
    nets_text = text[text.index("\nNETS"):text.index("\nEND NETS")]
    loads = {}
    for match in re.finditer(r"^\s*- (\S+)((?:\s*\( \S+ \S+ \))+)", nets_text, re.M):
        loads[match.group(1)] = re.findall(r"\( (\S+) (\S+) \)", match.group(2))
    return masters, loads


def classify(master, pin, tile_master, sram_prefix):
    if master.startswith(sram_prefix):
        return "SRAM input"
    if master == tile_master:
        return "tile pin"
    if re.match(r"S?DF", master) and pin == "SI":
        return "scan input"
    return "other"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--prefix", default="hold", help="name prefix of the cells that hold repair adds")
    parser.add_argument("--tile-master", default="fpi_tile")
    parser.add_argument("--sram-prefix", default="fakeram")
    args = parser.parse_args()

    print(f"reading {args.def_file}", file=sys.stderr)
    masters, pins = read_def(args.def_file)
    output_net = {}
    for net, members in pins.items():
        for inst, pin in members:
            if pin == "Y" and inst in masters:
                output_net[inst] = net
    hold_cells = [name for name in masters if name.startswith(args.prefix)]
    if not hold_cells:
        sys.exit(f"no cell named {args.prefix}* in {args.def_file}")

    # Follow each cell through the other hold cells to the pins that it pads
    counts = collections.Counter()
    for cell in hold_cells:
        seen = set()
        front = [cell]
        found = collections.Counter()
        while front:
            inst = front.pop()
            if inst in seen:
                continue
            seen.add(inst)
            net = output_net.get(inst)
            if net is None:
                sys.exit(f"{inst} ({masters[inst]}) drives no net")
            for load, pin in pins[net]:
                if load == inst:
                    continue
                if load == "PIN":
                    found["other"] += 1
                elif load.startswith(args.prefix):
                    front.append(load)
                else:
                    found[classify(masters[load], pin, args.tile_master, args.sram_prefix)] += 1
        if not found:
            sys.exit(f"{cell} reaches no endpoint")
        counts[found.most_common(1)[0][0]] += 1

    print(f"{'endpoint class':16s} {'hold cells':>10s}")
    for name in CLASSES:
        print(f"{name:16s} {counts[name]:10d}")
    print(f"{'all':16s} {sum(counts.values()):10d}")


if __name__ == "__main__":
    main()
