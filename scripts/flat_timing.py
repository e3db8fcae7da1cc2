#!/usr/bin/env python3
"""Flat timing of the block"""

import argparse
import os
import re
import shlex
import subprocess
import sys
import time

CORNERS = ["SS", "FF"]
MODES = ["func", "shift", "scan_core", "scan_test"]
MODE_SDC = {
    "func": "constraints/fpi_top_func.sdc",
    "shift": "constraints/fpi_top_shift.sdc",
    "scan_core": "constraints/fpi_top_flow.sdc",
}
TILE_SDC = "constraints/fpi_tile_func.sdc"
TILE_SKEW_PS = 80.0
BLOCK_SKEW_PS = 100.0
# A built tree leaves only its root buffers on the clock port's own net.
TREE_PORT_LOADS = 32

failures = []


def verdict(passed, text):
    print(("PASS  " if passed else "FAIL  ") + text)
    if not passed:
        failures.append(text)


def run_layout(layout, environment, log):
    command = shlex.split(layout) + ["-log", log, "scripts/flat_timing.tcl"]
    started = time.time()
    result = subprocess.run(command, env=os.environ | environment, stdout=subprocess.DEVNULL, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        with open(log, errors="replace") as file:
            print("".join(file.readlines()[-20:]), end="")
        raise SystemExit(f"the layout tool failed, see {log}")
    return time.time() - started


def read_pairs(path):
    pairs = {}
    with open(path) as file:
        for line in file:
            words = line.split()
            if len(words) == 2:
                pairs[words[0]] = words[1]
    return pairs


def number(value):
    try:
        return float(value)
    except (TypeError, ValueError):
        return None


def path_of(figures, name):
    """The worst path's ends of a figure, on a line of their own."""
    stem = name.removesuffix("_wns")
    if f"{stem}_from" not in figures:
        return ""
    return f"\n      from {figures[stem + '_from']}\n      to   {figures[stem + '_to']}"


def pair_of(figures, group):
    """The latest and the earliest register of a group, on lines of their own."""
    return f"\n      latest   {figures['skew_latest_' + group]}\n      earliest {figures['skew_earliest_' + group]}"


def prepare_level(args, level, database, netlist, spefs):
    """The level's netlist and its parasitics at each corner, written from its database where none is given."""
    folder = os.path.join(args.out, "levels", level)
    os.makedirs(folder, exist_ok=True)
    if not os.path.isfile(database):
        raise SystemExit(f"{level}: no database {database}")
    missing = [corner for corner in args.corners if not spefs.get(corner)]
    environment = {
        "STEP": "level",
        "OUT": folder,
        "LEVEL_DB": database,
        "NETLIST": "" if netlist else os.path.join(folder, "netlist.v"),
        "SPEF": os.path.join(folder, "parasitics.spef") if missing else "",
        "INFO": os.path.join(folder, "info.txt"),
    }
    seconds = run_layout(args.layout, environment, os.path.join(folder, "level.log"))
    info = read_pairs(environment["INFO"])
    netlist = netlist or environment["NETLIST"]
    # The kit has one set of extraction rules, so one file serves the slow and the fast corner.
    source = {corner: "given" for corner in args.corners if spefs.get(corner)}
    for corner in missing:
        spefs[corner] = environment["SPEF"]
        source[corner] = info["parasitics"]
    for path in [netlist, *spefs.values()]:
        if not os.path.isfile(path):
            raise SystemExit(f"{level}: no file {path}")
    built = int(info["clock_port_loads"]) <= TREE_PORT_LOADS
    print(f"{level}: database {database} ({seconds:.0f} s)")
    print(f"  netlist {netlist}")
    for corner in args.corners:
        print(f"  {corner} parasitics {spefs[corner]} ({source[corner]})")
    print(f"  clock tree {'built' if built else 'not built'} ({info['clock_port_loads']} loads on the clock port's net)")
    return {"netlist": netlist, "spef": spefs, "source": source, "built": built}


def shift_without_case(out):
    """The shift constraints with scan_en left free."""
    with open(MODE_SDC["shift"]) as file:
        lines = file.readlines()
    kept = [line for line in lines if not re.match(r"^\s*set_case_analysis\s+1\s+\[get_ports scan_en\]", line)]
    if len(lines) - len(kept) != 1:
        raise SystemExit(f"{MODE_SDC['shift']}: expected one case analysis on scan_en, found {len(lines) - len(kept)}")
    path = os.path.join(out, "shift_free.sdc")
    with open(path, "w") as file:
        file.writelines(kept)
    return path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--layout", required=True, help="command of the layout tool, without the script")
    parser.add_argument("--out", default="build/flat_timing")
    parser.add_argument("--tile-db", required=True)
    parser.add_argument("--top-db", required=True)
    parser.add_argument("--tile-netlist", default="")
    parser.add_argument("--top-netlist", default="")
    parser.add_argument("--tile-spef", nargs="*", default=[], metavar="CORNER=FILE")
    parser.add_argument("--top-spef", nargs="*", default=[], metavar="CORNER=FILE")
    parser.add_argument("--corners", nargs="*", default=CORNERS)
    parser.add_argument("--modes", nargs="*", default=MODES)
    parser.add_argument("--grade", default="", help="suffix of a grade's constraints, such as _1100")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    # A grade's own constraints of the core clock, while scan shift keeps the base design's
    global TILE_SDC
    if args.grade:
        MODE_SDC["func"] = f"constraints/fpi_top{args.grade}_func.sdc"
        MODE_SDC["scan_core"] = f"constraints/fpi_top{args.grade}_flow.sdc"
        TILE_SDC = f"constraints/fpi_tile{args.grade}_func.sdc"
        for path in (MODE_SDC["func"], MODE_SDC["scan_core"], TILE_SDC):
            if not os.path.isfile(path):
                raise SystemExit(f"grade {args.grade}: no constraints {path}")

    # Netlists and parasitics of both levels
    tile = prepare_level(args, "fpi_tile", args.tile_db, args.tile_netlist, dict(entry.split("=", 1) for entry in args.tile_spef))
    top = prepare_level(args, "fpi_top", args.top_db, args.top_netlist, dict(entry.split("=", 1) for entry in args.top_spef))
    clocks = "propagated" if tile["built"] and top["built"] else "ideal"
    print(f"clocks {clocks}")

    # One session for each corner and mode
    sdc = dict(MODE_SDC, scan_test=shift_without_case(args.out))
    results = {}
    for corner in args.corners:
        for mode in args.modes:
            folder = os.path.join(args.out, corner, mode)
            os.makedirs(folder, exist_ok=True)
            figures = os.path.join(folder, "figures.txt")
            if os.path.exists(figures):
                os.remove(figures)
            environment = {
                "STEP": "time", "OUT": folder, "CORNER": corner, "SDC": sdc[mode], "CLOCKS": clocks,
                "TILE_NETLIST": tile["netlist"], "TOP_NETLIST": top["netlist"],
                "TILE_SPEF": tile["spef"][corner], "TOP_SPEF": top["spef"][corner],
            }
            print(f"{corner} {mode}: {sdc[mode]}", flush=True)
            seconds = run_layout(args.layout, environment, os.path.join(folder, "session.log"))
            if not os.path.isfile(figures):
                raise SystemExit(f"{corner} {mode}: no figures, see {folder}/session.log")
            results[corner, mode] = read_pairs(figures)
            print(f"  done in {seconds:.0f} s, reports in {folder}")

        # The tile alone, for its skew while the top has no tree
        if tile["built"] and clocks != "propagated":
            folder = os.path.join(args.out, corner, "tile")
            os.makedirs(folder, exist_ok=True)
            environment = {
                "STEP": "tile", "OUT": folder, "CORNER": corner, "SDC": TILE_SDC, "CLOCKS": "propagated",
                "TILE_NETLIST": tile["netlist"], "TILE_SPEF": tile["spef"][corner],
            }
            print(f"{corner} tile alone: {TILE_SDC}", flush=True)
            seconds = run_layout(args.layout, environment, os.path.join(folder, "session.log"))
            results[corner, "tile"] = read_pairs(os.path.join(folder, "figures.txt"))
            print(f"  done in {seconds:.0f} s, reports in {folder}")

    # Slack in the sign-off modes
    print()
    print(f"{'corner':6} {'mode':6} {'setup WNS':>10} {'TNS':>10} {'hold WNS':>10} {'TNS':>10} {'boundary':>17} {'unconstrained':>13}")
    for corner in args.corners:
        for mode in [mode for mode in args.modes if mode in ("func", "shift")]:
            figures = results[corner, mode]
            print(f"{corner:6} {mode:6} {figures['setup_wns']:>10} {figures['setup_tns']:>10} {figures['hold_wns']:>10} "
                  f"{figures['hold_tns']:>10} {figures['boundary_setup_wns']:>8} {figures['boundary_hold_wns']:>8} "
                  f"{figures['unconstrained_endpoints']:>13}")
    for corner in args.corners:
        print(f"{corner}: {results[corner, args.modes[0]]['unannotated_drivers']} drivers without parasitics, unused outputs among them")
    print()
    for corner in args.corners:
        for mode in [mode for mode in args.modes if mode in ("func", "shift")]:
            figures = results[corner, mode]
            for name in ("setup_wns", "hold_wns", "boundary_setup_wns", "boundary_hold_wns"):
                value = number(figures[name])
                verdict(value is not None and value >= 0, f"{corner} {mode} {name} {figures[name]} ps" + path_of(figures, name))
            count = int(figures["unconstrained_endpoints"])
            verdict(count == 0, f"{corner} {mode} {count} unconstrained endpoints")

    # Hold at the scan inputs with scan_en free
    for corner in args.corners:
        for mode in [mode for mode in args.modes if mode.startswith("scan_")]:
            figures = results[corner, mode]
            untimed = int(figures["scan_inputs_untimed"])
            verdict(untimed == 0, f"{corner} {mode} {untimed} of {figures['scan_inputs']} scan inputs untimed")
            worst = number(figures["scan_hold_wns"])
            verdict(worst is not None and worst >= 0 and figures["scan_hold_violations"] == "0",
                    f"{corner} {mode} scan input hold {figures['scan_hold_wns']} ps, {figures['scan_hold_violations']} violations"
                    + path_of(figures, "scan_hold_wns"))
            worst = number(figures["scan_boundary_hold_wns"])
            verdict(worst is not None and worst >= 0,
                    f"{corner} {mode} hold of {figures['scan_boundary_hops']} scan hops across the tile boundary "
                    f"{figures['scan_boundary_hold_wns']} ps" + path_of(figures, "scan_boundary_hold_wns"))

    # Skew of each tile and of the block, from the functional sessions or from the tile alone
    for corner in args.corners:
        if clocks == "propagated" and "func" in args.modes:
            figures = results[corner, "func"]
            tiles = sorted((name for name in figures if name.startswith("skew_u_tile")), key=lambda name: int(name[11:]))
            for name in tiles:
                verdict(float(figures[name]) <= TILE_SKEW_PS,
                        f"{corner} {name[5:]} skew {figures[name]} ps (at most {TILE_SKEW_PS:.0f})" + pair_of(figures, name[5:]))
            verdict(float(figures["skew_block"]) <= BLOCK_SKEW_PS,
                    f"{corner} block skew {figures['skew_block']} ps (at most {BLOCK_SKEW_PS:.0f})" + pair_of(figures, "block"))
            continue
        if (corner, "tile") in results:
            figures = results[corner, "tile"]
            verdict(float(figures["skew_tile"]) <= TILE_SKEW_PS,
                    f"{corner} skew of the tile alone {figures['skew_tile']} ps (at most {TILE_SKEW_PS:.0f})" + pair_of(figures, "tile"))
        else:
            verdict(False, f"{corner} tile skew not measurable, the tile has no clock tree")
        verdict(False, f"{corner} block skew not measurable, the clock tree is not built at every level")

    # Parasitics and clocks of the final databases
    for level, state in (("fpi_tile", tile), ("fpi_top", top)):
        for corner in args.corners:
            verdict(state["source"][corner] in ("given", "extracted"), f"{level} {corner} parasitics {state['source'][corner]}")
        verdict(state["built"], f"{level} clock tree {'built' if state['built'] else 'not built'}")

    print(f"flat timing: {len(failures)} failed" if failures else "flat timing: every check passed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
