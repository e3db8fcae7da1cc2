#!/usr/bin/env python3
"""Hand-off constraints with resolved port budgets"""

import argparse
import concurrent.futures
import hashlib
import os
import re
import shlex
import subprocess
import sys
import time

TITLES = {"fpi_tile": "Search tile", "fpi_top": "Top"}
MODE_NAMES = {"func": "functional mode", "shift": "scan shift mode"}

SOURCE_LINE = re.compile(r"^\s*source\s+(\S+)\s*$")
BESIDE_LINE = re.compile(r"^\s*source\s+\[file join \[file dirname \[info script\]\] (\S+)\]\s*$")
ARRIVAL_LINE = re.compile(r"^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$")
BUDGET_LINE = re.compile(r"^(\s*)(set_input_delay|set_output_delay)\s+\{\*\}\$(\w+)\s+-(max|min)\s+(\S+)\s+(.+)$")
CLOCK_LINE = re.compile(r"^\s*create_clock\s.*-name\s+(\w+)\s")
HELPER_WORDS = re.compile(r"at_mean_arrival|mean_clock_arrival|clock_tree_built|-reference_pin")


class ConstraintError(Exception):
    pass


def expand(path):
    """The SDC's lines with each file that it sources from its own folder put in place, as (where, line)."""
    with open(path) as file:
        lines = file.read().splitlines()
    expanded = []
    for number, line in enumerate(lines, 1):
        beside = BESIDE_LINE.match(line)
        if beside:
            expanded += expand(os.path.join(os.path.dirname(path), beside.group(1)))
        else:
            expanded.append((f"{path}:{number}", line))
    return expanded


def merge_clocks(lines):
    """Keep one definition of a clock that a grade's SDC defines anew, the last one, in the first one's place."""
    last = {}
    for index, (where, line) in enumerate(lines):
        clock = CLOCK_LINE.match(line)
        if clock and "-add" not in line.split():
            last[clock.group(1)] = index
    merged = []
    placed = set()
    for index, (where, line) in enumerate(lines):
        clock = CLOCK_LINE.match(line)
        if clock and "-add" not in line.split():
            name = clock.group(1)
            if name in placed:
                continue
            placed.add(name)
            where, line = lines[last[name]]
        merged.append((where, line))
    return merged


def parse(path):
    """Split the mode's SDC into plain lines and port budgets that count from a clock arrival."""
    lines = merge_clocks(expand(path))
    arrivals = {}
    entries = []
    for where, line in lines:
        source = SOURCE_LINE.match(line)
        if source:
            if os.path.basename(source.group(1)) != "sdc.tcl":
                raise ConstraintError(f"{where}: sources {source.group(1)}, which the hand-off can't carry")
            entries.append(("helper", line))
            continue
        arrival = ARRIVAL_LINE.match(line)
        if arrival:
            arrivals[arrival.group(1)] = arrival.group(2)
            entries.append(("arrival", arrival.group(2)))
            continue
        budget = BUDGET_LINE.match(line)
        if budget:
            indent, command, variable, side, value, rest = budget.groups()
            if variable not in arrivals:
                raise ConstraintError(f"{where}: ${variable} is not set from at_mean_arrival before its use")
            try:
                delay = float(value)
            except ValueError:
                raise ConstraintError(f"{where}: the budget {value} is not a number")
            entries.append(("budget", (indent, command, arrivals[variable], side, delay, rest)))
            continue
        if HELPER_WORDS.search(line) or any(f"${name}" in line for name in arrivals):
            raise ConstraintError(f"{where}: a use of the clock arrival that the generator can't resolve: {line.strip()}")
        entries.append(("plain", line))
        clock = CLOCK_LINE.match(line)
        if clock:
            entries.append(("propagate", clock.group(1)))
    if not arrivals:
        raise ConstraintError(f"{path}: no port budget counts from a clock arrival")
    return entries


def skeleton(entries):
    """The constraints without port budgets, from which the timer finds the clock arrivals."""
    lines = []
    for kind, value in entries:
        if kind == "plain":
            lines.append(value)
        elif kind == "propagate":
            lines.append(f"set_propagated_clock [get_clocks {value}]")
    return "\n".join(lines) + "\n"


def resolve(side, command, delay, early, late):
    """The plain delay that places a budget at the reference register's arrival.

    The timer counts a delay with a reference pin from that pin's late arrival in maximum checks and its
    early arrival in minimum ones, for inputs and outputs alike, and takes no pessimism back from it.
    """
    arrival = late if side == "max" else early
    return delay + arrival if command == "set_input_delay" else delay - arrival


def write_constraints(path, entries, reference, header):
    lines = list(header)
    for kind, value in entries:
        if kind == "plain":
            lines.append(value)
        elif kind == "propagate":
            lines.append(f"set_propagated_clock [get_clocks {value}]")
        elif kind == "arrival":
            if value != reference["clock"]:
                raise ConstraintError(f"budgets count from {value}, but the mode's clock is {reference['clock']}")
            lines.append(f"# {value} reaches {reference['reference']} at {float(reference['early']):.3f} ps early and "
                         f"{float(reference['late']):.3f} ps late, which the budgets below include")
        elif kind == "budget":
            indent, command, clock, side, delay, rest = value
            resolved = resolve(side, command, delay, float(reference["early"]), float(reference["late"]))
            lines.append(f"{indent}{command} -clock {clock} -{side} {resolved:.3f} {rest}")
    with open(path + ".part", "w") as file:
        file.write("\n".join(lines) + "\n")
    os.replace(path + ".part", path)


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as file:
        for chunk in iter(lambda: file.read(1 << 24), b""):
            hasher.update(chunk)
    return hasher.hexdigest()


