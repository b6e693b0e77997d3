"""Test case builder: stimulus, expected egress frames and counter ranges."""

import math
from bisect import bisect_right
from dataclasses import dataclass, field

from . import punt as punt_model
from . import registers as reg
from .gateway import Config, process, punt_class
from .tables import UnknownWord

BYTE_NS = 8.0
COMMIT_NS = 2000.0
CONFIG_NS = 1000.0
SPI_BIT_NS = 100.0
SPI_GAP_NS = 250.0
# margin on the latest time a write can take effect, for testbench SPI jitter
LATE_SCALE = 1.01
LATE_NS = 2000.0

# settle times after an event, before which frames may still be hit
CORE_SETTLE_NS = 25000.0
SRAM_SETTLE_NS = 5000.0
RX_RESET_NS = 5000.0
# A frame this far into the receive FIFO has reached its context, because
# 32 entries hold about 1 us of line rate.
RX_OPEN_NS = 4000.0
CLOCK_DETECT_NS = 1000.0
CLOCK_HOLD_NS = 16384 * 8.0 + 10000.0
# A receive port rejoins 16,384 core cycles after its clock runs. The other
# receive releases come within RELEASE_SLACK_NS of their request, or of the
# last TX MAC going idle for a core soft reset, or of the rejoin.
REJOIN_NS = 16384 * 8.0
RELEASE_SLACK_NS = 1000.0
READ_DRAIN_NS = 5000.0
# 32 in the receive FIFO's memory and one in its show-ahead output register
RX_FIFO_ENTRIES = 33


class TableView:
    """Copy-on-write view of the SRAM image."""

    def __init__(self, parent=None, diff=None):
        self.parent = parent
        self.diff = diff or {}

    def read(self, address):
        view = self
        while view is not None:
            if address in view.diff:
                return view.diff[address]
            view = view.parent
        raise UnknownWord(hex(address))

    def label_word(self, label):
        return self.read(label)

    def next_hop_words(self, index):
        base = reg.NEXT_HOP_BASE + 4 * index
        return [self.read(base + i) for i in range(4)]

    def written(self, address, values):
        return TableView(self, {address + i: v & 0xFFFFFFFFF for i, v in enumerate(values)})

    def cleared(self, address, count):
        return TableView(self, {address + i: 0 for i in range(count)})

    def flatten(self):
        chain = []
        view = self
        while view is not None:
            chain.append(view.diff)
            view = view.parent
        words = {}
        for diff in reversed(chain):
            words.update(diff)
        return TableView(None, words)


@dataclass
class State:
    config: Config
    table: TableView


@dataclass
class Effect:
    apply: object
    word: int = 0
    optional: bool = False
    closes: object = None
    addresses: frozenset = None


class SpiRecord:
    def __init__(self, kind, address=0, values=(), mask=0, alternatives=(), words=0,
                 wait=0.0, poll_reads=4):
        self.kind = kind
        self.address = address
        self.values = list(values)
        self.mask = mask
        self.alternatives = list(alternatives)
        self.words = words
        self.wait = wait
        self.poll_reads = poll_reads
        self.effect = None
        self.start_lo = self.start_hi = self.end_lo = self.end_hi = 0.0

    def byte_count(self):
        if self.kind == "w":
            return 3 + 4 * len(self.values)
        if self.kind in ("r", "poll"):
            return 8
        if self.kind == "ralt":
            return 4 + 4 * self.words
        return 0

    def durations(self):
        if self.kind == "wait":
            return self.wait, self.wait
        one = 8 * SPI_BIT_NS * self.byte_count() + SPI_GAP_NS
        if self.kind == "poll":
            return one, one * self.poll_reads
        return one, one

    def advance(self, lo, hi):
        d_lo, d_hi = self.durations()
        return lo + d_lo, hi + d_hi

    def text(self):
        if self.kind == "w":
            return "spi w %04x %s" % (self.address, " ".join("%08x" % v for v in self.values))
        if self.kind in ("r", "poll"):
            return "spi %s %04x %08x %08x" % (self.kind, self.address, self.values[0], self.mask)
        if self.kind == "ralt":
            alts = " ".join("".join("%08x" % v for v in alt) for alt in self.alternatives)
            return "spi ralt %04x %d %s" % (self.address, self.words, alts)
        return "spi wait %d" % int(self.wait)


