#!/usr/bin/env python3
"""Read-wait proof: run the SymbiYosys tasks side by side and check each verdict."""

import argparse
import os
import re
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SBY = os.path.join(ROOT, "formal", "read_wait.sby")

# task, expected verdict
# The pipe tasks run the harness with the pipelines' stage order, the others
# release 1.3's wider environment, kept as a cross-check.
PROOF = [("first", "pass"), ("request", "pass"), ("words", "pass"), ("pipe", "pass"), ("space", "pass"),
         ("rank", "pass"), ("pipe_rank", "pass")]
SHORT = [("space_short", "reject"), ("rank_label_short", "reject"), ("rank_hop_short", "reject"),
         ("pipe_rank_label_short", "reject"), ("pipe_rank_hop_short", "reject"), ("reach", "pass")]


def wait_figures(wide):
    figures = {}
    for kind in ("label", "hop"):
        out = subprocess.run([sys.executable, os.path.join(ROOT, "scripts", "lag_bound.py"), "--wait", kind]
                             + (["--wide"] if wide else []), capture_output=True, text=True)
        if out.returncode != 0 or not out.stdout.strip().isdigit():
            raise SystemExit("FORMAL FAIL lag_bound.py --wait %s gave no figure" % kind)
        figures[kind] = int(out.stdout)
    return figures


def task_defines(text, task):
    """Wait figures that the sby script gives one task."""
    for line in text.splitlines():
        if line.startswith(task + ": read_slang"):
            label = re.search(r"-DWAIT_LABEL=(\d+)", line)
            hop = re.search(r"-DWAIT_HOP=(\d+)", line)
            return int(label.group(1)) if label else None, int(hop.group(1)) if hop else None
    raise SystemExit("FORMAL FAIL %s has no read_slang line for task %s" % (SBY, task))


def run_task(out, task, timeout):
    """('pass' | 'reject' | 'fail' | 'error', seconds, detail)"""
    folder = os.path.join(out, task)
    shutil.rmtree(folder, ignore_errors=True)
    log = os.path.join(out, task + ".log")
    start = time.time()
    with open(log, "w") as handle:
        try:
            code = subprocess.run(["sby", "-f", "-d", folder, SBY, task], stdout=handle, stderr=subprocess.STDOUT,
                                  cwd=os.path.join(ROOT, "formal"), timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            return "error", time.time() - start, "timed out after %d s" % timeout
        except OSError as error:
            return "error", time.time() - start, "sby did not start: %s" % error
    seconds = time.time() - start
    text = open(log, errors="replace").read()
    done = re.findall(r"DONE \((\w+), rc=(\d+)\)", text)
    failed = sorted(set(re.findall(r"failed assertion read_wait\.(\S+)", text)))
    if not done:
        return "error", seconds, "no verdict in the log (exit %d)" % code
    status = done[-1][0]
    if status == "PASS" and code == 0:
        reached = sorted(set(re.findall(r"reached cover statement read_wait\.(\S+)", text)))
        return "pass", seconds, "covers reached: " + ", ".join(reached) if reached else "proved"
    # k-induction: the base case holds and the induction step fails
    base = "returned pass for basecase" in text
    step = "returned FAIL for induction" in text
    if status == "UNKNOWN" and base and step and failed:
        return "reject", seconds, "induction step fails on " + ", ".join(failed)
    if status == "FAIL":
        return "fail", seconds, "counterexample from reset on " + ", ".join(failed)
    return "error", seconds, "%s (exit %d) %s" % (status, code, ", ".join(failed))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "formal"))
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--proof-only", action="store_true", help="skip the runs with each figure one lower")
    args = parser.parse_args()
    if shutil.which("sby") is None:
        print("FORMAL FAIL sby is not installed")
        return 1
    os.makedirs(args.out, exist_ok=True)

    # the proof must run with the figures that the latency derivation uses
    figures = wait_figures(False)
    wide = wait_figures(True)
    text = open(SBY).read()
    wanted = {"rank": (wide["label"], wide["hop"]),
              "rank_label_short": (wide["label"] - 1, wide["hop"]),
              "rank_hop_short": (wide["label"], wide["hop"] - 1),
              "reach": (wide["label"], wide["hop"]),
              "pipe_rank": (figures["label"], figures["hop"]),
              "pipe_rank_label_short": (figures["label"] - 1, figures["hop"]),
              "pipe_rank_hop_short": (figures["label"], figures["hop"] - 1)}
    status = 0
    for task, pair in wanted.items():
        if task_defines(text, task) != pair:
            print("FORMAL FAIL task %s runs with waits %s, lag_bound.py gives %s" % (task, task_defines(text, task), pair))
            status = 1
    if status:
        return 1

    tasks = PROOF + ([] if args.proof_only else SHORT)
    with ThreadPoolExecutor(max_workers=len(tasks)) as pool:
        results = list(pool.map(lambda item: run_task(args.out, item[0], args.timeout), tasks))
    for (task, expected), (verdict, seconds, detail) in zip(tasks, results):
        ok = verdict == expected
        print("%s formal %s: %s in %.0f s (%s expected), %s" % ("PASS" if ok else "FAIL", task, verdict, seconds,
                                                             expected, detail))
        status |= not ok
    print("FORMAL %s: label wait %d, next-hop wait %d SRAM cycles (release 1.3's wider environment %d and %d)"
          % ("FAIL" if status else "PASS", figures["label"], figures["hop"], wide["label"], wide["hop"]))
    return status


if __name__ == "__main__":
    sys.exit(main())
