#!/usr/bin/env python3
"""Whole sign-off of the block"""

import argparse
import json
import os
import shlex
import subprocess
import sys
import time

# Levels that each kind of run builds and signs off
RELEASE_LEVELS = {
    "base": ["fpi_tile", "fpi_top"],
    "grade": ["fpi_tile_1100", "fpi_top_1100"],
}
PENDING = "signoff/pending"


def steps_of(args):
    """Name, command and the steps that it needs, in the order of the run"""
    make = shlex.split(args.make) + [f"BUILD={args.build}"]
    signoff = ["signoff", "run", "-j", str(args.jobs), "-D", f"build={args.build}"]
    if args.checks:
        signoff += ["--only", args.checks]
    else:
        # Record each whole run in runs/signoff.csv, as the project's history of verdicts
        signoff += ["--record"]
    if args.release == "grade":
        return grade_steps(args, make, signoff)
    final = ["NETLIST_STAGE=final"]
    return [
        ("build-benches", make + ["eco-tree"], []),
        ("build-fpi_tile", make + ["route-tile"], []),
        ("build-fpi_top", make + ["gds", "LEVEL=fpi_top"], ["build-fpi_tile"]),
        ("signoff-fpi_tile", signoff + ["signoff/fpi_tile.toml", "--out", level_out(args, "fpi_tile")],
         ["build-fpi_tile", "build-benches"]),
        ("signoff-fpi_top", signoff + ["-D", f"signoff={args.out}", "signoff/fpi_top.toml", "--out", level_out(args, "fpi_top")],
         ["build-fpi_top", "build-benches"]),
        ("scan-shift-fpi_tile", make + ["scan-shift", "LEVEL=fpi_tile"] + final, ["build-fpi_tile"]),
        ("scan-shift-fpi_top", make + ["scan-shift", "LEVEL=fpi_top"] + final, ["build-fpi_top"]),
        ("reset-x-fpi_tile", make + ["reset-x", "LEVEL=fpi_tile"] + final, ["build-fpi_tile"]),
        ("reset-x-fpi_top", make + ["reset-x", "LEVEL=fpi_top"] + final, ["build-fpi_top"]),
        ("flat-timing", make + ["flat-timing"], ["build-fpi_top"]),
        ("targets", make + ["targets", f"TARGETS_TOP_REPORT={os.path.join(level_out(args, 'fpi_top'), 'report.json')}"],
         ["build-fpi_top"]),
        ("bench-assert", make + ["bench-assert", f"BENCH_ASSERT_OUT={os.path.join(args.out, 'bench-assert')}"], []),
        ("handback-proof", make + ["handback-proof"], []),
    ]


def grade_steps(args, make, signoff):
    """The 1.1 GHz grade, laid out anew at both levels"""
    return [
        ("build-fpi_tile_1100", make + ["grade-tile"], []),
        ("build-fpi_top_1100", make + ["grade-top"], ["build-fpi_tile_1100"]),
        ("signoff-fpi_tile_1100", signoff + ["signoff/fpi_tile_1100.toml", "--out", level_out(args, "fpi_tile_1100")],
         ["build-fpi_tile_1100"]),
        ("signoff-fpi_top_1100", signoff + ["-D", f"signoff={args.out}", "signoff/fpi_top_1100.toml",
                                            "--out", level_out(args, "fpi_top_1100")], ["build-fpi_top_1100"]),
        ("scan-shift-1100", make + ["grade-scan-shift"], ["build-fpi_top_1100"]),
        ("reset-x-1100", make + ["grade-reset-x"], ["build-fpi_top_1100"]),
        ("flat-timing-1100", make + ["grade-flat-timing"], ["build-fpi_top_1100"]),
        ("targets-1100", make + ["grade-targets", f"SIGNOFF_OUT={args.out}"], ["build-fpi_top_1100"]),
        ("bench-assert-1100", make + ["grade-bench-assert", f"BENCH_ASSERT_OUT={os.path.join(args.out, 'bench-assert-1100')}"], []),
        ("handback-proof", make + ["handback-proof"], []),
    ]


def level_out(args, level):
    return os.path.join(args.out, level)


def books(args, name):
    """Folder or file of the run's own bookkeeping, apart for each release"""
    return os.path.join(args.out, name if args.release == "base" else f"{name}-{args.release}")


def status_path(args, name):
    return os.path.join(books(args, "steps"), f"{name}.json")


def record(args, name, status, seconds, log, reason=""):
    with open(status_path(args, name), "w") as file:
        json.dump({"status": status, "seconds": round(seconds), "log": log, "reason": reason}, file)
        file.write("\n")


def read_step(args, name):
    try:
        with open(status_path(args, name)) as file:
            return json.load(file)
    except (OSError, ValueError):
        return None


