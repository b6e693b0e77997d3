#!/usr/bin/env python3
"""Lookup lag bound for any run of lookups (doc/spec.rst, Latency).

Prints the figures that the specification quotes and, with --limits, writes
the limits of the pipeline-level lag testbench (tb/unit/lag_limits.vh).
Fails when a per-frame step is not shorter than a frame time or when the
worst latency passes the design target.
"""
import argparse
import math
import sys

CORE_NS = 8.0
STEP_NS = 16.0
SRAM_NS = 1000.0 / 150.0

# clocks: far transmitters and our PLL within 100 ppm each
PPM = 100e-6
FRAME_NS = 672.0 * (1.0 - 2 * PPM)          # shortest minimum-frame time in our clock
CREDIT_NS = 41 * STEP_NS * (1.0 + PPM)      # credit period, our clock at its slowest

# lookup stages without contention, counted from the RTL
LABEL_STAGE = 20         # offer 1, label read 15, capture, member and next-address steps 3, hand-over 1
HOP_STAGE = 23           # offer 1, next-hop read 16, last words, capture and done 6
HOP_TAIL = 3             # capture, done alignment and done register after the last word
LABEL_PORT = 3           # core cycles a label read can wait at the shared request port
HOP_PORT = 1             # and a next-hop read
STAGE_HANDOVER = 1       # core cycle from a done or a hand-over to the next use of a stage

# One read at the arbiter, SRAM cycles from the cycle it would be eligible in
# an empty queue to its grant, worst case by kind. The reads ahead in the
# read's own queue and one host burst of up to HOST_BURST cycles are inside
# them. These are the figures that the read-wait proof (formal/read_wait.sby,
# task pipe_rank) accepts, and `make formal` runs it with them and with each
# one less, which it must reject.
# Each term is the SRAM cycles from one grant to the next. A host write
# starts only while no lookup read is eligible, so at the latest when the
# first of the reads ahead becomes eligible, one cycle before ours for each
# read ahead.
HOST_BURST = 7           # lead cycle, four words and the turnaround of a host write
OWN_LABEL = 3            # a label read ahead in our queue and the two masked picks after it
OWN_HOP = 4
OTHER_HOP = 4
OTHER_LABEL = 1
OTHER_QUEUES = 3


def other_work(grants):
    """Cycles of one other queue that wins this many times, both contexts free.

    A context's next next-hop read needs a label grant of its queue in
    between, so r grants hold at most min(r, 2) + (r - min(r, 2)) // 2
    next-hop reads.
    """
    hops = min(grants, 2) + (grants - min(grants, 2)) // 2
    return hops * OTHER_HOP + (grants - hops) * OTHER_LABEL


# A label read can have three reads ahead in its queue (its own context's
# next-hop read and both of the sibling's), so the others win in four rounds.
# A next-hop read has only the sibling's two ahead, because its own context's
# label read is answered before it and the next one is queued behind it.
LABEL_AHEAD = (OWN_HOP, OWN_LABEL, OWN_HOP)
HOP_AHEAD = (OWN_LABEL, OWN_HOP)
LABEL_WAIT = (HOST_BURST - len(LABEL_AHEAD)) + sum(LABEL_AHEAD) + OTHER_QUEUES * other_work(len(LABEL_AHEAD) + 1)
HOP_WAIT = (HOST_BURST - len(HOP_AHEAD)) + sum(HOP_AHEAD) + OTHER_QUEUES * other_work(len(HOP_AHEAD) + 1)

# Release 1.3's wider environment, proved as a cross-check (task rank): any
# read order, one next-hop read of every other queue in each round, and two
# label reads ahead of a next-hop read.
OTHER_ROUND = OTHER_QUEUES * OTHER_HOP
WIDE_LABEL_WAIT = (HOST_BURST - 3) + OTHER_ROUND + (OWN_LABEL + OTHER_ROUND) + 2 * (OWN_HOP + OTHER_ROUND)
WIDE_HOP_WAIT = (HOST_BURST - 3) + OTHER_ROUND + 2 * (OWN_LABEL + OTHER_ROUND) + (OWN_HOP + OTHER_ROUND)
IDLE_WAIT = 1            # eligible to grant on an idle arbiter
IDLE_PUSH_NS = 66.6      # request write to grant on an idle arbiter, seen in the lag testbench

# fixed parts of the latency
REQUEST_ENCAP_NS = -90.0     # 64-byte MPLS frame, four labels: request before the last FCS byte
REQUEST_DECAP_NS = 120.0     # minimum core frame, stack ending in its last word: after the end
AFTER_DONE_ENCAP_NS = 2 * CORE_NS + 28 * STEP_NS + 18 * CORE_NS   # load, ring writes, commit, preamble
AFTER_DONE_DECAP_NS = 2 * CORE_NS + 160.0 + 18 * CORE_NS
OUTPUT_NS = 28 * STEP_NS
RUNT_HANDOFF_NS = 120.0      # a runt handed over before its bad end reaches the parser
FRONT_NS = 44.0              # last FCS byte to the status entry in the receive FIFO
BACK_NS = 18 * CORE_NS       # commit to the first preamble byte
TARGET_NS = 1900.0
LIMIT_NS = 2000.0


