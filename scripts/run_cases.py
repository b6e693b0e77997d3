#!/usr/bin/env python3
"""Run top-level testbench cases, self-test the testbench and summarize coverage."""

import argparse
import concurrent.futures
import glob
import os
import random
import re
import subprocess
import sys
import time
import zlib

VARIANTS = {"gre": 0, "udp": 1}


def case_variant(path):
    with open(path) as handle:
        for line in handle:
            tokens = line.split()
            if not tokens or tokens[0].startswith("#"):
                continue
            if tokens[0] == "variant" and len(tokens) > 1 and tokens[1] in VARIANTS:
                return VARIANTS[tokens[1]]
            return None
    return None


def case_name(path):
    return os.path.splitext(os.path.basename(path))[0]


def run_one(binary, path, log_dir, timeout, extra):
    name = case_name(path)
    seed = zlib.crc32(name.encode()) & 0x7FFFFFFF
    log_path = os.path.join(log_dir, name + ".log")
    command = [binary, "+case=" + os.path.abspath(path), "+seed=%d" % seed,
               "+verilator+seed+%d" % (seed % 1000000 + 1), "+verilator+rand+reset+2"]
    command += [argument.replace("{name}", name) for argument in extra]
    start = time.time()
    try:
        with open(log_path, "w") as log:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT,
                                    timeout=timeout, cwd=log_dir)
        code = result.returncode
    except subprocess.TimeoutExpired:
        return name, False, "wall-clock time-out after %d s" % timeout, time.time() - start, 0.0
    except OSError as error:
        return name, False, "cannot run %s: %s" % (binary, error), 0.0, 0.0
    wall = time.time() - start

    verdict, reason, sim_ns = None, "", 0.0
    latency = ""
    fold = None
    with open(log_path, errors="replace") as log:
        for line in log:
            if line.startswith("TBLATENCY case "):
                latency = line[len("TBLATENCY case "):].strip()
            if line.startswith("TBFOLD "):
                fold = line[len("TBFOLD "):].strip()
            if line.startswith("TBRESULT PASS"):
                verdict = True
            elif line.startswith("TBRESULT FAIL") and verdict is None:
                verdict, reason = False, line[len("TBRESULT FAIL"):].strip()
            match = re.match(r"TBTIME (\d+)", line)
            if match:
                sim_ns = float(match.group(1))
    if verdict is None:
        return name, False, "no result, exit code %d (see %s)" % (code, log_path), wall, sim_ns
    if verdict and code != 0:
        return name, False, "exit code %d after a pass" % code, wall, sim_ns
    # the counter fold check reports in every run, or says that it was not built
    if verdict and fold is None:
        return name, False, "no TBFOLD line, the counter fold check did not run", wall, sim_ns
    if verdict:
        reason = latency + ("  fold " + fold if fold.startswith("not built") else "")
    return name, verdict, reason, wall, sim_ns


def rate_lines(log_path, kind="TBRATE"):
    """The testbench's TBRATE lines, one per rate record checked, or its
    TBWIRE lines, one per wire record."""
    if not os.path.exists(log_path):
        return []
    with open(log_path, errors="replace") as log:
        return [line[len(kind) + 1:].strip() for line in log if line.startswith(kind + " ")]


def count_records(path, kind):
    with open(path) as handle:
        return sum(1 for line in handle if line.startswith(kind + " "))


def select_cases(directory, pattern):
    return sorted(glob.glob(os.path.join(directory, pattern)))