class DrainRecord(SpiRecord):
    """Punted frames drained until `until` and then until none waits. The
    generator gives the longest SPI time the drained frames can take, and
    the punt evaluation checks it."""

    def __init__(self, until, budget):
        super().__init__("drain")
        self.until = float(until)
        self.budget = float(budget)

    def advance(self, lo, hi):
        return (max(lo, self.until) + punt_model.STATUS_NS,
                max(hi, self.until) + self.budget + 2 * punt_model.STATUS_NS)

    def text(self):
        return "spi drain %d" % int(self.until)


class IrqRecord(SpiRecord):
    def __init__(self, level):
        super().__init__("irq")
        self.level = level

    def advance(self, lo, hi):
        return lo, hi

    def text(self):
        return "spi irq %d" % self.level


@dataclass
class FrameSpec:
    port: int
    data: bytes
    gap: int
    flags: tuple
    start: float = 0.0
    end: float = 0.0
    rx: set = field(default_factory=set)
    ctx: set = field(default_factory=set)
    results: list = field(default_factory=list)
    egress: dict = field(default_factory=dict)
    tx_maybe: set = field(default_factory=set)
    writes: dict = field(default_factory=dict)
    punt_classes: list = field(default_factory=list)
    punt_reasons: set = field(default_factory=set)
    punt_enables: set = field(default_factory=set)
    punt: object = None

    def rx_status(self):
        if "badfcs" in self.flags:
            return reg.RX_FCS
        if any(f.startswith("rxer=") for f in self.flags):
            return reg.RX_ERROR
        if len(self.data) < reg.MIN_FRAME:
            return reg.RX_RUNT
        if len(self.data) > reg.MAX_FRAME:
            return reg.RX_OVERSIZE
        return reg.RX_GOOD

    def rx_faults(self):
        """Every bit that the MAC sets in the frame's status entry. The fault
        bits are independent, so a runt with a bad FCS counts as both."""
        faults = set()
        if "badfcs" in self.flags:
            faults.add(reg.RX_FCS)
        if any(f.startswith("rxer=") for f in self.flags):
            faults.add(reg.RX_ERROR)
        if len(self.data) < reg.MIN_FRAME:
            faults.add(reg.RX_RUNT)
        if len(self.data) > reg.MAX_FRAME:
            faults.add(reg.RX_OVERSIZE)
        return faults or {reg.RX_GOOD}

    def rx_counted(self):
        """Port counters that each receive outcome adds to. An outcome of
        None is a frame that no port counter sees."""
        status = self.rx_status()
        return [set() if outcome is None else self.rx_faults() if outcome == status else {outcome}
                for outcome in self.rx]

    def text(self):
        flags = ",".join(self.flags) if self.flags else "-"
        return "frame %d %d %s %s" % (self.port, self.gap, flags, self.data.hex())


def last_bit_ns(word):
    """Rising SCK edge of the last bit of data word `word` of a write."""
    return (24 + 32 * word + 31) * SPI_BIT_NS + SPI_BIT_NS / 2


def wire_ns(length):
    return (max(length, reg.MIN_FRAME) + 24) * BYTE_NS


