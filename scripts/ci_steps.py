#!/usr/bin/env python3
"""Run the CI steps and close with one 'N passed, N failed' line.

Steps in one lane run in order; the lanes run side by side.
"""
import concurrent.futures
import os
import re
import subprocess
import sys
import time

LANES = [
    [("tools", "scripts/check_tools.sh"),
     ("pins", "make -s pins"),
     ("pins-selftest", "scripts/selftest_pins.sh"),
     ("lint", "make -s lint"),
     ("fourstate-build", "make -s fourstate-build"),
     ("shell-members-selftest", "make -s shell-members-selftest"),
     ("model-test", "make -s model-test"),
     ("unit-sram", "make -s unit-sram"),
     ("unit-sram-selftest", "make -s unit-sram-selftest"),
     ("unit-sram-protocol", "make -s unit-sram-protocol"),
     ("unit-sram-protocol-selftest", "make -s unit-sram-protocol-selftest"),
     ("unit-host-abort", "make -s unit-host-abort"),
     ("unit-host-abort-selftest", "make -s unit-host-abort-selftest"),
     ("unit-rx-overflow", "make -s unit-rx-overflow"),
     ("unit-rx-overflow-selftest", "make -s unit-rx-overflow-selftest"),
     ("unit-punt-ring", "make -s unit-punt-ring"),
     ("unit-punt-ring-selftest", "make -s unit-punt-ring-selftest")],
    [("tb-short", "make -s tb-short TB_PARALLEL=6"),
     ("tb-selftest", "make -s tb-selftest")],
    [("synth", "make -s -j 3 synth"),
     ("copies", "make -s copies"),
     ("clocks", "make -s clocks"),
     ("dsp", "make -s dsp"),
     ("pack", "make -s -j 2 pack"),
     ("iologic", "scripts/check_iologic.py build/pnr/pack_gre.log build/pnr/pack_udp.log")],
    [("planted-faults", "make -s planted")],
    [("formal", "make -s formal")],
    [("unit-lag", "make -s unit-lag"),
     ("unit-lag-selftest", "make -s unit-lag-selftest"),
     ("unit-watch-selftest", "make -s unit-watch-selftest")],
]
SUMMARY = re.compile(r"^(?:\w+: )?(\d+) passed, (\d+) failed(?:, \d+ skipped)?$")


def run_step(name, command):
    start = time.time()
    log = f"build/ci/{name}.log"
    with open(log, "w") as handle:
        result = subprocess.run(command, shell=True, stdout=handle, stderr=subprocess.STDOUT)
    seconds = time.time() - start
    text = open(log, errors="replace").read()
    counts = [SUMMARY.match(line.strip()) for line in text.splitlines()]
    counts = [m for m in counts if m]
    if counts:
        step_pass = sum(int(m.group(1)) for m in counts)
        step_fail = sum(int(m.group(2)) for m in counts)
        if result.returncode != 0 and step_fail == 0:
            step_fail = 1
        if step_pass + step_fail == 0:
            step_fail = 1
    else:
        step_pass, step_fail = (1, 0) if result.returncode == 0 else (0, 1)
    verdict = "PASS" if step_fail == 0 else "FAIL"
    report = [f"{verdict} {name} ({step_pass} passed, {step_fail} failed, {seconds:.0f} s)"]
    if step_fail:
        report += ["    " + line for line in text.splitlines()[-30:]]
    return step_pass, step_fail, "\n".join(report)


def run_lane(lane, only):
    results = []
    for name, command in lane:
        if only and name not in only:
            continue
        results.append(run_step(name, command))
        print(results[-1][2], flush=True)
    return results


def main():
    only = set(sys.argv[1:])
    os.makedirs("build/ci", exist_ok=True)
    with concurrent.futures.ThreadPoolExecutor(len(LANES)) as pool:
        lanes = list(pool.map(lambda lane: run_lane(lane, only), LANES))
    passed = sum(p for lane in lanes for p, _, _ in lane)
    failed = sum(f for lane in lanes for _, f, _ in lane)
    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed or passed == 0 else 0)


if __name__ == "__main__":
    main()
