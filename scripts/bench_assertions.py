#!/usr/bin/env python3
"""Testbenches with the RTL's assertions"""

import argparse
import glob
import json
import os
import re
import shlex
import subprocess
import sys
import time
import tomllib
from concurrent.futures import ThreadPoolExecutor
from threading import Lock

LEVELS = ["fpi_tile", "fpi_top"]
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")

# The clock gate wrapper instantiates the kit's gate cell, whose model is read as a library
KIT_CELL_MODELS = [os.path.join(FLOW_HOME, "platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v")]

RUN_SECONDS = 300
PRINTING = Lock()
FAILURE = re.compile(r"BENCH FAIL|assert|\$error|%Error|error:", re.I)


def expand(root, patterns):
    files = []
    for pattern in patterns:
        matches = sorted(glob.glob(os.path.join(root, pattern)))
        if not matches:
            sys.exit(f"bench-assert: {pattern} matches no file")
        for path in matches:
            if path not in files:
                files.append(path)
    return files


def read_level(root, config):
    """Each bench of a sign-off configuration: the design's, then its extra benches, with their sources and runs"""
    with open(os.path.join(root, "signoff", f"{config}.toml"), "rb") as file:
        settings = tomllib.load(file)
    with open(os.path.join(root, settings["design"])) as file:
        design = json.load(file)
    models = [pattern for macro in design.get("macros") or [] for pattern in [macro.get("model")] if pattern]
    sources = expand(root, design["files"])
    sources += [path for path in expand(root, models) if path not in sources]
    period = design["clocks"][0]["period_ns"]
    benches = []
    for bench in [design["bench"]] + settings.get("extra_bench", []):
        runs = []
        for plusargs in bench["plusargs"]:
            words = plusargs.split()
            name = ",".join(word.lstrip("+") for word in words)
            runs.append((name, words + [f"+period_ns={period:g}"]))
        benches.append((bench["top"], sources + expand(root, bench["files"]), runs))
    return benches


# The top's power-virus run again, with a monitor beside the bench that reads each tile's fetches, free contexts
# and lane registers, which the sign-off bench may not reach
MONITOR_TOP = "fpi_top_virus_harness"
MONITOR_BENCH = "fpi_top_tb"
MONITOR_FILES = ["tb/top/fpi_top_virus_monitor.sv", "tb/top/fpi_top_virus_harness.sv"]
MONITOR_PLUSARGS = ["+test=virus"]


# Runs that break a rule which an assertion or a bench check holds, each of which must fail with that check's
# message, so that the check is seen to fire. A bench check fails the run by BENCH FAIL, an assertion by the
# exit status.
CONTROLS = [
    ("fpi_tile", "fpi_tile_grant_spacing_tb", ["tb/tile/fpi_tile_grant_spacing_tb.sv"],
     ["+test=registered", "+test=beat0", "+test=beat1", "+test=after_follow"], "grant_spacing"),
    ("fpi_top", "fpi_top_reset_tb",
     ["tb/top/fpi_tb_stream_source.sv", "tb/top/fpi_tb_result_sink.sv", "tb/top/fpi_tb_scoreboard.sv",
      "tb/top/fpi_tb_reference.sv", "tb/top/fpi_top_reset_tb.sv"],
     ["+test=result_reset +seed=12 +control=last_without_result"], "in cycle a+1 the result port carries"),
]


def judge_control(status, text, check):
    """Reason why a control run failed to show its check, or None when the check fired"""
    failed = status != 0 or any(line.startswith("BENCH FAIL") for line in text.splitlines())
    if not failed:
        return f"{check} did not fire"
    if check not in text:
        return f"failed without {check}"
    return None


def judge(status, text, needed=("BENCH PASS",)):
    """Reason why a run failed, or None when it passed"""
    lines = [line.strip() for line in text.splitlines() if line.strip()]
    flagged = [line for line in lines if FAILURE.search(line)]
    if status != 0:
        return f"exit {status}" + (f": {flagged[0]}" if flagged else "")
    if flagged:
        return flagged[0]
    for line in needed:
        if line not in lines:
            return f"no {line}"
    return None