class Phase:
    def __init__(self, case, name):
        self.case = case
        self.name = name
        self.spi = []
        self.frames = {p: [] for p in range(8)}
        self.events = []
        self.effects = []
        self.order = []
        self.latency_ns = None
        # limits of single source ports that replace latency_ns for their frames
        self.latency_sources = {}
        self.mdio_checks = []
        self.core_settle_ns = CORE_SETTLE_NS
        self.rates = []
        self.bounds = []
        # egress ports that the phase loads beyond line rate on purpose
        self.overloaded = set()
        self.injections = []
        self.counter_balances = []

    # stimulus
    def spi_record(self, record):
        self.spi.append(record)
        return record

    def write(self, address, *values, effect=None):
        record = self.spi_record(SpiRecord("w", address, values))
        if effect is not None:
            record.effect = effect
            self.effects.append(record)
        return record

    def read(self, address, value, mask=0xFFFFFFFF):
        return self.spi_record(SpiRecord("r", address, [value], mask))

    def poll(self, address, value, mask, reads=4):
        return self.spi_record(SpiRecord("poll", address, [value], mask, poll_reads=reads))

    def read_alternatives(self, address, words, alternatives):
        return self.spi_record(SpiRecord("ralt", address, alternatives=alternatives, words=words))

    def wait(self, ns):
        return self.spi_record(SpiRecord("wait", wait=ns))

    def drain(self, until, budget):
        return self.spi_record(DrainRecord(until, budget))

    def irq(self, level):
        return self.spi_record(IrqRecord(level))

    def inject(self, port, frame, command):
        """A frame that `command`, an INJECT_CMD write, sends on `port`."""
        self.injections.append((port, bytes(frame), command))

    def inject_window(self, command):
        lo = command.start_lo + last_bit_ns(0)
        return lo, command.start_hi + last_bit_ns(0) + CONFIG_NS + LATE_NS

    def balance(self, *addresses):
        self.counter_balances.append(tuple(addresses))

    def frame(self, port, data, gap=0, flags=()):
        spec = FrameSpec(port, bytes(data), gap, tuple(flags))
        self.frames[port].append(spec)
        self.order.append(spec)
        return spec

    def event(self, ns, kind, arg=None):
        self.events.append((float(ns), kind, arg))

    def latency(self, ns, sources=None):
        """Longest time from a frame's last byte to its first egress byte
        allowed for frames whose egress port is idle, and for the source
        ports in `sources` their own limits."""
        self.latency_ns = int(ns)
        self.latency_sources = {port: int(limit) for port, limit in (sources or {}).items()}

    def latency_text(self):
        sources = "".join(" %d=%d" % item for item in sorted(self.latency_sources.items()))
        return "latency %d%s" % (self.latency_ns, sources)

    def mdio_check(self, side, phy, register, value):
        self.mdio_checks.append((side, phy, register, value))

    def rate(self, port, start_ns, end_ns, low_pps, high_pps):
        """Frame rate of an egress port over a window of the phase."""
        self.rates.append((port, int(start_ns), int(end_ns), math.floor(low_pps), math.ceil(high_pps)))

    def bound(self, address, low, high):
        """A counter range of this phase that is tighter than the model's own."""
        self.bounds.append((address, int(low), int(high)))

    # timing
    def byte_ns(self, port):
        return BYTE_NS / (1.0 + self.case.ppm[port] * 1e-6)

    def stream_end(self, port):
        """Time at which the port's stream has sent its last FCS byte."""
        self.place_frames(port)
        frames = self.frames[port]
        return frames[-1].end if frames else 0.0

    def clock_stops(self, port):
        stops = []
        stopped = None
        for ns, kind, arg in sorted(self.events, key=lambda e: e[0]):
            if kind == "clock" and arg[0] == port:
                if arg[1] == "stop" and stopped is None:
                    stopped = ns
                elif arg[1] == "run" and stopped is not None:
                    stops.append((stopped, ns))
                    stopped = None
        if stopped is not None:
            stops.append((stopped, math.inf))
        return stops

    def active_to_real(self, port, active):
        real = active
        for stop, run in self.clock_stops(port):
            if real >= stop:
                real += run - stop
        return real

    def place_frames(self, port):
        byte = self.byte_ns(port)
        active = 0.0
        for i, spec in enumerate(self.frames[port]):
            active += ((12 if i else 0) + spec.gap) * byte
            spec.start = self.active_to_real(port, active)
            active += (8 + len(spec.data) + 4) * byte
            spec.end = self.active_to_real(port, active)

    def place_spi(self):
        lo = hi = 0.0
        for record in self.spi:
            record.start_lo, record.start_hi = lo, hi
            lo, hi = record.advance(lo, hi)
            record.end_lo, record.end_hi = lo, hi

    def effect_window(self, record):
        effect = record.effect
        lo = record.start_lo + last_bit_ns(effect.word)
        if effect.closes is not None:
            hi = effect.closes.end_hi
        else:
            hi = record.start_hi + last_bit_ns(effect.word) + CONFIG_NS
        return lo, hi * LATE_SCALE + LATE_NS

    def spi_end(self):
        self.place_spi()
        return self.spi[-1].end_hi if self.spi else 0.0


