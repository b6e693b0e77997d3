"""Punt admission of the frames of a phase, with buckets, ring parts, pops,
core resets and the punt counters.

The model keeps an interval for every bucket level and the words each part
may hold. A frame is admitted for certain when the lowest level and the
emptiest part that the case allows still take it, and refused for certain
when the highest level or the fullest part cannot. Everything between is
a `may` record that counts as punted or refused."""

import math
from dataclasses import dataclass

from . import registers as reg
from .gateway import punt_copy, punt_words

SPI_BYTE_NS = 800.0
SPI_GAP_NS = 250.0
# A frame's parser-slot drop comes within this of its last byte, like its event.
DROP_NS = 2000.0
# Longest time from punt_valid changing to host_irq_n following it: the
# registered level, two reg_clk flops and the irq register, and for a fall
# the pop crossing the register bus first.
IRQ_NS = 2000.0
CORE_RESET_NS = 25000.0


def transaction_ns(data_bytes, header=4):
    return (header + data_bytes) * SPI_BYTE_NS + SPI_GAP_NS


STATUS_NS = transaction_ns(8)
POP_NS = transaction_ns(4, header=3)


def drain_ns(copy_bytes):
    """SPI time of one drained frame: status burst, copy burst and pop."""
    return STATUS_NS + transaction_ns(4 * math.ceil(copy_bytes / 4)) + POP_NS


def covers(drain, entry):
    """A drain pops every frame admitted before its first status read or
    before its end time."""
    return max(drain.until, drain.start_lo) >= entry.drop_hi


def copy_word(copy, k):
    """PUNT_DATA word k of a copy, first byte in bits 31:24, zero past the copy."""
    return int.from_bytes(copy[4 * k:4 * k + 4].ljust(4, b"\x00"), "big")


@dataclass
class Entry:
    """A frame that may sit in a part."""
    spec: object
    context: int
    part: int
    words: int
    drop_lo: float
    drop_hi: float
    certain: bool
    fate: str = "open"


class PuntState:
    """Bucket levels and the sequence number, carried from phase to phase."""

    def __init__(self):
        self.full_reset()

    def full_reset(self):
        burst = reg.BUCKET_RESET & 0xFFF
        self.levels = {(c, k): [burst, burst] for c in range(8) for k in range(4)}
        self.sequence = [0, 0]

    def copy(self):
        other = PuntState()
        other.levels = {key: list(value) for key, value in self.levels.items()}
        other.sequence = list(self.sequence)
        return other

    def fill(self, config):
        for (context, k), level in self.levels.items():
            level[0] = level[1] = config.punt_burst[k]


def frame_outcome(spec):
    """Class of a frame and whether it is surely a member (good, and every
    outcome the member's own drop)."""
    classes = set(spec.punt_classes)
    if not classes or classes == {None}:
        return None, False
    known = {c for c in classes if c is not None}
    if len(known) != 1:
        raise ValueError("frame of port %d is in several punt classes" % spec.port)
    (punt_class,) = known
    sure = None not in classes and spec.ctx == set(spec.punt_reasons) and spec.rx == {reg.RX_GOOD}
    return punt_class, sure


def configs_between(phase, lo, hi):
    versions, windows = phase.punt_versions, phase.punt_windows
    first = sum(1 for w in windows if w[1] < lo)
    last = sum(1 for w in windows if w[0] <= hi)
    return [state.config for i in range(first, last + 1) for state in versions[i]]


def core_resets(phase):
    """Request window and latest end of every core reset of the phase, and
    the times of pin resets."""
    resets = []
    for ns, kind, arg in phase.events:
        if kind == "reset" and arg == "core":
            resets.append(("core", ns, ns, ns + CORE_RESET_NS))
        elif kind == "reset" and arg in ("full", "pll"):
            resets.append(("pin", ns, ns, ns))
    for record, kind, port in getattr(phase, "requests", []):
        if kind == "core":
            lo, hi = phase.request_window()
            resets.append(("core", lo, hi, hi + CORE_RESET_NS))
    return sorted(resets, key=lambda r: r[1])