def run_steps(args, steps):
    os.makedirs(books(args, "steps"), exist_ok=True)
    os.makedirs(books(args, "logs"), exist_ok=True)
    passed = set()
    for name, command, needs in steps:
        if args.only and name not in args.only:
            step = read_step(args, name)
            if step and step["status"] == "pass":
                passed.add(name)
            continue
        log = os.path.join(books(args, "logs"), f"{name}.log")

        # Fail a step whose inputs did not build, without running it on stale files
        missing = [need for need in needs if need not in passed]
        if missing:
            reason = f"not run, {' and '.join(missing)} did not pass"
            record(args, name, "fail", 0, log, reason)
            print(f"signoff: {name} {reason}", flush=True)
            continue

        # Drop the last report, so that a run that dies early leaves none
        if name.startswith("signoff-"):
            report = os.path.join(level_out(args, name.removeprefix("signoff-")), "report.json")
            if os.path.exists(report):
                os.remove(report)

        print(f"signoff: {name}: {shlex.join(command)}", flush=True)
        started = time.time()
        with open(log, "w") as output:
            result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, stdin=subprocess.DEVNULL)
        seconds = time.time() - started
        status = "pass" if result.returncode == 0 else "fail"
        record(args, name, status, seconds, log, "" if status == "pass" else f"exit {result.returncode}")
        if status == "pass":
            passed.add(name)
        outcome = "passed" if status == "pass" else "FAILED"
        if name.startswith("signoff-"):
            outcome = level_verdict(args, name.removeprefix("signoff-"))[2]
        print(f"signoff: {name} {outcome}, {seconds / 60:.1f} min, log {log}", flush=True)


def pending_rows():
    rows = {}
    if os.path.isfile(PENDING):
        with open(PENDING) as file:
            for line in file:
                words = line.split(None, 1)
                if words and not words[0].startswith("#"):
                    rows[words[0]] = words[1].strip() if len(words) > 1 else ""
    return rows


def level_verdict(args, level):
    """Verdict of a level, whether it holds, and the line that says it"""
    path = os.path.join(level_out(args, level), "report.json")
    step = read_step(args, f"signoff-{level}")
    if step and step["reason"].startswith("not run"):
        return "FAIL", False, f"FAIL, sign-off {step['reason']}"
    try:
        with open(path) as file:
            report = json.load(file)
    except (OSError, ValueError):
        return "FAIL", False, f"FAIL, no readable report {path}"

    verdict = report.get("verdict", "missing")
    checks = report.get("checks", {})
    failed = [name for name, check in checks.items() if check.get("status") in ("fail", "error")]
    still_open = [name for name, check in checks.items() if check.get("status") == "open"]
    if verdict == "PASS":
        return verdict, True, "SIGNOFF PASS, signed off"
    if verdict == "OPEN":
        return verdict, True, f"SIGNOFF OPEN, not signed off; open: {', '.join(still_open)}"
    if verdict == "PARTIAL":
        return verdict, False, f"SIGNOFF PARTIAL, not a whole run; only {', '.join(checks)} ran"
    words = [f"failed: {', '.join(failed)}"] if failed else []
    words += [f"open: {', '.join(still_open)}"] if still_open else []
    return verdict, False, f"SIGNOFF {verdict}; " + "; ".join(words or ["no failed check named"])


def summary(args, steps):
    lines = ["sign-off summary"]
    holds = True
    signed = True
    for level in RELEASE_LEVELS[args.release]:
        verdict, held, text = level_verdict(args, level)
        holds = holds and held
        signed = signed and verdict == "PASS"
        lines.append(f"  {level:20} {text}")

    # Each own script, with its row in the pending list if it has one
    rows = pending_rows()
    for name, _, _ in steps:
        if name.startswith(("build-", "signoff-")):
            continue
        step = read_step(args, name)
        if step is None:
            text, held = "FAIL, not run", False
        elif step["status"] == "pass":
            text, held = f"pass ({step['seconds'] / 60:.1f} min)", True
        else:
            text, held = f"FAIL, {step['reason'] or 'failed'}, log {step['log']}", False
        if not held and name in rows:
            text += f" [pending: {rows[name]}]"
        holds = holds and held
        signed = signed and held
        lines.append(f"  {name:20} {text}")

    # Failed builds, which explain a missing level
    for name, _, _ in steps:
        step = read_step(args, name)
        if name.startswith("build-") and step and step["status"] != "pass":
            lines.append(f"  {name:20} FAIL, {step['reason']}, log {step['log']}")

    lines.append("signoff: signed off" if signed else "signoff: not signed off")
    os.makedirs(args.out, exist_ok=True)
    with open(books(args, "summary") + ".txt", "w") as file:
        file.write("\n".join(lines) + "\n")
    print()
    print("\n".join(lines))
    return 0 if holds else 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--make", default="make", help="make command of the sub-builds")
    parser.add_argument("--build", default="build/impl")
    parser.add_argument("--out", default="build/signoff")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--only", nargs="*", help="run these steps alone and keep the others' last results")
    parser.add_argument("--checks", help="sign-off checks to run, which leaves each level's verdict partial")
    parser.add_argument("--summary", action="store_true", help="summarize the last results without running")
    parser.add_argument("--release", choices=sorted(RELEASE_LEVELS), default="base",
                        help="base builds the design at 1.0 GHz, grade its 1.1 GHz grade")
    args = parser.parse_args()
    steps = steps_of(args)
    names = [name for name, _, _ in steps]
    for name in args.only or []:
        if name not in names:
            parser.error(f"no step {name}; steps are {' '.join(names)}")

    started = time.time()
    if not args.summary:
        run_steps(args, steps)
        print(f"signoff: all steps took {(time.time() - started) / 60:.0f} min")
    return summary(args, steps)


if __name__ == "__main__":
    sys.exit(main())