class Case:
    def __init__(self, name, variant, description, seed):
        self.name = name
        self.variant = variant
        self.description = description
        self.seed = seed
        self.ppm = [0] * 8
        self.phases = []
        self.state = State(Config(variant), TableView())
        self.counters = {}
        self.reported = {}
        self.sequence = 0
        self.latency_ns = None
        self.latency_sources = {}
        self.punt = punt_model.PuntState()
        # cases of the exception path list the punt counters too
        self.exception = False

    def phase(self, name):
        phase = Phase(self, name)
        phase.latency_ns = self.latency_ns
        phase.latency_sources = dict(self.latency_sources)
        self.phases.append(phase)
        return phase

    def next_tag(self, port):
        self.sequence += 1
        return bytes([0xA5, len(self.phases) & 0xFF, port]) + self.sequence.to_bytes(3, "big")

    # evaluation
    def evaluate(self, phase):
        for port in range(8):
            phase.place_frames(port)
        phase.place_spi()

        versions = [[self.state]]
        windows = []
        uncertain = set()
        for record in phase.effects:
            effect = record.effect
            current = versions[-1]
            new = [effect.apply(s) for s in current]
            if effect.optional:
                new = new + current
                uncertain |= effect.addresses
            elif uncertain and effect.addresses is not None and uncertain <= effect.addresses:
                # a definite rewrite of every word an interrupted command touched
                new = new[:1]
                uncertain = set()
            versions.append(new)
            windows.append(phase.effect_window(record))
        his = [w[1] for w in windows]
        los = [w[0] for w in windows]

        for spec in phase.order:
            self.evaluate_frame(phase, spec, versions, los, his)

        phase.releases = self.receive_releases(phase)
        self.apply_events(phase)
        self.apply_releases(phase)
        self.apply_ring_bound(phase)
        phase.punt_versions, phase.punt_windows = versions, windows
        punt_model.evaluate(self, phase)

        final = versions[-1]
        if len(final) != 1:
            raise ValueError("phase %s ends with an undecided table state" % phase.name)
        self.state = State(final[0].config, final[0].table.flatten())

    def evaluate_frame(self, phase, spec, versions, los, his):
        status = spec.rx_status()
        spec.rx = {status}
        lookup_end = spec.end + COMMIT_NS
        first = sum(1 for hi in his if hi < spec.start)
        last = sum(1 for lo in los if lo <= lookup_end)
        results = {}
        configs = {}
        for i in range(first, last + 1):
            for j in range(i, last + 1):
                for early in versions[i]:
                    for late in versions[j]:
                        key = (id(early), id(late))
                        if key in results:
                            continue
                        configs[key] = early.config
                        try:
                            results[key] = process(early.config, spec.port, spec.data,
                                                   early.table, late.table)
                        except (IndexError, UnknownWord):
                            if status == reg.RX_GOOD:
                                raise
                            results[key] = None
        unique = []
        for result in results.values():
            if result is not None and result not in unique:
                unique.append(result)
        spec.results = unique

        # the class enables are sampled at the parser-slot drop
        if status == reg.RX_GOOD:
            spec.punt_classes = [punt_class(configs[key], spec.port, spec.data, result.reason)
                                 for key, result in results.items()]
            spec.punt_reasons = {result.reason for result in unique}
            first_drop = sum(1 for hi in his if hi < spec.end)
            last_drop = sum(1 for lo in los if lo <= lookup_end)
            spec.punt_enables = {state.config.punt_enable for i in range(first_drop, last_drop + 1)
                                 for state in versions[i]}

        if status != reg.RX_GOOD:
            spec.ctx = {reg.RX_BAD}
        else:
            spec.ctx = {r.reason for r in unique}
        for result in unique:
            if result.reason == reg.FORWARDED:
                words = math.ceil(len(result.frame) / 4)
                spec.writes[result.port] = max(spec.writes.get(result.port, 0), words)
                if status == reg.RX_GOOD:
                    spec.egress.setdefault(result.port, [])
                    if result.frame not in spec.egress[result.port]:
                        spec.egress[result.port].append(result.frame)
            elif result.reason == reg.SHORT_FRAME:
                words = math.ceil(len(spec.data) / 4)
                spec.writes[result.port] = max(spec.writes.get(result.port, 0), words)
            elif result.reason == reg.MTU_EXCEEDED:
                words = math.ceil(len(result.frame) / 4)
                spec.writes[result.port] = max(spec.writes.get(result.port, 0), words)
        if status == reg.RX_GOOD and len(spec.egress) > 1:
            spec.tx_maybe.update(spec.egress)
        if spec.ctx != {reg.FORWARDED}:
            spec.tx_maybe.update(spec.egress)

    def lost(self, spec, reasons):
        """A frame flushed from the receive FIFO, or never let in, is counted
        by no port counter. Only the reasons given can take its context event."""
        spec.ctx |= set(reasons)
        spec.rx.add(None)
        spec.tx_maybe.update(spec.egress)

    def cut(self, spec, ns):
        """A frame on the wire from before a port reset until after the port
        has rejoined. Its tail is not let in, so it is never sent and only
        its context can count it."""
        spec.rx = {None}
        spec.ctx = {reg.RX_BAD} if spec.start + RX_OPEN_NS < ns else {reg.RX_BAD, None}
        spec.egress = {}
        spec.tx_maybe = set()

    def apply_events(self, phase):
        for ns, kind, arg in phase.events:
            if kind == "reset" and arg == "full":
                raise ValueError("the model does not place frames around a full reset")
            if kind == "read":
                if arg[1] == "stop":
                    self.apply_read_stop(phase, ns, arg[0])
                continue
            for spec in phase.order:
                if kind == "reset" and arg == "core":
                    latest = spec.end + COMMIT_NS + 3 * wire_ns(reg.MAX_FRAME)
                    if spec.start < ns + phase.core_settle_ns and latest > ns:
                        self.lost(spec, (None, reg.RX_BAD, reg.RING_FULL, reg.LOOKUP_ABORTED))
                elif kind == "reset" and arg == "sram":
                    if spec.start < ns + SRAM_SETTLE_NS and spec.end + COMMIT_NS > ns:
                        if spec.ctx & {reg.FORWARDED, reg.LABEL_INVALID, reg.NH_INVALID, reg.WRONG_SIDE,
                                       reg.POP_EMPTY, reg.SHORT_FRAME}:
                            spec.ctx.add(reg.LOOKUP_ABORTED)
                            spec.tx_maybe.update(spec.egress)
                elif kind == "reset" and isinstance(arg, tuple) and arg[0] == "port":
                    # committed frames stay in the rings and are sent
                    if spec.port != arg[1]:
                        continue
                    if spec.start < ns and spec.end > ns + RX_RESET_NS:
                        self.cut(spec, ns)
                    elif spec.start < ns + RX_RESET_NS and spec.end + COMMIT_NS > ns:
                        self.lost(spec, (None, reg.RX_BAD))
                elif kind == "clock" and arg[1] == "stop":
                    port = arg[0]
                    runs = [e[0] for e in phase.events
                            if e[1] == "clock" and e[2] == (port, "run") and e[0] > ns]
                    run = min(runs) if runs else math.inf
                    if (spec.port == port and spec.start < run + CLOCK_HOLD_NS
                            and spec.end + CLOCK_DETECT_NS > ns):
                        self.lost(spec, (None, reg.RX_BAD))

    def receive_releases(self, phase):
        """Every release of a receive reset in the phase's events, as the port
        and the earliest and latest time of the release."""
        releases = []
        for ns, kind, arg in phase.events:
            if kind == "reset" and arg == "core":
                latest = ns + self.drain_ns(phase) + RELEASE_SLACK_NS
                releases += [(port, ns, latest) for port in range(8)]
            elif kind == "reset" and isinstance(arg, tuple) and arg[0] == "port":
                releases.append((arg[1], ns, ns + RELEASE_SLACK_NS))
            elif kind == "clock" and arg[1] == "run":
                releases.append((arg[0], ns + REJOIN_NS, ns + REJOIN_NS + RELEASE_SLACK_NS))
        return releases

    @staticmethod
    def drain_ns(phase):
        """Longest time a TX MAC can still be busy after a core soft reset
        request, one frame of the phase with preamble, FCS and gap."""
        lengths = [len(frame) for spec in phase.order for frames in spec.egress.values() for frame in frames]
        lengths += [len(frame) for _, frame, _ in phase.injections]
        return wire_ns(max(lengths, default=0))

    def apply_releases(self, phase):
        """A frame whose RX_DV is high at a receive release stays blocked. If
        its SFD comes after the release, it counts one FIFO overflow with no
        data and reaches no context. The MAC looks at RX_DV three RXC edges
        after the pins, so the release counts the frame from 3 to 8 byte times
        after its first preamble byte, and we allow one byte time either way.
        Only one frame of a port can be in that place, so each release counts
        at most one overflow."""
        phase.release_overflows = []
        for port, lo, hi in phase.releases:
            byte = phase.byte_ns(port)
            candidates = [spec for spec in phase.frames[port] if "sync" not in spec.flags
                          and spec.start + 2 * byte <= hi and spec.start + 9 * byte >= lo]
            if not candidates:
                continue
            certain = len(candidates) == 1 and candidates[0].start + 4 * byte <= lo \
                and hi <= candidates[0].start + 7 * byte
            for spec in candidates:
                if certain:
                    spec.rx, spec.ctx = {None}, {None}
                    spec.egress, spec.tx_maybe, spec.writes = {}, set(), {}
                else:
                    self.lost(spec, (None,))
            phase.release_overflows.append((port, certain))

    def apply_read_stop(self, phase, stop, port):
        """Frames of a port whose receive FIFO the core does not read from
        stop until the matching run. The FIFO is empty at the stop and fills
        with data words, one status entry ending each whole frame. A frame that
        finds the FIFO full, or starts while the status entry before it waits
        for room, counts as an overflow."""
        runs = [e[0] for e in phase.events if e[1] == "read" and e[2] == (port, "run") and e[0] > stop]
        if not runs:
            raise ValueError("read stop on port %d without a run" % port)
        run = min(runs)
        used, waiting = 0, False
        for spec in phase.frames[port]:
            if spec.end + COMMIT_NS <= stop or spec.start >= run + READ_DRAIN_NS:
                continue
            if spec.start < stop or spec.end > run or spec.rx_status() != reg.RX_GOOD:
                raise ValueError("the model places only whole good frames inside a read stop")
            words = math.ceil(len(spec.data) / 4)
            if not waiting and used + words <= RX_FIFO_ENTRIES:
                waiting = used + words == RX_FIFO_ENTRIES
                used = min(used + words + 1, RX_FIFO_ENTRIES)
                continue
            if waiting or used == RX_FIFO_ENTRIES:
                spec.ctx = {None}
                spec.writes = {}
            else:
                spec.ctx = {reg.RX_BAD}
            spec.rx = {reg.RX_OVERFLOW}
            spec.egress = {}
            spec.tx_maybe = set()
            used, waiting = RX_FIFO_ENTRIES, True

    def apply_ring_bound(self, phase):
        for egress in range(8):
            writers = []
            for spec in phase.order:
                if egress in spec.writes:
                    served = egress in spec.egress
                    length = max((len(f) for f in spec.egress.get(egress, [])), default=0)
                    writers.append(Writer(spec, spec.port % 4, spec.writes[egress], spec.start,
                                          spec.end, spec.end + COMMIT_NS,
                                          wire_ns(length) if served else 0.0, served))
            # injected frames are a fifth source of the port's round-robin
            for port, frame, command in phase.injections:
                if port == egress:
                    lo, hi = phase.inject_window(command)
                    writers.append(Writer(None, INJECT_RING, math.ceil(len(frame) / 4), lo, lo, hi,
                                          wire_ns(len(frame)), True))
            # Every frame into an overloaded port may meet a full ring, and the
            # bound would take quadratic time there.
            full = writers if egress in phase.overloaded else ring_bound(writers)
            for writer in full:
                if writer.served and writer.spec is not None:
                    writer.spec.ctx.add(reg.RING_FULL)
                    writer.spec.tx_maybe.add(egress)

    # counters
    def add_counts(self, phase):
        for spec in phase.order:
            context = reg.context_index(spec.port)
            for k in range(16):
                self.bump(reg.context_counter(context, k), spec.ctx == {k}, k in spec.ctx)
            if spec.punt is not None:
                self.bump(reg.punt_counter(context, reg.PUNTED), *spec.punt.punted)
                self.bump(reg.punt_counter(context, reg.PUNT_REFUSED), *spec.punt.refused)
            counted = spec.rx_counted()
            for k in range(6):
                self.bump(reg.port_counter(spec.port, k), bool(counted) and all(k in bits for bits in counted),
                          any(k in bits for bits in counted))
            for port, frames in spec.egress.items():
                certain = port not in spec.tx_maybe
                self.bump(reg.port_counter(port, reg.TX_FRAMES), certain, True)
                shortest = min(len(f) for f in frames) + 4
                longest = max(len(f) for f in frames) + 4
                self.bump(reg.port_counter(port, reg.TX_BYTES), certain, True, shortest, longest)
        for port, certain in getattr(phase, "release_overflows", ()):
            self.bump(reg.port_counter(port, reg.RX_OVERFLOW), certain, True)
        for context, (low, high) in sorted(getattr(phase, "punt_flushed", {}).items()):
            self.bump(reg.punt_counter(context, reg.PUNT_FLUSHED), True, True, low, high)
        for port, frame, command in phase.injections:
            self.bump(reg.port_counter(port, reg.TX_FRAMES), True, True)
            self.bump(reg.port_counter(port, reg.TX_BYTES), True, True, max(len(frame), reg.MIN_FRAME) + 4,
                      max(len(frame), reg.MIN_FRAME) + 4)

    def bump(self, address, certain, possible, low=1, high=1):
        low_count, high_count = self.counters.get(address, (0, 0))
        if certain:
            low_count += low
        if possible:
            high_count += high
        self.counters[address] = (low_count, high_count)

    def all_counters(self):
        addresses = []
        for port in range(8):
            addresses += [reg.port_counter(port, k) for k in range(8)]
        for context in range(8):
            addresses += [reg.context_counter(context, k) for k in range(16)]
        if self.exception:
            for context in range(8):
                addresses += [reg.punt_counter(context, k) for k in range(3)]
        return addresses

    # output
    def render(self):
        lines = ["# Generated by model/gencases.py from the gateway reference model. Do not edit.",
                 "# %s: %s" % (self.name, self.description),
                 "# seed %d" % self.seed,
                 "variant %s" % reg.VARIANT_NAMES[self.variant]]
        lines += ["ppm %d %d" % (port, self.ppm[port]) for port in range(8)]
        for index, phase in enumerate(self.phases):
            self.evaluate(phase)
            self.add_counts(phase)
            lines.append("phase %s" % phase.name)
            if phase.latency_ns is not None:
                lines.append(phase.latency_text())
            elif phase.latency_sources:
                raise ValueError("phase %s has source latency limits without its own" % phase.name)
            lines += [record.text() for record in phase.spi]
            for ns, kind, arg in sorted(phase.events, key=lambda e: e[0]):
                if kind == "reset":
                    what = "port %d" % arg[1] if isinstance(arg, tuple) else arg
                    lines.append("event %d reset %s" % (int(ns), what))
                elif kind == "read":
                    lines.append("event %d read %d %s" % (int(ns), arg[0], arg[1]))
                else:
                    lines.append("event %d clock %d %s" % (int(ns), arg[0], arg[1]))
            for port in range(8):
                lines += [spec.text() for spec in phase.frames[port]]
            lines += self.egress_lines(phase)
            lines += self.punt_lines(phase)
            lines += ["injected %d %s" % (port, pad_frame(frame).hex()) for port, frame, _ in phase.injections]
            lines += ["mdio %d %d %d %04x" % check for check in phase.mdio_checks]
            last = index == len(self.phases) - 1
            for address in self.all_counters():
                value = self.counters.get(address, (0, 0))
                if last or self.reported.get(address, (0, 0)) != value:
                    lines.append("count %04x %d %d" % (address, value[0], value[1]))
                    self.reported[address] = value
            lines += ["count %04x %d %d" % bound for bound in phase.bounds]
            lines += ["balance " + " ".join("%04x" % a for a in balance) for balance in phase.counter_balances]
            lines += ["rate %d %d %d %d %d" % rate for rate in phase.rates]
        return "\n".join(lines) + "\n"

    def egress_lines(self, phase):
        index = {}
        for port in range(8):
            for position, spec in enumerate(phase.frames[port]):
                index[id(spec)] = position
        lines = []
        for spec in phase.order:
            for port in sorted(spec.egress):
                kind = "maybe" if port in spec.tx_maybe else "expect"
                alts = " ".join(f.hex() for f in spec.egress[port])
                lines.append("%s %d %d %d %s" % (kind, port, spec.port, index[id(spec)], alts))
        return lines

    def punt_lines(self, phase):
        lines = []
        for port in range(8):
            for position, spec in enumerate(phase.frames[port]):
                punt = spec.punt
                if punt is not None and punt.mode is not None:
                    lines.append("punt %d %d %s %d %s %s" % (port, position, reg.CLASS_NAMES[punt.punt_class],
                                                             punt.length, punt.mode, punt.copy.hex()))
        return lines

    def frame_count(self):
        return sum(len(p.order) for p in self.phases)