def evaluate(case, phase):
    """Punt outcome of every frame of the phase, the flushed counts and the
    sequence number after it. Needs the frames' outcomes first."""
    state = case.punt
    drains = [r for r in phase.spi if r.kind == "drain"]
    resets = core_resets(phase)
    entries = []
    phase.punt_flushed = {}
    phase.punt_records = []

    # bursts and rates written in the phase
    phase.punt_refills = [max(s.config.punt_rate[k] for versions in phase.punt_versions for s in versions)
                          for k in range(4)]
    for (context, k), level in state.levels.items():
        rates = {c.punt_rate[k] for versions in phase.punt_versions for s in versions for c in [s.config]}
        bursts = {c.punt_burst[k] for versions in phase.punt_versions for s in versions for c in [s.config]}
        level[0] = min([level[0]] + list(bursts))
        if max(rates) > 0:
            # the phase starts at an unknown time, so any number of ticks may have come
            level[1] = max(bursts)

    frames = []
    for spec in phase.order:
        punt_class, sure = frame_outcome(spec)
        spec.punt = None
        if punt_class is None:
            continue
        enables = {bool(e >> punt_class & 1) for e in spec.punt_enables}
        if True not in enables:
            continue
        held = "sync" in spec.flags
        frames.append((spec.end, spec, punt_class, sure and enables == {True}, held))

    events = [(lo, 0, reset) for reset in resets for lo in [reset[1]]]
    events += [(spec.end, 1, (spec, punt_class, sure, held)) for _, spec, punt_class, sure, held in frames]
    events.sort(key=lambda e: (e[0], e[1]))

    for _, order, item in events:
        if order == 0:
            reset_rings(case, phase, item, entries, drains)
            continue
        spec, punt_class, sure, held = item
        admit_frame(case, phase, spec, punt_class, sure, held, entries, drains, resets)

    # every frame left must be drained by a drain that runs past its drop
    for entry in entries:
        if entry.fate != "open":
            continue
        if not any(covers(d, entry) for d in drains):
            raise ValueError("phase %s: a punted frame of port %d may stay in its ring"
                             % (phase.name, entry.spec.port))
        entry.fate = "popped"
    for entry in entries:
        if entry.fate == "popped":
            state.sequence[0] += 1 if entry.certain else 0
            state.sequence[1] += 1
        elif entry.fate == "either":
            state.sequence[1] += 1

    for drain in drains:
        spent = sum(drain_ns(len(e.spec.punt.copy)) for e in entries if e.fate in ("popped", "either"))
        if spent > drain.budget:
            raise ValueError("phase %s: the drain may take %.0f ns, more than its %.0f ns"
                             % (phase.name, spent, drain.budget))
    check_irq(phase, entries, drains, resets)


def reset_rings(case, phase, reset, entries, drains):
    state = case.punt
    kind, lo, hi, end = reset
    if kind == "pin":
        if entries:
            raise ValueError("phase %s: the model places no punted frame before a pin reset" % phase.name)
        state.full_reset()
        return
    for entry in entries:
        if entry.fate != "open":
            continue
        popped = any(covers(d, entry) and d.end_hi < lo for d in drains)
        maybe_popped = any(d.start_lo < hi and d.end_hi > entry.drop_lo for d in drains)
        if popped:
            entry.fate = "popped"
            continue
        context = entry.context
        flushed = phase.punt_flushed.setdefault(context, [0, 0])
        # a frame the reset empties from the ring can no longer be drained
        if entry.certain and not maybe_popped:
            flushed[0] += 1
            entry.fate = "flushed"
            entry.spec.punt.mode = None
        else:
            entry.fate = "either"
            entry.spec.punt.mode = "may"
        flushed[1] += 1
    configs = configs_between(phase, lo, end)
    for (context, k), level in state.levels.items():
        level[0] = min(c.punt_burst[k] for c in configs)
        level[1] = max(c.punt_burst[k] for c in configs)
    state.sequence[0] += 1
    state.sequence[1] += 1


