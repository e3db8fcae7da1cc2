#!/usr/bin/env python3
"""Reset proofs of the hand-back receiver"""

import argparse
import os
import re
import signal
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TEMPLATE = os.path.join(ROOT, "formal", "handback_reset.sby")
LINK = os.path.join(ROOT, "formal", "fpi_handback_link.sv")
CLOCK_GATE_MODEL = os.path.join(ROOT, "sim", "ICGx1_ASAP7_75t_R.v")
RTL = ["common/fpi_pkg.sv", "common/fpi_clock_gate.sv", "top/fpi_reset.sv", "tile/fpi_tile_handback_tx.sv"]
RECEIVER = "top/fpi_handback_rx.sv"

# The receiver's reset branch, whose lines the changed copies drop
RESET_BRANCH = "      hb_accept <= 1'b0;\n      outstanding <= 1'b0;\n      follow_outstanding <= 1'b0;\n"
OFFERED_TAKE = "  assign taken = pool_take & complete;\n"

# Each job: name, line dropped from the reset branch, pool take limited to an offered record, expected verdict.
# The second and third jobs are controls that must fail: a register that is seen after a reset, and the first
# change with a pool that may take a record that nobody offers.
JOBS = [
    ("lost_follow_reset", "      follow_outstanding <= 1'b0;\n", True, "PASS"),
    ("lost_outstanding_reset", "      outstanding <= 1'b0;\n", True, "FAIL"),
    ("lost_follow_reset_any_take", "      follow_outstanding <= 1'b0;\n", False, "FAIL"),
]


def replace_once(text, old, new, what):
    if text.count(old) != 1:
        sys.exit(f"handback-proof: {what} is not found exactly once")
    return text.replace(old, new)


def write_job(folder, tree, dropped, offered_take):
    os.makedirs(folder, exist_ok=True)

    # Write the changed receiver and, for a control, the harness with any pool take
    original = os.path.join(tree, "rtl", RECEIVER)
    with open(original) as file:
        receiver = file.read()
    changed = replace_once(receiver, RESET_BRANCH, RESET_BRANCH.replace(dropped, ""), "the receiver's reset branch")
    changed_path = os.path.join(folder, "changed_rx.sv")
    with open(changed_path, "w") as file:
        file.write(changed)
    link_path = LINK
    if not offered_take:
        with open(LINK) as file:
            link = replace_once(file.read(), OFFERED_TAKE, "  assign taken = pool_take;\n", "the pool's take")
        link_path = os.path.join(folder, "fpi_handback_link.sv")
        with open(link_path, "w") as file:
            file.write(link)

    # Name every file that the job reads
    files = [os.path.join(tree, "rtl", path) for path in RTL] + [CLOCK_GATE_MODEL]
    lines = list(files)
    lines.append(f"original_rx.sv {original}")
    lines.append(f"changed_rx.sv {changed_path}")
    lines.append(f"fpi_handback_link.sv {link_path}")
    for path in files + [original, link_path]:
        if not os.path.isfile(path):
            sys.exit(f"handback-proof: {path} is missing")
    with open(TEMPLATE) as file:
        job = file.read().replace("@FILES@", "\n".join(lines))
    job_path = os.path.join(folder, "proof.sby")
    with open(job_path, "w") as file:
        file.write(job)
    return job_path


def run_job(name, job_path, timeout):
    folder = os.path.dirname(job_path)
    log_path = os.path.join(folder, "proof.log")
    start = time.time()
    # Run the job in a session of its own, so that a time-out also ends the engine that it started
    process = subprocess.Popen(["sby", "-f", "proof.sby"], cwd=folder, stdout=subprocess.PIPE,
                               stderr=subprocess.STDOUT, text=True, start_new_session=True)
    try:
        text, _ = process.communicate(timeout=timeout)
        status = process.returncode
    except subprocess.TimeoutExpired:
        os.killpg(process.pid, signal.SIGKILL)
        text, _ = process.communicate()
        status = "timeout"
    with open(log_path, "w") as file:
        file.write(text)

    # Read the engine's own verdict, and accept only a finished proof or a counterexample
    returned = re.findall(r"engine_0 \(abc pdr\) returned (\w+)", text)
    done = re.search(r"DONE \((\w+), rc=(\d+)\)", text)
    if status == "timeout":
        return "TIMEOUT", time.time() - start, log_path
    if not returned or not done:
        return "ERROR", time.time() - start, log_path
    verdict = returned[-1]
    if (verdict, done.group(1), status) not in (("PASS", "PASS", 0), ("FAIL", "FAIL", 2)):
        return "ERROR", time.time() - start, log_path
    return verdict, time.time() - start, log_path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tree", default=os.path.join(ROOT, "build", "eco1", "tree"),
                        help="patched tree whose RTL is proved")
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "eco1", "handback-proof"))
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for each job")
    arguments = parser.parse_args()
    tree = os.path.abspath(arguments.tree)
    out = os.path.abspath(arguments.out)

    failures = 0
    for name, dropped, offered_take, expected in JOBS:
        folder = os.path.join(out, name)
        subprocess.run(["rm", "-rf", folder], check=True)
        job_path = write_job(folder, tree, dropped, offered_take)
        print(f"handback-proof: {name}: proving, expecting {expected}", flush=True)
        verdict, seconds, log_path = run_job(name, job_path, arguments.timeout)
        with open(log_path) as file:
            for line in file:
                if re.search(r"Property proved|failed assertion|counterexample trace|DONE", line):
                    print("  " + line.rstrip().split("] ", 1)[-1], flush=True)
        outcome = "as expected" if verdict == expected else "UNEXPECTED"
        print(f"handback-proof: {name}: {verdict} in {seconds:.1f} s, {outcome}, see {log_path}", flush=True)
        if verdict != expected:
            failures += 1

    if failures:
        print(f"handback-proof: FAILED, {failures} of {len(JOBS)} jobs gave another verdict")
        return 1
    print(f"handback-proof: passed, {len(JOBS)} jobs as expected")
    return 0


if __name__ == "__main__":
    sys.exit(main())