@dataclass
class Writer:
    spec: FrameSpec
    ring: int
    words: int
    start: float
    commit_lo: float
    commit_hi: float
    wire: float
    served: bool
    finish: float = 0.0


INJECT_RING = 4
SOURCES = 5


def pad_frame(frame):
    return bytes(frame) + bytes(max(0, reg.MIN_FRAME - len(frame)))


def ring_bound(writers):
    """Writers whose ring could be full while they are written."""
    served = sorted((w for w in writers if w.served), key=lambda w: w.commit_hi)
    for w in writers:
        w.finish = w.commit_hi
    previous = {}
    pending = {ring: [] for ring in range(SOURCES)}
    # An injected frame is one frame, so once a ring's chain of finishes has
    # waited for it, the later frames of that ring do not wait for it again.
    charged = {ring: set() for ring in range(SOURCES)}
    for index, writer in enumerate(served):
        for ring in range(SOURCES):
            pending[ring] = [g for g in pending[ring] if g.finish > writer.commit_hi]
        start = max(writer.commit_hi, previous.get(writer.ring, 0.0))
        horizon = writer.wire
        while True:
            longest = {ring: 0.0 for ring in range(SOURCES) if ring != writer.ring}
            inject = None
            ahead = [g for g in pending_ahead(pending, longest, start)]
            for g in served[index + 1:]:
                if g.commit_lo > start + horizon:
                    break
                if g.ring != writer.ring:
                    ahead.append(g)
            for g in ahead:
                if g.ring == INJECT_RING and id(g) in charged[writer.ring]:
                    continue
                if g.wire > longest[g.ring]:
                    longest[g.ring] = g.wire
                    if g.ring == INJECT_RING:
                        inject = g
            finish = start + sum(longest.values()) + writer.wire
            if finish - start <= horizon:
                break
            horizon = finish - start
        if inject is not None:
            charged[writer.ring].add(id(inject))
        writer.finish = finish
        previous[writer.ring] = finish
        pending[writer.ring].append(writer)

    full = []
    by_ring = {}
    for w in writers:
        by_ring.setdefault(w.ring, []).append(w)
    for ring_writers in by_ring.values():
        ring_writers.sort(key=lambda w: w.start)
        starts = [w.start for w in ring_writers]
        span = max(w.finish - w.start for w in ring_writers)
        for w in ring_writers:
            top = bisect_right(starts, w.commit_hi)
            others = []
            for g in reversed(ring_writers[:top]):
                if g.start < w.start - span:
                    break
                if g is not w and g.finish > w.start:
                    others.append(g)
            times = [w.start] + [g.start for g in others if g.start > w.start]
            for t in times:
                words = w.words + sum(occupancy(g, t) for g in others if g.start <= t < g.finish)
                if words > reg.RING_WORDS:
                    full.append(w)
                    break
    return full


def pending_ahead(pending, rings, start):
    return [g for ring in rings for g in pending[ring] if g.finish > start]


def occupancy(writer, t):
    """Words a writer can still hold at t. A served frame that must be off the
    wire by its finish cannot have more unsent words than the wire can carry
    in the time left."""
    if not writer.served:
        return writer.words
    return min(writer.words, math.ceil((writer.finish - t) / (4 * BYTE_NS)) + 1)