def command_run(args):
    cases = select_cases(args.cases, args.pattern)
    jobs = []
    for path in cases:
        variant = case_variant(path)
        if variant is None:
            print("FAIL %s first record is not a known variant" % case_name(path))
            jobs.append(None)
            continue
        binary = os.path.join(args.build, "%s%d" % (args.prefix, variant), "Vtb_top")
        log_dir = os.path.join(args.build, "logs", "%s%d" % (args.prefix, variant))
        os.makedirs(log_dir, exist_ok=True)
        jobs.append((binary, path, log_dir))

    passed = failed = 0
    failed += sum(1 for job in jobs if job is None)
    summary = []
    rates = []
    log_dirs = {case_name(job[1]): job[2] for job in jobs if job is not None}
    rate_records = {case_name(job[1]): count_records(job[1], "rate") for job in jobs if job is not None}
    wire_records = {case_name(job[1]): count_records(job[1], "wire") for job in jobs if job is not None}
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = [pool.submit(run_one, job[0], job[1], job[2], args.timeout, args.plusarg or [])
                   for job in jobs if job is not None]
        for future in futures:
            name, ok, reason, wall, sim_ns = future.result()
            log_path = os.path.join(log_dirs[name], name + ".log")
            measured = rate_lines(log_path)
            wires = rate_lines(log_path, "TBWIRE")
            if ok and len(measured) != rate_records[name]:
                ok, reason = False, "%d rate records but %d TBRATE lines" % (rate_records[name], len(measured))
            if ok and len(wires) != wire_records[name]:
                ok, reason = False, "%d wire records but %d TBWIRE lines" % (wire_records[name], len(wires))
            if ok:
                passed += 1
                print("PASS %s" % name, flush=True)
            else:
                failed += 1
                print("FAIL %s %s" % (name, reason), flush=True)
            for line in measured:
                print("  rate %s" % line, flush=True)
                rates.append("%-24s %s" % (name, line))
            for line in wires:
                print("  wire %s" % line, flush=True)
                rates.append("%-24s wire %s" % (name, line))
            cycles = sim_ns / 8.0
            summary.append("%-40s %-4s sim %10.1f us  wall %8.1f s  %9.0f core_clk cycles/s%s"
                           % (name, "PASS" if ok else "FAIL", sim_ns / 1000.0, wall,
                              cycles / wall if wall > 0 else 0.0, "  latency " + reason if ok and reason else ""))
    os.makedirs(os.path.join(args.build, "logs"), exist_ok=True)
    label = re.sub(r"[^A-Za-z0-9_]", "", args.pattern.replace(".case", "")) or "cases"
    with open(os.path.join(args.build, "logs", "summary_%s.txt" % label), "w") as handle:
        handle.write("\n".join(summary) + "\n")
    if rates:
        with open(os.path.join(args.build, "logs", "rates_%s.txt" % label), "w") as handle:
            handle.write("\n".join(rates) + "\n")
    print("%d passed, %d failed" % (passed, failed))
    return 0 if failed == 0 and passed > 0 else 1


def mutate_expect(lines, line_number):
    """Flip the last byte of every alternative of one expect record."""
    tokens = lines[line_number - 1].rstrip("\n").split(" ")
    for k in range(4, len(tokens)):
        offset = len(tokens[k]) - 2
        tokens[k] = tokens[k][:offset] + "%02x" % (int(tokens[k][offset:], 16) ^ 0x5A)
    lines[line_number - 1] = " ".join(tokens) + "\n"
    return "last byte of the expect record of line %d" % line_number


def mutate_count(lines, line_number):
    """Move the range of one count record above the value it had."""
    tokens = lines[line_number - 1].split()
    high = int(tokens[3])
    tokens[2], tokens[3] = str(high + 1), str(high + 1000)
    lines[line_number - 1] = " ".join(tokens) + "\n"
    return "range of the count record of line %d" % line_number


def mutate_read(lines, line_number):
    """Flip the lowest bit under the mask of the value that one register read expects."""
    tokens = lines[line_number - 1].split()
    mask = int(tokens[4], 16)
    tokens[3] = "%08x" % (int(tokens[3], 16) ^ (mask & -mask))
    lines[line_number - 1] = " ".join(tokens) + "\n"
    return "value of the register read of line %d" % line_number


def mutate_latency(lines, line_number, worst_ns):
    """Set the limit of one latency record just below the worst latency seen under it."""
    lines[line_number - 1] = "latency %d\n" % max(1, int(worst_ns) - 1)
    return "limit of the latency record of line %d" % line_number


def phase_end(lines, line_number):
    """Index at which a record appended to the phase of a line goes."""
    for index in range(line_number, len(lines)):
        if lines[index].startswith("phase "):
            return index
    return len(lines)