def figures():
    f = {}
    f["label_extra_ns"] = (LABEL_WAIT - IDLE_WAIT) * SRAM_NS
    f["hop_extra_ns"] = (HOP_WAIT - IDLE_WAIT) * SRAM_NS
    label = (LABEL_STAGE + LABEL_PORT) * CORE_NS + f["label_extra_ns"]
    hop = (HOP_STAGE + HOP_PORT) * CORE_NS + f["hop_extra_ns"]
    f["label_ns"], f["hop_ns"] = label, hop
    f["lookup_ns"] = label + hop
    handover = STAGE_HANDOVER * CORE_NS

    # every per-frame step must be shorter than a frame time
    steps = {"label stage": label + handover, "next-hop stage": hop + handover,
             "credit period": CREDIT_NS, "output side": OUTPUT_NS}
    f["steps"] = steps
    f["margin"] = min(FRAME_NS - v for v in steps.values())

    # induction: a request no later than its own point, a done no later than
    # the request plus one lookup
    f["done_encap"] = REQUEST_ENCAP_NS + f["lookup_ns"]
    f["done_decap"] = REQUEST_DECAP_NS + f["lookup_ns"]
    f["two_back"] = f["done_encap"] + 2 * handover - 2 * FRAME_NS
    f["latency_encap"] = f["done_encap"] + AFTER_DONE_ENCAP_NS
    f["latency_decap"] = f["done_decap"] + AFTER_DONE_DECAP_NS
    f["latency"] = max(f["latency_encap"], f["latency_decap"])

    # a good frame behind a runt that took the credit on its own port
    runt_late = RUNT_HANDOFF_NS + CREDIT_NS - FRAME_NS
    f["runt_late"] = runt_late
    f["latency_runt"] = f["latency_encap"] - REQUEST_ENCAP_NS + max(REQUEST_ENCAP_NS, runt_late)

    return f


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--limits", action="store_true", help="write the testbench limits")
    parser.add_argument("--wait", choices=("label", "hop"), help="print the wait of one read kind")
    parser.add_argument("--wide", action="store_true", help="with --wait, the figure of release 1.3's environment")
    args = parser.parse_args()
    if args.wait:
        if args.wide:
            print(WIDE_LABEL_WAIT if args.wait == "label" else WIDE_HOP_WAIT)
        else:
            print(LABEL_WAIT if args.wait == "label" else HOP_WAIT)
        return 0
    f = figures()
    ok = f["margin"] > 0 and f["two_back"] <= REQUEST_ENCAP_NS and f["latency"] <= TARGET_NS
    if args.limits:
        print("// Limits of the pipeline-level lag testbench, written by scripts/lag_bound.py --limits")
        print("`define LATENCY_MAX_NS %d" % math.ceil(f["latency"]))
        print("`define LATENCY_RUNT_MAX_NS %d" % math.ceil(f["latency_runt"]))
        print("`define RUNT_DECAY_NS %.1f" % (math.floor(10 * (FRAME_NS - CREDIT_NS)) / 10.0))
        print("`define LAG_MAX_ENC_NS %d" % math.ceil(f["done_encap"]))
        print("`define LAG_MAX_DEC_NS %d" % math.ceil(f["done_decap"]))
        print("`define LOOKUP_MAX_NS %d" % math.ceil(f["lookup_ns"] - HOP_TAIL * CORE_NS))
        extra = max(f["label_extra_ns"], f["hop_extra_ns"])
        print("`define READ_WAIT_MAX_NS %d" % math.ceil(IDLE_PUSH_NS + extra))
        print("`define READ_WAIT_MIN_NS %d" % math.floor(IDLE_PUSH_NS + extra))
        for kind in ("label", "hop"):
            print("`define %s_WAIT_MAX_NS %d" % (kind.upper(), math.ceil(IDLE_PUSH_NS + f[kind + "_extra_ns"])))
            print("`define %s_WAIT_MIN_NS %d" % (kind.upper(), math.floor(IDLE_PUSH_NS + f[kind + "_extra_ns"])))
        print("`define LABEL_WAIT_CYCLES %d" % LABEL_WAIT)
        print("`define HOP_WAIT_CYCLES %d" % HOP_WAIT)
        print("`define LABEL_STAGE_CYCLES %d" % LABEL_STAGE)
        print("`define HOP_STAGE_CYCLES %d" % HOP_STAGE)
        print("`define FRONT_NS %d" % FRONT_NS)
        print("`define BACK_NS %d" % BACK_NS)
        return 0 if ok else 1
    print("worst label read wait  %d SRAM cycles, %.0f ns more than idle" % (LABEL_WAIT, f["label_extra_ns"]))
    print("worst next-hop wait    %d SRAM cycles, %.0f ns more than idle" % (HOP_WAIT, f["hop_extra_ns"]))
    print("label stage            %.0f ns" % f["label_ns"])
    print("next-hop stage         %.0f ns" % f["hop_ns"])
    print("one lookup             %.0f ns" % f["lookup_ns"])
    for name, value in f["steps"].items():
        print("per frame: %-14s %.1f ns against %.1f ns" % (name, value, FRAME_NS))
    print("smallest margin        %.1f ns" % f["margin"])
    print("done after frame end   %.0f ns (encapsulating), %.0f ns (decapsulating)" % (f["done_encap"], f["done_decap"]))
    print("done two frames back   %.0f ns from the end, at most %.0f" % (f["two_back"], REQUEST_ENCAP_NS))
    print("worst latency          %.0f ns (encapsulating), %.0f ns (decapsulating), target %.0f"
          % (f["latency_encap"], f["latency_decap"], TARGET_NS))
    print("behind a runt          request %.0f ns after its point, latency %.0f ns, limit %.0f"
          % (f["runt_late"] - REQUEST_ENCAP_NS, f["latency_runt"], LIMIT_NS))
    print("frames after it        each %.1f ns closer to their usual time" % (FRAME_NS - CREDIT_NS))
    if not ok:
        print("FAIL the bound does not close or misses the target")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