def read_pairs(path):
    pairs = {}
    with open(path) as file:
        for line in file:
            words = line.split(None, 1)
            if len(words) == 2:
                pairs[words[0]] = words[1].strip()
    for key in ("clock", "registers", "mean", "reference", "early", "late"):
        if key not in pairs:
            raise ConstraintError(f"{path} lacks the {key}")
    return pairs


def arrivals(arguments, mode, corner, entries):
    """Run the timer on the final database at one corner and read back the reference register."""
    work = os.path.join(arguments.work, f"{mode}_{corner}")
    os.makedirs(work, exist_ok=True)
    with open(os.path.join(work, "skeleton.sdc"), "w") as file:
        file.write(skeleton(entries))
    result = os.path.join(work, "reference.txt")
    if os.path.exists(result):
        os.remove(result)
    environment = {
        "CORNER": corner,
        "DEF": arguments.def_file,
        "SPEF": arguments.spef.replace("CORNER", corner),
        "SDC": os.path.join(work, "skeleton.sdc"),
        "BLOCK_LIBS": " ".join(lib.replace("CORNER", corner) for lib in arguments.block_lib),
        "BLOCK_LEFS": " ".join(arguments.block_lef),
        "LIBERTY_DIR": os.path.join(work, "liberty"),
        "OUT": result,
    }
    log = os.path.join(work, "timer.log")
    started = time.time()
    command = shlex.split(arguments.timer) + ["-log", log, "scripts/handoff_sdc.tcl"]
    done = subprocess.run(command, env=os.environ | environment, stdout=subprocess.DEVNULL, stderr=subprocess.STDOUT)
    if done.returncode != 0 or not os.path.exists(result):
        with open(log, errors="replace") as file:
            tail = "".join(file.readlines()[-15:])
        raise ConstraintError(f"the timer failed on {mode} at {corner}, see {log}\n{tail}")
    return read_pairs(result), time.time() - started


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=sorted(TITLES))
    parser.add_argument("--timer", required=True, help="command that runs a Tcl script in the timer")
    parser.add_argument("--def", dest="def_file", required=True, help="final layout")
    parser.add_argument("--spef", required=True, help="parasitics, with CORNER in place of the corner's name")
    parser.add_argument("--block-lib", action="append", default=[], help="a hardened block's view, CORNER as above")
    parser.add_argument("--block-lef", action="append", default=[], help="a hardened block's abstract")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--corners", nargs="+", default=["SS", "TT", "FF"])
    parser.add_argument("--work", required=True, help="folder for the timer's runs")
    parser.add_argument("--out", required=True, help="folder for the constraints")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--constraints", action="append", default=[], metavar="MODE=FILE",
                        help="a mode's constraints in place of constraints/LEVEL_MODE.sdc, such as a grade's")
    arguments = parser.parse_args()

    os.makedirs(arguments.out, exist_ok=True)
    for path in [arguments.def_file] + [arguments.spef.replace("CORNER", corner) for corner in arguments.corners]:
        if not os.path.isfile(path):
            sys.exit(f"handoff_sdc: {path} is missing")
    layout_sum = digest(arguments.def_file)
    print(f"{arguments.level}: final layout {arguments.def_file}, sha256 {layout_sum[:16]}", flush=True)

    # Read each mode's own constraints
    sources = {}
    try:
        given = dict(entry.split("=", 1) for entry in arguments.constraints)
        for mode in arguments.modes:
            path = given.get(mode, f"constraints/{arguments.level}_{mode}.sdc")
            sources[mode] = (path, parse(path))
    except (ConstraintError, OSError) as error:
        sys.exit(f"handoff_sdc: {error}")

    # Find the reference register of each mode and corner, and write its constraints
    runs = [(mode, corner) for mode in arguments.modes for corner in arguments.corners]
    failed = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        futures = {pool.submit(arrivals, arguments, mode, corner, sources[mode][1]): (mode, corner)
                   for mode, corner in runs}
        for future in concurrent.futures.as_completed(futures):
            mode, corner = futures[future]
            source, entries = sources[mode]
            try:
                reference, seconds = future.result()
                spef = arguments.spef.replace("CORNER", corner)
                header = [
                    f"# {TITLES[arguments.level]} hand-off constraints, {MODE_NAMES.get(mode, mode)} at {corner}",
                    f"# Generated by scripts/handoff_sdc.py from {source} on the final layout {arguments.def_file}",
                    f"# (sha256 {layout_sum}) with the parasitics {spef}; do not edit.",
                    f"# Port budgets count from the register nearest the mean clock arrival ({float(reference['mean']):.3f} ps "
                    f"over {reference['registers']} registers), resolved to plain delays for this corner alone.",
                    "",
                ]
                path = os.path.join(arguments.out, f"{arguments.level}_{mode}_{corner}.sdc")
                write_constraints(path, entries, reference, header)
                print(f"  {mode} {corner}: {reference['reference']} at {float(reference['early']):.3f} to "
                      f"{float(reference['late']):.3f} ps, mean {float(reference['mean']):.3f} ps, {path} "
                      f"({seconds:.0f} s)", flush=True)
            except ConstraintError as error:
                print(f"  {mode} {corner}: FAIL {error}", flush=True)
                failed.append(f"{mode} {corner}")
    if failed:
        sys.exit(f"handoff_sdc: {arguments.level} has no constraints for {', '.join(failed)}")
    print(f"{arguments.level}: {len(runs)} constraint files in {arguments.out}")


if __name__ == "__main__":
    main()