def flip_last_byte(token):
    return token[:-2] + "%02x" % (int(token[-2:], 16) ^ 0x5A)


def mutate_punt_copy(lines, line_number):
    """Flip the last byte of the copy of one drained punt record."""
    tokens = lines[line_number - 1].rstrip("\n").split(" ")
    tokens[6] = flip_last_byte(tokens[6])
    lines[line_number - 1] = " ".join(tokens) + "\n"
    return "last copy byte of the punt record of line %d" % line_number, line_number


def mutate_punt_missing(lines, line_number):
    """Add a must record that no punted frame equals behind the last record of its phase."""
    tokens = lines[line_number - 1].rstrip("\n").split(" ")
    tokens[5] = "must"
    tokens[6] = flip_last_byte(tokens[6])
    index = phase_end(lines, line_number)
    if index > 0 and not lines[index - 1].endswith("\n"):
        lines[index - 1] += "\n"
    lines.insert(index, " ".join(tokens) + "\n")
    return "must punt record added as line %d after line %d" % (index + 1, line_number), index + 1


def mutate_irq(lines, line_number):
    """Invert the level of one spi irq record."""
    tokens = lines[line_number - 1].split()
    tokens[2] = "0" if tokens[2] == "1" else "1"
    lines[line_number - 1] = " ".join(tokens) + "\n"
    return "level of the spi irq record of line %d" % line_number, line_number


def mutate_injected_missing(lines, line_number):
    """Repeat one injected record, so its frame must be seen twice."""
    text = lines[line_number - 1]
    if not text.endswith("\n"):
        text += "\n"
        lines[line_number - 1] = text
    lines.insert(line_number, text)
    return "injected record of line %d repeated as line %d" % (line_number, line_number + 1), line_number + 1


def exception_selftest(args, rng, work):
    """Mutants of the punt, irq and injected records. Each kind takes the
    smallest case whose reference run reached such a record, and a kind that
    finds none fails."""
    kinds = [("punt copy", mutate_punt_copy), ("punt must", mutate_punt_missing),
             ("irq", mutate_irq), ("injected", mutate_injected_missing)]
    found = {}
    cases = [path for path in select_cases(args.cases, args.exception_pattern) if case_variant(path) is not None]
    cases.sort(key=os.path.getsize)
    for original in cases:
        if len(found) == len(kinds):
            break
        with open(original) as handle:
            lines = handle.readlines()
        if not any(line.startswith(("punt ", "spi irq ", "injected ")) for line in lines):
            continue
        binary = os.path.join(args.build, "v%d" % case_variant(original), "Vtb_top")
        name, ok, reason, _, _ = run_one(binary, original, work, args.timeout, ["+trace"] + (args.plusarg or []))
        print("reference run of %s: %s" % (name, "PASS" if ok else "FAIL " + reason))
        if "time-out" in reason or "no result" in reason or "cannot run" in reason:
            continue
        with open(os.path.join(work, name + ".log"), errors="replace") as log:
            text = log.read()
        # a frame read near a core reset would be excused, so its record is not mutated
        drained = [(int(n), mode) for n, mode, near in
                   re.findall(r"punt line (\d+) drained \((must|may), port \d+ frame \d+(, near a core reset)?\)", text)
                   if not near]
        reached = {
            "punt copy": sorted(set(n for n, mode in drained if mode == "must")) or sorted(set(n for n, _ in drained)),
            "punt must": sorted(set(n for n, _ in drained)),
            "irq": sorted(set(int(n) for n in re.findall(r"irq line (\d+) ok", text))),
            "injected": sorted(set(int(n) for n in re.findall(r"injected line (\d+) matched", text))),
        }
        for label, _ in kinds:
            if label not in found and reached[label]:
                found[label] = (original, binary, lines, rng.choice(reached[label]))

    caught = failed = 0
    for label, mutate in kinds:
        if label not in found:
            print("FAIL mutant %s: no case of %s reached such a record" % (label, args.exception_pattern))
            failed += 1
            continue
        original, binary, lines, line_number = found[label]
        name = case_name(original)
        mutant_lines = list(lines)
        what, check_line = mutate(mutant_lines, line_number)
        mutant = os.path.join(work, "%s_mut_%s.case" % (name, label.replace(" ", "_")))
        with open(mutant, "w") as handle:
            handle.writelines(mutant_lines)
        _, ok, reason, _, _ = run_one(binary, mutant, work, args.timeout, args.plusarg or [])
        if ok:
            print("FAIL mutant %s (%s) passed" % (name, what))
            failed += 1
        elif not re.search(r"line %d\b" % check_line, reason):
            print("FAIL mutant %s (%s) failed elsewhere: %s" % (name, what, reason))
            failed += 1
        else:
            print("PASS mutant %s (%s) fails: %s" % (name, what, reason))
            caught += 1
    return caught, failed


