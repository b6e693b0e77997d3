#!/usr/bin/env python3
"""Grants at the SRAM arbiter in a read-wait trace, one line a grant."""
import argparse
import sys


def read_vcd(path):
    """Values of the top-level and arbiter signals by time step."""
    codes = {}
    scope = []
    changes = []
    time = 0
    with open(path) as vcd:
        for line in vcd:
            words = line.split()
            if not words:
                continue
            if words[0] == "$scope":
                scope.append(words[2])
            elif words[0] == "$upscope":
                scope.pop()
            elif words[0] == "$var":
                name = ".".join(scope[1:] + [words[4]])
                codes.setdefault(words[3], []).append(name)
            elif words[0].startswith("#"):
                time = int(words[0][1:])
            elif words[0][0] == "b":
                for name in codes.get(words[1], []):
                    changes.append((time, name, words[0][1:]))
            elif words[0][0] in "01xz" and len(words) == 1:
                for name in codes.get(words[0][1:], []):
                    changes.append((time, name, words[0][0]))
    times = sorted({t for t, _, _ in changes})
    steps = []
    state = {}
    pending = sorted(changes)
    index = 0
    # smtbmc writes a step every 10 time units, with the clock edge between
    for t in times:
        while index < len(pending) and pending[index][0] == t:
            state[pending[index][1]] = pending[index][2]
            index += 1
        if t % 10 == 0 and t != times[-1]:
            steps.append(dict(state))
    return steps


def number(step, name):
    value = step.get(name)
    if value is None:
        raise KeyError("signal %s not in the trace" % name)
    return int(value.replace("x", "0").replace("z", "0"), 2)


def summary(steps):
    lines = ["cycle  queue  kind      context  length  note"]
    for cycle, step in enumerate(steps):
        if number(step, "trace_track"):
            lines.append("%5d  %-5d  write of the tracked read, eligible in an empty queue at %d"
                         % (cycle, number(step, "trace_queue"), cycle + 5))
        grant = number(step, "trace_grant")
        if not grant:
            continue
        length = number(step, "trace_length")
        if grant & 0x10:
            kind = "host wr" if number(step, "trace_write") else "host"
            lines.append("%5d  host   %-8s  -        %d" % (cycle, kind, length))
            continue
        queue = grant.bit_length() - 1
        slot = number(step, "trace_slot")
        kind = "next-hop" if slot & 1 else "label"
        note = ""
        if number(step, "trace_done"):
            note = "tracked read, wait %d" % number(step, "trace_wait")
        lines.append("%5d  %-5d  %-8s  %d        %d       %s"
                     % (cycle, queue, kind, slot >> 1, length, note))
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("vcd")
    parser.add_argument("--out")
    args = parser.parse_args()
    try:
        text = summary(read_vcd(args.vcd))
    except (OSError, KeyError, ValueError) as error:
        print("trace_summary: %s" % error, file=sys.stderr)
        return 1
    if args.out:
        with open(args.out, "w") as out:
            out.write(text)
    else:
        sys.stdout.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