def admit_frame(case, phase, spec, punt_class, sure, held, entries, drains, resets):
    state = case.punt
    context = reg.context_index(spec.port)
    drop_lo, drop_hi = spec.end, spec.end + DROP_NS
    if held:
        # placed at the latest end of its reset, it may start at the earliest
        drop_lo = spec.start + (8 + len(spec.data) + 4) * phase.byte_ns(spec.port)
    for kind, lo, hi, end in resets:
        if drop_hi >= lo and drop_lo <= end and not held:
            raise ValueError("phase %s: a punt member of port %d meets a reset" % (phase.name, spec.port))
    part = reg.part_of(punt_class)
    words = punt_words(punt_class, spec.data)
    level = state.levels[(context, punt_class)]
    mine = [e for e in entries if e.context == context and e.part == part and e.fate == "open"]
    held_hi = sum(e.words for e in mine
                  if not any(covers(d, e) and d.end_hi <= drop_lo for d in drains))
    held_lo = sum(e.words for e in mine
                  if e.certain and not any(d.start_lo <= drop_hi and d.end_hi > e.drop_lo for d in drains))
    if level[1] < words or held_lo + words > reg.PART_WORDS:
        admit = "never"
    elif level[0] >= words and held_hi + words <= reg.PART_WORDS:
        admit = "sure"
    else:
        admit = "maybe"

    must = sure and admit == "sure"
    spec.punt = Punt(punt_class, punt_copy(punt_class, spec.data), len(spec.data),
                     "must" if must else "may" if admit != "never" else None,
                     punted=(must, admit != "never"),
                     refused=(sure and admit == "never", admit != "sure"))
    if must:
        level[0] -= words
        if phase.punt_refills[punt_class] == 0:
            level[1] -= words
    elif admit != "never":
        level[0] = level[0] - words if level[0] >= words else 0
    if admit != "never":
        entries.append(Entry(spec, context, part, words, drop_lo, drop_hi, must))


@dataclass
class Punt:
    punt_class: int
    copy: bytes
    length: int
    mode: str
    punted: tuple
    refused: tuple


def check_irq(phase, entries, drains, resets):
    """The model writes an irq record only where the level is certain. A
    drain earlier in the SPI stream has popped every frame dropped before its
    end time, and host_irq_n follows IRQ_NS later."""
    for index, record in enumerate(phase.spi):
        if record.kind != "irq":
            continue
        at_lo, at_hi = record.start_lo, record.start_hi
        before = [d for d in drains if phase.spi.index(d) < index]
        enabled = {c.punt_irq for c in configs_between(phase, at_lo - IRQ_NS, at_hi)}

        def popped(entry):
            return any(covers(d, entry) and at_lo - d.end_lo >= IRQ_NS for d in before)

        def maybe_popped(entry):
            return any(d.end_hi > entry.drop_lo for d in before)

        def flushed(entry):
            return any(entry.drop_hi < lo and end + IRQ_NS <= at_lo for _, lo, _, end in resets)

        def maybe_flushed(entry):
            return any(entry.drop_lo <= hi and lo <= at_hi for _, lo, hi, _ in resets)

        waiting_sure = [e for e in entries if e.certain and e.drop_hi + IRQ_NS <= at_lo
                        and not maybe_popped(e) and not maybe_flushed(e)]
        waiting_maybe = [e for e in entries if e.drop_lo <= at_hi and not popped(e) and not flushed(e)]
        if record.level == 0:
            ok = enabled == {True} and waiting_sure
        else:
            ok = enabled == {False} or not waiting_maybe
        if not ok:
            raise ValueError("phase %s: host_irq_n is not surely %d at the irq record"
                             % (phase.name, record.level))