def command_selftest(args):
    """Mutate records that the unmutated case was seen to satisfy; each mutant must fail there."""
    work = os.path.join(args.build, "selftest")
    os.makedirs(work, exist_ok=True)
    rng = random.Random(args.seed)
    caught, failed = basic_selftest(args, rng, work)
    more_caught, more_failed = exception_selftest(args, rng, work)
    caught += more_caught
    failed += more_failed
    print("%d passed, %d failed" % (caught, failed))
    return 1 if failed else 0


def basic_selftest(args, rng, work):
    """Mutants of expect, read, count and latency records and a forced event
    burst, on the smallest case that reached an expect record and a read."""
    cases = [path for path in select_cases(args.cases, args.pattern) if case_variant(path) is not None]
    cases.sort(key=os.path.getsize)

    chosen = None
    for original in cases:
        binary = os.path.join(args.build, "v%d" % case_variant(original), "Vtb_top")
        name, ok, reason, _, _ = run_one(binary, original, work, args.timeout, ["+trace"] + (args.plusarg or []))
        print("reference run of %s: %s" % (name, "PASS" if ok else "FAIL " + reason))
        if "time-out" in reason or "no result" in reason or "cannot run" in reason:
            continue
        with open(os.path.join(work, name + ".log"), errors="replace") as log:
            text = log.read()
        matched = sorted(set(int(n) for n in re.findall(r"matched line (\d+)", text)))
        counted = sorted(set(int(n) for n in re.findall(r"count line (\d+) ok", text)))
        read = sorted(set(int(n) for n in re.findall(r"read line (\d+) ok", text)))
        with open(original) as handle:
            lines = handle.readlines()
        matched = [n for n in matched if lines[n - 1].startswith("expect ")]
        read = [n for n in read if lines[n - 1].startswith("spi r ") and int(lines[n - 1].split()[4], 16)]
        worst = {}
        for phase, frames, value in re.findall(r"TBLATENCY phase (\S+) idle (\d+) frames max ([0-9.]+) ns", text):
            if int(frames):
                worst[phase] = float(value)
        limited = []
        phase = None
        for number, line in enumerate(lines, 1):
            if line.startswith("phase "):
                phase = line.split()[1]
            elif line.startswith("latency ") and phase in worst:
                limited.append((number, worst[phase]))
        if matched and read:
            chosen = (original, binary, lines, matched, read, counted, limited)
            break
    if chosen is None:
        print("FAIL selftest: no case of %s reached an expect record and a register read" % args.pattern)
        return 0, 1

    original, binary, lines, matched, read, counted, limited = chosen
    name = case_name(original)
    mutations = [("expect", mutate_expect, rng.choice(matched)), ("read", mutate_read, rng.choice(read))]
    if counted:
        mutations.append(("count", mutate_count, rng.choice(counted)))
    else:
        print("note: no count record of %s was reached, so none is mutated" % name)
    if limited:
        line_number, worst_ns = rng.choice(limited)
        mutations.append(("latency", lambda text, number, w=worst_ns: mutate_latency(text, number, w), line_number))
    else:
        print("note: no latency record of %s had an idle-egress frame, so none is mutated" % name)
    caught = 0
    for label, mutate, line_number in mutations:
        mutant_lines = list(lines)
        what = mutate(mutant_lines, line_number)
        mutant = os.path.join(work, "%s_mut_%s.case" % (name, label))
        with open(mutant, "w") as handle:
            handle.writelines(mutant_lines)
        _, ok, reason, _, _ = run_one(binary, mutant, work, args.timeout, args.plusarg or [])
        if ok:
            print("FAIL mutant %s (%s) passed" % (name, what))
        elif not re.search(r"line %d\b" % line_number, reason):
            print("FAIL mutant %s (%s) failed elsewhere: %s" % (name, what, reason))
        else:
            print("PASS mutant %s (%s) fails: %s" % (name, what, reason))
            caught += 1
    # a burst of receive events between two folds must trip the counter fold check
    _, ok, reason, _, _ = run_one(binary, original, work, args.timeout,
                                  ["+fold_burst_ns=100000"] + (args.plusarg or []))
    if not ok and "wrapped" in reason:
        print("PASS forced event burst (+fold_burst_ns) fails: %s" % reason)
        caught += 1
    else:
        print("FAIL forced event burst (+fold_burst_ns) %s" % ("passed" if ok else "failed elsewhere: " + reason))
    return caught, len(mutations) + 1 - caught


