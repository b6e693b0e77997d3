#!/usr/bin/env python3
"""Longest read waits of the read-wait harness in simulation, built and searched."""
import argparse
import os
import random
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
SOURCES = ["formal/witness/tb_witness.sv", "formal/read_wait.sv", "rtl/shell/gw_sram_arb.v",
           "rtl/shell/gw_sram_ctrl.v", "rtl/common/gw_async_fifo.v"]


def proven_wait(kind, wide):
    """The wait figure of one read kind, from scripts/lag_bound.py."""
    out = subprocess.run([sys.executable, os.path.join(ROOT, "scripts", "lag_bound.py"), "--wait", kind]
                         + (["--wide"] if wide else []), capture_output=True, text=True)
    if out.returncode != 0 or not out.stdout.strip().isdigit():
        sys.exit("search: lag_bound.py --wait %s gave no figure" % kind)
    return int(out.stdout)


# the harness with the pipelines' stage order, or release 1.3's wider one
PIPELINES = "--wide" not in sys.argv[1:]
BOUND = {"label": proven_wait("label", not PIPELINES), "hop": proven_wait("hop", not PIPELINES)}
DEFINES = ["-DINVARIANTS", "-DRANK", "-DWAIT_LABEL=%d" % BOUND["label"], "-DWAIT_HOP=%d" % BOUND["hop"]]
if PIPELINES:
    DEFINES.append("-DPIPELINES")

# slot codes of a plan: 0 to 3 the slot {context, kind}, 4 to 7 the first free
# slot of a list (testbench order), of which 6 takes either next-hop slot
LABEL0, HOP0, LABEL1, HOP1, ANY_HOP = 0, 1, 2, 3, 6
KINDS = ("label", "hop")

# host cases, by the host grant nearest the tracked read
CASES = {
    "host": "the host limit fires and its write is granted inside the wait",
    "before": "a host write granted in the six cycles before the wait runs into it",
    "clear": "no host burst on the bus at any cycle of the wait",
}