def run_bench(root, simulator, out, level, top, sources_file, libraries_file, name, plusargs, needed=("BENCH PASS",)):
    log_path = os.path.join(out, level, f"{name}.log")
    command = simulator + [top, sources_file, libraries_file] + plusargs
    with open(log_path + ".cmd", "w") as file:
        file.write(f"cd {shlex.quote(root)} && {shlex.join(command)}\n")
    start = time.time()
    try:
        process = subprocess.run(command, cwd=root, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                 timeout=RUN_SECONDS)
        status, text = process.returncode, process.stdout
    except subprocess.TimeoutExpired as error:
        status = "timeout"
        text = (error.stdout or b"").decode(errors="replace") if isinstance(error.stdout, bytes) else (error.stdout or "")
    seconds = time.time() - start
    with open(log_path, "w") as file:
        file.write(text)
    if status == "timeout":
        reason = f"no end within {RUN_SECONDS} s"
    elif isinstance(needed, str):
        reason = judge_control(status, text, needed)
    else:
        reason = judge(status, text, needed)
    verdict = "pass" if reason is None else f"FAIL ({reason})"
    with PRINTING:
        sys.stdout.write(f"bench-assert: {level} {name}: {verdict} in {seconds:.1f} s\n")
        sys.stdout.flush()
    return reason is None, seconds


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--root", default=os.path.dirname(os.path.dirname(os.path.abspath(__file__))),
                        help="project tree whose RTL, benches and cases are run")
    parser.add_argument("--out", default="build/bench-assert")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--level", action="append", choices=LEVELS, help="run only this level's bench")
    parser.add_argument("--suffix", default="", help="configuration of each level, for example _eco1 for signoff/fpi_tile_eco1.toml")
    arguments = parser.parse_args()
    root = os.path.abspath(arguments.root)
    out = os.path.abspath(arguments.out)
    simulator = shlex.split(os.environ.get("BENCH_SIMULATE", ""))
    if not simulator:
        sys.exit("bench-assert: BENCH_SIMULATE names no simulator command")

    # Name the command's own files in full, because every run starts in the project tree
    simulator = [os.path.abspath(word) if os.path.isfile(word) else word for word in simulator]
    for model in KIT_CELL_MODELS:
        if not os.path.isfile(model):
            sys.exit(f"bench-assert: the kit's cell model {model} is missing")

    # Write each level's file lists and queue its runs
    jobs = []
    for level in arguments.level or LEVELS:
        config = level + arguments.suffix
        for top, sources, runs in read_level(root, config):
            folder = os.path.join(out, config, top)
            os.makedirs(folder, exist_ok=True)
            sources_file = os.path.join(folder, "sources.txt")
            libraries_file = os.path.join(folder, "libraries.txt")
            with open(sources_file, "w") as file:
                file.write("".join(path + "\n" for path in sources))
            with open(libraries_file, "w") as file:
                file.write("".join(path + "\n" for path in KIT_CELL_MODELS))
            print(f"bench-assert: {config}, bench {top}, {len(sources)} sources, {len(runs)} runs", flush=True)
            for name, plusargs in runs:
                jobs.append((f"{config}/{top}", top, sources_file, libraries_file, name, plusargs))

            # Queue the monitored virus run with the top's sources and the monitor
            if top == MONITOR_BENCH:
                monitor_sources = os.path.join(folder, "monitor_sources.txt")
                with open(monitor_sources, "w") as file:
                    file.write("".join(path + "\n" for path in sources + expand(root, MONITOR_FILES)))
                period = [word for word in runs[0][1] if word.startswith("+period_ns=")]
                jobs.append((f"{config}/{top}", MONITOR_TOP, monitor_sources, libraries_file, "virus_monitor",
                             MONITOR_PLUSARGS + period, ("BENCH PASS", "MONITOR PASS")))

        # Queue the level's controls, with the design's sources of its configuration
        for control_level, top, files, plusargs_list, check in CONTROLS:
            if control_level != level:
                continue
            design_sources = read_level(root, config)[0][1]
            bench_files = expand(root, files)
            design_files = [path for path in design_sources
                            if path.startswith(os.path.join(root, "rtl")) or path.startswith(os.path.join(root, "sim"))]
            sources = design_files + bench_files
            folder = os.path.join(out, config, top)
            os.makedirs(folder, exist_ok=True)
            # A control's lists stand apart from those of the same bench's own runs
            sources_file = os.path.join(folder, "control_sources.txt")
            libraries_file = os.path.join(folder, "control_libraries.txt")
            with open(sources_file, "w") as file:
                file.write("".join(path + "\n" for path in sources))
            with open(libraries_file, "w") as file:
                file.write("".join(path + "\n" for path in KIT_CELL_MODELS))
            print(f"bench-assert: {config}, control {top}, {len(plusargs_list)} runs that must fail by {check!r}", flush=True)
            for plusargs in plusargs_list:
                words = plusargs.split()
                name = "control_" + ",".join(word.lstrip("+") for word in words)
                jobs.append((f"{config}/{top}", top, sources_file, libraries_file, name, words + ["+period_ns=1"],
                             check))

    # Run them, a few at a time
    start = time.time()
    with ThreadPoolExecutor(max_workers=max(1, arguments.jobs)) as pool:
        results = list(pool.map(lambda job: run_bench(root, simulator, out, *job), jobs))
    passed = sum(ok for ok, _ in results)
    failed = len(results) - passed
    print(f"bench-assert: {len(results)} runs took {sum(seconds for _, seconds in results):.1f} s of simulation, "
          f"{time.time() - start:.1f} s in all, logs in {out}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed or not results else 0


if __name__ == "__main__":
    sys.exit(main())
