#!/usr/bin/env python3
"""Port slacks of the hand-off folder against sign-off"""

import argparse
import concurrent.futures
import os
import shlex
import subprocess
import sys
import time

LEVELS = ["fpi_tile", "fpi_top"]
BLOCKS = {"fpi_tile": [], "fpi_top": ["fpi_tile"]}
TOLERANCE_NS = 0.001


class ReportError(Exception):
    pass


def read_report(path, signoff):
    """Port paths of one report: {(side, role, endpoint): (slack in ns, startpoint)}.

    The sign-off report holds every endpoint's worst path and lists the ports apart, the timer's own
    report only the paths that a port starts or ends.
    """
    if not os.path.isfile(path):
        raise ReportError(f"{path} is missing")
    rows = []
    ports = set()
    ended = False
    with open(path, errors="replace") as file:
        for number, line in enumerate(file, 1):
            fields = line.rstrip("\n").split("\t")
            kind = fields[0]
            if kind == "end":
                ended = True
            elif kind == "slack":
                if len(fields) != 7 or fields[1] not in ("max", "min") or fields[3] not in ("0", "1"):
                    raise ReportError(f"{path}:{number}: can't read the slack line {line.strip()!r}")
                try:
                    slack = float(fields[4])
                except ValueError:
                    raise ReportError(f"{path}:{number}: the slack {fields[4]!r} is not a number")
                rows.append((fields[1], fields[2], fields[3] == "1", slack, fields[5], fields[6]))
            elif kind == "port" and signoff:
                if len(fields) < 3:
                    raise ReportError(f"{path}:{number}: can't read the port line {line.strip()!r}")
                ports.add(fields[1])
            elif not signoff:
                raise ReportError(f"{path}:{number}: unexpected line {line.strip()!r}")
    if not ended:
        raise ReportError(f"{path} ends before its last line, so the run did not finish")
    if signoff and not ports:
        raise ReportError(f"{path} lists no ports")
    paths = {}
    for side, role, at_port, slack, endpoint, startpoint in rows:
        if signoff and not at_port and startpoint not in ports:
            continue
        key = (side, role, endpoint)
        if key in paths:
            raise ReportError(f"{path} gives {side} {role} at {endpoint} twice")
        paths[key] = (slack, startpoint)
    if not paths:
        raise ReportError(f"{path} has no port path")
    return paths


def run_timer(arguments, level, mode, corner):
    folder = os.path.join(arguments.handoff, level)
    work = os.path.join(arguments.out, level, f"{mode}_{corner}")
    os.makedirs(work, exist_ok=True)
    environment = {
        "LEVEL": level,
        "CORNER": corner,
        "NETLIST": os.path.join(folder, f"{level}.v"),
        "SPEF": os.path.join(folder, f"{level}_{corner}.spef"),
        "SDC": os.path.join(folder, f"{level}_{mode}_{corner}.sdc"),
        "BLOCK_LIBS": " ".join(os.path.join(arguments.handoff, block, f"{block}_{corner}.lib")
                               for block in BLOCKS[level]),
        "LIBERTY_DIR": os.path.join(arguments.out, "liberty", corner),
        "OUT": os.path.join(work, "ports.tsv"),
    }
    for key in ("NETLIST", "SPEF", "SDC"):
        if not os.path.isfile(environment[key]):
            raise ReportError(f"the hand-off folder lacks {environment[key]}")
    for lib in environment["BLOCK_LIBS"].split():
        if not os.path.isfile(lib):
            raise ReportError(f"the hand-off folder lacks {lib}")
    if os.path.exists(environment["OUT"]):
        os.remove(environment["OUT"])
    log = os.path.join(work, "timer.log")
    started = time.time()
    command = shlex.split(arguments.timer) + ["scripts/handoff_check.tcl"]
    with open(log, "w") as output:
        done = subprocess.run(command, env=os.environ | environment, stdout=output, stderr=subprocess.STDOUT)
    if done.returncode != 0:
        with open(log, errors="replace") as file:
            tail = "".join(file.readlines()[-15:])
        raise ReportError(f"the timer failed on {level} {mode} {corner}, see {log}\n{tail}")
    return environment["OUT"], time.time() - started


def compare(level, mode, corner, signoff, handoff):
    """Lines of differences, and a summary of the comparison."""
    faults = []
    worst = 0.0
    for key in sorted(set(signoff) | set(handoff)):
        side, role, endpoint = key
        if key not in handoff:
            faults.append(f"{side} {role} at {endpoint} from {signoff[key][1]}: missing from the hand-off timing")
            continue
        if key not in signoff:
            faults.append(f"{side} {role} at {endpoint} from {handoff[key][1]}: missing from the sign-off report")
            continue
        (expected, expected_start), (found, found_start) = signoff[key], handoff[key]
        difference = found - expected
        worst = max(worst, abs(difference))
        if abs(difference) > TOLERANCE_NS + 1e-9:
            faults.append(f"{side} {role} at {endpoint}: {found * 1e3:.3f} ps against sign-off's "
                          f"{expected * 1e3:.3f} ps ({difference * 1e3:+.3f} ps)")
        if found_start != expected_start:
            faults.append(f"{side} {role} at {endpoint}: the worst path starts at {found_start}, in sign-off at "
                          f"{expected_start}")
    summary = (f"{level} {mode} {corner}: {len(signoff)} port paths in sign-off, {len(handoff)} from the hand-off, "
               f"largest difference {worst * 1e3:.3f} ps")
    return faults, summary


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--timer", required=True, help="command that runs a Tcl script in the timer")
    parser.add_argument("--handoff", required=True, help="hand-off folder with one folder a level")
    parser.add_argument("--signoff", required=True, help="sign-off run folder with one folder a level")
    parser.add_argument("--out", required=True)
    parser.add_argument("--levels", nargs="+", default=LEVELS)
    parser.add_argument("--signoff-suffix", default="", help="suffix of each level's sign-off folder, for example _eco1")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--corners", nargs="+", default=["SS", "FF"])
    parser.add_argument("--jobs", type=int, default=2)
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)

    runs = [(level, mode, corner) for level in arguments.levels for mode in arguments.modes
            for corner in arguments.corners]
    failures = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        futures = {pool.submit(run_timer, arguments, *run): run for run in runs}
        for future in concurrent.futures.as_completed(futures):
            level, mode, corner = futures[future]
            name = f"{level} {mode} {corner}"
            try:
                report, seconds = future.result()
                expected = read_report(os.path.join(arguments.signoff, level + arguments.signoff_suffix, "timing", mode, corner, "sta.tsv"), True)
                found = read_report(report, False)
                faults, summary = compare(level, mode, corner, expected, found)
            except ReportError as error:
                print(f"FAIL  {name}: {error}", flush=True)
                failures.append(name)
                continue
            print(f"{'FAIL' if faults else 'PASS'}  {summary} ({seconds:.0f} s)", flush=True)
            with open(os.path.join(arguments.out, level, f"{mode}_{corner}", "differences.txt"), "w") as file:
                file.write("".join(fault + "\n" for fault in faults))
            for fault in faults[:10]:
                print(f"      {fault}")
            if len(faults) > 10:
                print(f"      and {len(faults) - 10} more in {arguments.out}/{level}/{mode}_{corner}/differences.txt")
            if faults:
                failures.append(name)

    if failures:
        sys.exit(f"handoff_check: {len(failures)} of {len(runs)} runs failed: {', '.join(sorted(failures))}")
    print(f"handoff_check: all {len(runs)} runs within {TOLERANCE_NS * 1e3:.0f} ps of sign-off at every port path")


if __name__ == "__main__":
    main()