def build(work):
    """Verilator binary of the testbench with the harness."""
    command = ["verilator", "--binary", "--timing", "--assert", "-O3", "-Wno-fatal", "-Wno-lint",
               "--top-module", "tb_witness", "-Mdir", os.path.join(work, "obj"), "-o", "tb_witness",
               "-j", "4"] + DEFINES + [os.path.join(ROOT, path) for path in SOURCES]
    with open(os.path.join(work, "build.log"), "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        sys.exit("search: verilator failed, see %s" % os.path.join(work, "build.log"))
    return os.path.join(work, "obj", "tb_witness")


class Plan:
    """Writes per queue in order, each at its time or later once its slot is free."""

    def __init__(self):
        self.events = {queue: [] for queue in range(4)}
        self.host = None
        self.track = None
        self.stop = 400
        self.log = None

    def copy(self):
        other = Plan()
        other.events = {queue: list(items) for queue, items in self.events.items()}
        other.host, other.track, other.stop, other.log = self.host, self.track, self.stop, self.log
        return other

    def text(self):
        lines = []
        for queue in range(4):
            lines += ["1 %d %d %d" % (queue, when, slot) for when, slot in self.events[queue]]
        if self.host is not None:
            lines.append("2 %d 1 1" % self.host)
        if self.track is not None:
            lines.append("3 %d %d" % self.track)
        lines.append("4 %d" % self.stop)
        if self.log is not None:
            lines.append("5 %d %d" % self.log)
        return "\n".join(lines) + "\n"

    @staticmethod
    def read(path):
        plan = Plan()
        with open(path) as source:
            for line in source:
                words = [int(word) for word in line.split()]
                if not words:
                    continue
                if words[0] == 1:
                    plan.events[words[1]].append((words[2], words[3]))
                elif words[0] == 2:
                    plan.host = words[1]
                elif words[0] == 3:
                    plan.track = (words[1], words[2])
                elif words[0] == 4:
                    plan.stop = words[1]
                elif words[0] == 5:
                    plan.log = (words[1], words[2])
        return plan


class Result:
    def __init__(self, output, code):
        self.output = output
        self.best = {}
        self.grants = []
        self.ranks = []
        self.host_grants = []
        self.tracked = None
        self.track_line = None
        self.due_cycles = []
        self.track_missed = False
        self.failures = [line for line in output.splitlines()
                         if "Assertion failed" in line or "%Error" in line or "tb_witness:" in line]
        ended = False
        for line in output.splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "best":
                self.best[(words[1], words[2])] = dict(
                    wait=int(words[4]), queue=int(words[6]), slot=int(words[8]),
                    write=int(words[10]), grant=int(words[12]), due=int(words[14]))
            elif words[0] == "grant":
                self.grants.append(words[1:])
            elif words[0] == "rank":
                self.ranks.append([int(word) for word in words[1:]])
            elif words[0] == "track":
                self.track_line = [int(word) for word in words[1:]]
            elif words[0] == "host_grant":
                self.host_grants.append((int(words[1]), int(words[3])))
            elif words[0] == "due":
                self.due_cycles.append(int(words[1]))
            elif words[0] == "tracked":
                self.tracked = (words[1], int(words[3]), int(words[5]))
                self.track_missed = words[1] != "granted" or int(words[5]) != 0
            elif words[0] == "end":
                ended = True
        if code != 0 or not ended:
            self.failures.append("simulation ended with code %d before its last cycle" % code)

    def wait(self, kind, case):
        """Longest wait of one kind and host case, a host case only with the limit fired."""
        best = self.best.get((kind, case))
        if best is None or (case == "host" and not best["due"]):
            return -1
        return best["wait"]


def tracked_score(result, kind, case, write):
    """Wait of the tracked read when it is the longest of its kind and host case."""
    best = result.best.get((kind, case))
    if result.track_missed or best is None or best["write"] != write or result.wait(kind, case) < 0:
        return -1
    return best["wait"]


def simulate(binary, plan, path):
    with open(path, "w") as out:
        out.write(plan.text())
    result = subprocess.run([binary, "+plan=" + path], capture_output=True, text=True)
    return Result(result.stdout + result.stderr, result.returncode)


def grants_of(result, queue, slot=None, after=0):
    return [int(words[0]) for words in result.grants
            if words[1] == str(queue) and int(words[0]) >= after and (slot is None or int(words[2]) == slot)]


# Schedules built from the least-recently-granted order
#
# The tracked queue Q holds three entries ahead of the tracked read. Each other
# queue wins once with a four-word read before each grant of Q, and after a
# label grant of Q the others are written so that they become eligible only
# once Q's two masked picks are over, which leaves those picks idle.

def rounds(binary, plan, path, tracked, ahead, first, others):
    """Places the others' reads of every round behind the setup."""
    for index, slot in enumerate(ahead):
        if slot in (LABEL0, LABEL1):
            result = simulate(binary, plan, path)
            own = grants_of(result, tracked, after=first)
            if len(own) <= index:
                return plan
            for queue in others:
                plan.events[queue].append((own[index] - 3, ANY_HOP))
        else:
            for queue in others:
                plan.events[queue].append((0, ANY_HOP))
    return plan


def own_entries(kind):
    """Slots ahead of the tracked read in its order, and the tracked slot."""
    if kind == "label":
        return [HOP0, HOP1, LABEL0], LABEL1
    return [LABEL0, HOP0, LABEL1], HOP1


def idle_plan(binary, kind, path, host):
    """Q granted after the others, then all four slots of Q written in four cycles.

    With host set, a host write is granted in the pick before Q's first entry
    is eligible, when no lookup is, and its burst runs into the wait.
    """
    tracked, others = 0, (1, 2, 3)
    plan = Plan()
    for queue in others:
        plan.events[queue].append((10, LABEL0))
    plan.events[tracked].append((14, LABEL1))
    write = 40
    ahead, slot = own_entries(kind)
    for offset, own in enumerate(ahead):
        plan.events[tracked].append((write - 3 + offset, own))
    plan.events[tracked].append((write, slot))
    plan.stop = write + 140
    plan.log = (write - 30, write + 120)
    best = None
    for host_write in (range(write - 12, write) if host else [None]):
        trial = plan.copy()
        trial.host = host_write
        # others eligible only once the host burst is over
        start = write - 3 if not host else write + 3
        for queue in others:
            trial.events[queue].append((start, ANY_HOP))
        trial = rounds(binary, trial, path, tracked, ahead, write + 5, others)
        trial.track = (write, tracked)
        result = simulate(binary, trial, path)
        if result.failures:
            return trial
        score = tracked_score(result, kind, "before" if host else "clear", write)
        if best is None or score > best[0]:
            best = (score, trial)
    return best[1]


def host_plan(binary, kind, path):
    """Case with the host limit firing in the wait.

    All four queues run next-hop reads back to back, so a lookup is eligible
    at every pick and the host waits its full 511 cycles. Queue 3 (C) then
    drops out, queues 0, 1 and 2 (A, B, Q) go on until Q takes a label, and C
    alone covers the next picks with all four of its slots, because an idle
    pick would hand the bus to the host early. A, B and the host then win
    before Q's first entry.
    """
    tracked, others = 2, (0, 1, 3)
    counts = {0: 41, 1: 41, 2: 40, 3: 34}
    plan = Plan()
    for queue in range(4):
        plan.events[queue] = [(0, HOP0 if k % 2 == 0 else HOP1) for k in range(counts[queue])]

    # last read of Q, a label whose slot comes back 13 cycles after its grant
    plan.events[tracked].append((0, LABEL1))
    plan.stop = 800
    plan.log = (0, 800)
    result = simulate(binary, plan, path)
    start = grants_of(result, tracked, slot=LABEL1)[-1]

    # C picked at the first pick after Q's mask, labels first, so the last
    # C burst ends at the pick 16 cycles after Q's grant
    plan.events[3] += [(start - 3, LABEL0), (start - 2, LABEL1), (start - 1, HOP0), (start, HOP1)]

    # Q's entries, none eligible while C is picked, the label slot of Q's
    # last read written again as soon as it is free
    ahead, slot = own_entries(kind)
    if kind == "label":
        writes = [start + 10, start + 11, start + 12, start + 13]
    else:
        writes = [start + 11, start + 12, start + 13, start + 14]
    for when, own in zip(writes, ahead + [slot]):
        plan.events[tracked].append((when, own))
    write = writes[-1]
    for queue in (0, 1):
        plan.events[queue].append((start + 11, ANY_HOP))

    # The host write goes behind A's read, the first of the wait.
    best = None
    for offset in range(-520, -470):
        trial = plan.copy()
        trial.host = start + offset
        trial.stop = start + 160
        trial.log = (start - 30, start + 120)
        trial = rounds(binary, trial, path, tracked, ahead, write + 5, others)
        trial.track = (write, tracked)
        result = simulate(binary, trial, path)
        if result.failures:
            return trial
        score = tracked_score(result, kind, "host", write)
        if best is None or score > best[0]:
            best = (score, trial)
    return best[1]


def pipeline_plan(binary, kind, path, host):
    """Q granted after the others, with every label answer held in all queues.

    Q's reads ahead are the next-hop read of the tracked read's own context
    (label case only) and the sibling's next-hop and label reads, in the
    order the stage order allows. Each other queue A takes a next-hop read of
    one context, then that context's next label read, then the other
    context's next-hop read, then the first context's next next-hop read as
    soon as its label answer is held, so it wins three next-hop reads and a
    label read in the four rounds of a label read's wait. Reads that follow a
    label grant of Q are written to become eligible only after Q's two masked
    picks.
    """
    tracked, others = 0, (1, 2, 3)
    plan = Plan()
    for queue in others:
        plan.events[queue] += [(10, LABEL0), (11, LABEL1)]
    plan.events[tracked] += [(14, LABEL0), (15, LABEL1)]
    write = 60
    if kind == "label":
        ahead, slot = [HOP1, HOP0, LABEL0], LABEL1
    else:
        ahead, slot = [HOP0, LABEL0], HOP1
    for offset, own in enumerate(ahead):
        plan.events[tracked].append((write - len(ahead) + offset, own))
    plan.events[tracked].append((write, slot))
    plan.stop = write + 140
    plan.log = (write - 30, write + 120)
    best = None
    for host_write in (range(write - 12, write) if host else [None]):
        for late in range(0, 8):
            trial = plan.copy()
            trial.host = host_write
            start = write - len(ahead) if not host else write + 3
            # the label case takes H0 L0 H1 and H0 again, the next-hop case H0 H1 and a label
            for queue in others:
                if kind == "label":
                    trial.events[queue] += [(start, HOP0), (start, LABEL0), (start, HOP1)]
                else:
                    trial.events[queue] += [(start, HOP0), (start, HOP1)]
            result = simulate(binary, trial, path)
            own = grants_of(result, tracked, after=write + 5)
            label_grant = own[len(ahead) - 1] if len(own) >= len(ahead) else None
            if label_grant is not None:
                for queue in others:
                    trial.events[queue].append((label_grant - 3 + late, HOP0 if kind == "label" else LABEL0))
            trial.track = (write, tracked)
            result = simulate(binary, trial, path)
            if result.failures:
                return trial
            score = tracked_score(result, kind, "before" if host else "clear", write)
            if best is None or score > best[0]:
                best = (score, trial)
    return best[1]


def built_plan(binary, kind, case, path):
    if PIPELINES:
        if case == "host":
            return None
        return pipeline_plan(binary, kind, path, case == "before")
    if case == "host":
        return host_plan(binary, kind, path)
    return idle_plan(binary, kind, path, case == "before")


# search

def mutate(plan, rng, low):
    """One random change to the writes from cycle low on, or to the host write."""
    plan = plan.copy()
    choice = rng.random()
    if plan.host is not None and choice < 0.08:
        plan.host = max(8, plan.host + rng.choice([-3, -2, -1, 1, 2, 3]))
        return plan
    queue = rng.randrange(4)
    items = plan.events[queue]
    movable = [index for index, (when, _) in enumerate(items)
               if when >= low or (when == 0 and index >= len(items) - 6)]
    if not movable:
        return plan
    index = rng.choice(movable)
    when, slot = items[index]
    if choice < 0.45:
        base = when if when else low + rng.randrange(120)
        items[index] = (max(low, base + rng.choice([-4, -3, -2, -1, 1, 2, 3, 4])), slot)
    elif choice < 0.6:
        items[index] = (when, rng.choice([0, 1, 2, 3, 4, 5, 6, 7]))
    elif choice < 0.7:
        items[index] = (0, slot)
    elif choice < 0.8 and len(items) > 1:
        del items[index]
    elif choice < 0.9:
        items.insert(index + 1, (when + rng.randrange(1, 6), rng.choice([0, 1, 2, 3, 6])))
    elif index + 1 < len(items):
        items[index], items[index + 1] = items[index + 1], items[index]
    return plan


def random_plan(rng, case):
    """Random writes in a window, behind back-to-back reads when the host limit is to fire."""
    plan = Plan()
    if case == "host":
        counts = [rng.randrange(30, 42) for _ in range(4)]
        for queue in range(4):
            plan.events[queue] = [(0, HOP0 if k % 2 == 0 else HOP1) for k in range(counts[queue])]
        low = 16 * max(counts)
        plan.host = low - 520 + rng.randrange(60)
        plan.stop = low + 200
    else:
        low = 10
        plan.stop = 260
        if case == "before":
            plan.host = low + rng.randrange(60)
    for queue in range(4):
        when = low
        for _ in range(rng.randrange(4, 12)):
            when += rng.randrange(0, 14)
            plan.events[queue].append((when, rng.choice([0, 1, 2, 3, 6])))
    return plan, low


def climb(binary, args):
    rng = random.Random(args.seed)
    name = "climb_%s_%s_%s_%d" % (args.kind, args.case, args.start, args.seed)
    path = os.path.join(args.work, name + ".plan")
    if args.start == "built":
        plan = built_plan(binary, args.kind, args.case, path)
        plan.track = None
        tracked = 2 if args.case == "host" else 0
        low = plan.events[tracked][-4][0] - 40
    else:
        plan, low = random_plan(rng, args.case)
    score = simulate(binary, plan, path).wait(args.kind, args.case)
    best_score, best_plan = score, plan
    print("start %s %s from %s: wait %d" % (args.kind, args.case, args.start, score), flush=True)
    began = time.time()
    runs = stale = 0
    while time.time() - began < args.seconds:
        trial = plan
        for _ in range(rng.choice([1, 1, 1, 2, 3])):
            trial = mutate(trial, rng, low)
        result = simulate(binary, trial, path)
        runs += 1
        if result.failures:
            with open(os.path.join(args.work, name + ".failed"), "w") as out:
                out.write(trial.text())
            print("FAILED after %d runs: %s" % (runs, result.failures[:5]), flush=True)
            return 1
        trial_score = result.wait(args.kind, args.case)
        if trial_score >= score:
            stale = 0 if trial_score > score else stale + 1
            plan, score = trial, trial_score
            if score > best_score:
                best_score, best_plan = score, plan
                with open(os.path.join(args.work, name + ".best"), "w") as out:
                    out.write(best_plan.text())
                print("%6.0f s  %7d runs  wait %d" % (time.time() - began, runs, score), flush=True)
        else:
            stale += 1
        if args.start == "random" and stale > 3000:
            plan, low = random_plan(rng, args.case)
            score = simulate(binary, plan, path).wait(args.kind, args.case)
            stale = 0
    with open(os.path.join(args.work, name + ".best"), "w") as out:
        out.write(best_plan.text())
    print("done %s %s from %s seed %d: %d runs in %.0f s, best wait %d"
          % (args.kind, args.case, args.start, args.seed, runs, time.time() - began, best_score), flush=True)
    return 0


# trace summary

def slot_name(slot):
    return "(%d, %s)" % (slot >> 1, "next hop" if slot & 1 else "label")


def summary(result, plan, kind, case):
    track_cycle, track_queue = plan.track
    start = track_cycle + 5
    wait = result.tracked[1] if result.tracked else -1
    lines = ["Tracked read: queue %d, slot %s, written at cycle %d, so the wait counts from cycle %d."
             % (track_queue, slot_name(result.track_line[2]), track_cycle, start),
             "It is granted with wait_cycles = %d (%s)." % (wait, CASES[case])]
    if plan.host is not None:
        due = [cycle for cycle in result.due_cycles if cycle >= track_cycle - 20]
        lines.append("The host command is written at cycle %d%s." % (
            plan.host, ", and its limit is reached (host_due) at cycle %d" % due[0] if due else ""))
    lines += ["",
              "cycle  winner  slot (context, kind)  words  bus cycles  ahead  note"]
    shown = [words for words in result.grants if int(words[0]) >= track_cycle - 20]
    before = [int(words[0]) for words in result.grants
              if words[1] == str(track_queue) and int(words[0]) < track_cycle]
    ahead = None
    marked = False
    for index, words in enumerate(shown):
        cycle = int(words[0])
        if cycle >= start and not marked:
            lines.append("%5d  wait starts" % start)
            marked = True
        bus = "%d" % (int(shown[index + 1][0]) - cycle) if index + 1 < len(shown) else "-"
        if words[1] != "host" and int(words[1]) == track_queue and int(words[5]) > 0:
            ahead = int(words[5]) - 1
        elif words[1] != "host" and int(words[1]) == track_queue and words[4] == "1":
            ahead = 0
        if cycle >= track_cycle and ahead is None:
            ahead = result.track_line[3]
        count = "-" if ahead is None or cycle < track_cycle else "%d" % ahead
        if words[1] == "host":
            note = "host write, limit reached" if words[5] == "1" else "host write, no lookup eligible"
            lines.append("%5d  host    -                     %-5d  %-10s  %-5s  %s"
                         % (cycle, int(words[3]), bus, count, note))
            continue
        queue, slot, length, done = int(words[1]), int(words[2]), int(words[3]), words[4]
        note = ""
        if done == "1":
            note = "tracked read, wait %d" % wait
            bus = "-"
        elif queue == track_queue and cycle >= track_cycle:
            note = "ahead of the tracked read"
        elif queue == track_queue and before and cycle == before[-1]:
            note = "last grant of queue %d before the tracked write" % queue
        lines.append("%5d  %-6d  %-20s  %-5d  %-10s  %-5s  %s"
                     % (cycle, queue, slot_name(slot), length, bus, count, note))
        if done == "1":
            break
    rows = [row for row in result.ranks if row[0] == start]
    if rows:
        row = rows[0]
        lines += ["",
                  "Rank at cycle %d: %d = 1 + bus %d + own %d + others %d + host %d + idle %d, which is"
                  % (row[0], row[2], row[3], row[4], row[5], row[6], row[7]),
                  "the wait reached, against the proven bound %d." % row[9]]
    waiting = [row for row in result.ranks if row[0] < track_cycle + 5 + wait]
    if waiting:
        peak = max(waiting, key=lambda row: row[1] + row[2])
        lines.append("Before the grant, age + rank - 5 peaks at %d in cycle %d (age %d)."
                     % (peak[1] + peak[2] - 5, peak[0], peak[1]))
    return "\n".join(lines) + "\n"


def witness(binary, args):
    failed = False
    best = {}
    for kind in KINDS:
        sections = []
        for case in ("host", "before", "clear"):
            path = os.path.join(args.work, "witness_%s_%s.plan" % (kind, case))
            plan = built_plan(binary, kind, case, path)
            if plan is None:
                continue
            began = time.time()
            result = simulate(binary, plan, path)
            seconds = time.time() - began
            with open(os.path.join(args.work, "witness_%s_%s.log" % (kind, case)), "w") as out:
                out.write(result.output)
            wait = result.tracked[1] if result.tracked else -1
            print("%-5s %-6s tracked wait %3d  cycles %4d  %.3f s  failed checks %d"
                  % (kind, case, wait, plan.stop, seconds, len(result.failures)))
            for line in result.failures[:10]:
                print("    " + line)
            if result.track_missed or result.tracked is None:
                print("    the tracked read was not written or not granted")
                failed = True
                continue
            failed = failed or bool(result.failures)
            best[kind] = max(best.get(kind, -1), wait)
            sections.append("%s\n\n%s" % ({"host": "With the host limit firing in the wait",
                                            "before": "With a host write granted just before the wait",
                                            "clear": "With no host burst in the wait"}[case],
                                           summary(result, plan, kind, case)))
        if args.traces:
            title = ("Longest %s read waits reached by the directed simulation of read_wait%s "
                     "(python3 formal/witness/search.py%s witness --traces formal/traces)"
                     % ({"label": "label", "hop": "next-hop"}[kind],
                        " with the stage order" if PIPELINES else " in release 1.3's wider environment",
                        "" if PIPELINES else " --wide"))
            name = "witness_%s.txt" if PIPELINES else "witness_wide_%s.txt"
            with open(os.path.join(args.traces, name % kind), "w") as out:
                out.write(title + "\n\n" + "\n".join(sections))
    reached = all(best.get(kind) == BOUND[kind] for kind in KINDS)
    print("WITNESS %s: label wait %d of %d, next-hop wait %d of %d, %s"
          % ("PASS" if reached and not failed else "FAIL", best.get("label", -1), BOUND["label"],
             best.get("hop", -1), BOUND["hop"], "no check failed" if not failed else "a check failed"))
    return 0 if reached and not failed else 1


def replay(binary, args):
    plan = Plan.read(args.plan)
    result = simulate(binary, plan, os.path.join(args.work, "replay.plan"))
    sys.stdout.write(result.output)
    return 1 if result.failures else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "witness"))
    parser.add_argument("--binary", help="prebuilt testbench, otherwise built in the work folder")
    parser.add_argument("--wide", action="store_true", help="release 1.3's environment, without the stage order")
    sub = parser.add_subparsers(dest="command", required=True)
    sub_witness = sub.add_parser("witness", help="built schedules, their runs and trace summaries")
    sub_witness.add_argument("--traces", help="folder for the trace summaries of both read kinds")
    sub_climb = sub.add_parser("climb", help="hill climbing on the writes of one schedule")
    sub_climb.add_argument("kind", choices=KINDS)
    sub_climb.add_argument("case", choices=sorted(CASES))
    sub_climb.add_argument("--start", choices=("built", "random"), default="built")
    sub_climb.add_argument("--seconds", type=float, default=300)
    sub_climb.add_argument("--seed", type=int, default=1)
    sub_replay = sub.add_parser("replay", help="one run of a plan file, its output as it is")
    sub_replay.add_argument("plan")
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)
    binary = args.binary or build(args.work)
    if args.command == "witness":
        return witness(binary, args)
    if args.command == "replay":
        return replay(binary, args)
    return climb(binary, args)


if __name__ == "__main__":
    sys.exit(main())