def command_coverage(args):
    """Line coverage of the RTL from an lcov file written by verilator_coverage."""
    totals = {}
    current = None
    with open(args.info) as handle:
        for line in handle:
            if line.startswith("SF:"):
                current = os.path.relpath(line[3:].strip(), args.root)
                totals.setdefault(current, [0, 0])
            elif line.startswith("DA:") and current is not None:
                _, hits = line[3:].strip().split(",")[:2]
                totals[current][0] += 1
                totals[current][1] += 1 if int(hits) > 0 else 0
    rows = sorted((path, lines, hit) for path, (lines, hit) in totals.items() if path.startswith("rtl" + os.sep))
    if not rows:
        print("no RTL lines in %s" % args.info)
        return 1
    all_lines = sum(row[1] for row in rows)
    all_hit = sum(row[2] for row in rows)
    out = ["%-40s %6s %6s %7s" % ("file", "lines", "hit", "percent")]
    for path, lines, hit in rows:
        out.append("%-40s %6d %6d %6.1f%%" % (path, lines, hit, 100.0 * hit / lines if lines else 100.0))
    out.append("%-40s %6d %6d %6.1f%%" % ("total", all_lines, all_hit, 100.0 * all_hit / all_lines))
    print("\n".join(out))
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    sub = parser.add_subparsers(dest="command", required=True)

    run = sub.add_parser("run", help="run cases and print one line each")
    run.add_argument("--build", required=True)
    run.add_argument("--cases", required=True)
    run.add_argument("--pattern", required=True)
    run.add_argument("--prefix", default="v")
    run.add_argument("--jobs", type=int, default=2)
    run.add_argument("--timeout", type=int, default=900)
    run.add_argument("--plusarg", action="append")

    selftest = sub.add_parser("selftest", help="show that mutated cases fail")
    selftest.add_argument("--build", required=True)
    selftest.add_argument("--cases", required=True)
    selftest.add_argument("--pattern", default="ci_*.case")
    selftest.add_argument("--timeout", type=int, default=900)
    selftest.add_argument("--seed", type=int, default=7)
    selftest.add_argument("--exception-pattern", default="ci_*.case",
                          help="cases searched for punt, spi irq and injected records")
    selftest.add_argument("--plusarg", action="append")

    coverage = sub.add_parser("coverage", help="summarize RTL line coverage")
    coverage.add_argument("--info", required=True)
    coverage.add_argument("--root", required=True)

    args = parser.parse_args()
    for name in ("build", "cases", "info", "root"):
        if getattr(args, name, None):
            setattr(args, name, os.path.abspath(getattr(args, name)))
    handler = {"run": command_run, "selftest": command_selftest, "coverage": command_coverage}[args.command]
    sys.exit(handler(args))


if __name__ == "__main__":
    main()
