"""Resets raised as the product raises them, by a SOFT_RESET write, RESET_N or
a PLL lock loss, with an SPI transaction and frames started at the reset end."""

from . import registers as reg
from .case import (CLOCK_HOLD_NS, COMMIT_NS, RELEASE_SLACK_NS, REJOIN_NS, Case, Effect, Phase, SpiRecord,
                   State, last_bit_ns, wire_ns)
from .gateway import Config

SOFT_BITS = {"core": 0x1, "sram": 0x2, "reg": 0x4}

# A SOFT_RESET write reaches its domain within REQUEST_NS of its last bit, and
# the domain is normal again within the time of the specification's reset table.
REQUEST_NS = 1000.0
SOFT_END_NS = {"core": 25000.0, "sram": 5000.0, "reg": 1000.0, "port": 5000.0}

# RESET_N low or lock lost for PIN_NS, as the testbench holds them, and the
# register domain out of reset within RELEASE_NS of the release. A receive
# port rejoins once its clock has run for 16,384 core cycles after it.
PIN_NS = 1000.0
RELEASE_NS = 1000.0

# A write before spi sync leaves out the usual 200 ns after CS_N rises.
SYNC_TAIL_NS = 200.0


class SyncRecord(SpiRecord):
    """The SPI stream waits for the end of the phase's reset."""

    def __init__(self, reset, port=None):
        super().__init__("sync")
        self.reset = reset
        self.port = port

    def durations(self):
        return 0.0, 0.0

    def text(self):
        return "spi sync %s" % ("port %d" % self.port if self.reset == "port" else self.reset)


class ResetPhase(Phase):
    def __init__(self, case, name):
        super().__init__(case, name)
        self.requests = []
        self.pins = []
        self.sync = None

    def soft_reset(self, kind, port=None):
        bits = (0x100 << port) if kind == "port" else SOFT_BITS[kind]
        record = self.write(reg.SOFT_RESET, bits)
        self.requests.append((record, kind, port))
        return record

    def pin_reset(self, ns, kind):
        self.event(ns, "reset", kind)
        self.pins.append(float(ns))

    def sync_spi(self, kind, port=None):
        if self.sync is not None:
            raise ValueError("phase %s has a second spi sync" % self.name)
        record = self.spi_record(SyncRecord(kind, port))
        if kind in ("full", "pll"):
            variant = self.case.variant
            record.effect = Effect(lambda state: State(Config(variant), state.table))
            self.effects.append(record)
        self.sync = record
        return record

    # timing
    def request_window(self):
        if self.pins:
            return self.pins[0], self.pins[0]
        record = self.requests[0][0]
        return record.start_lo + last_bit_ns(0), record.start_hi + last_bit_ns(0) + REQUEST_NS

    def end_window(self, frame=False):
        """Earliest and latest end of the phase's reset, for the SPI stream or
        for a receive port."""
        lo, hi = self.request_window()
        kind = self.sync.reset
        if kind in ("full", "pll"):
            release = lo + PIN_NS
            if frame:
                return release + REJOIN_NS, release + CLOCK_HOLD_NS
            return release, release + RELEASE_NS
        return lo, hi + SOFT_END_NS[kind]

    def place_spi(self):
        lo = hi = 0.0
        for index, record in enumerate(self.spi):
            record.start_lo, record.start_hi = lo, hi
            if isinstance(record, SyncRecord):
                # The testbench fails a reset that ends before the stream
                # gets here, which a pin reset must not allow for.
                end_lo, end_hi = self.end_window()
                if self.pins and hi > end_lo:
                    raise ValueError("phase %s: the SPI stream reaches spi sync after the reset may have ended"
                                     % self.name)
                lo, hi = max(lo, end_lo), max(hi, end_hi)
            elif record.kind in ("drain", "irq"):
                lo, hi = record.advance(lo, hi)
            else:
                d_lo, d_hi = record.durations()
                following = self.spi[index + 1] if index + 1 < len(self.spi) else None
                if record.kind == "w" and isinstance(following, SyncRecord):
                    d_lo -= SYNC_TAIL_NS
                    d_hi -= SYNC_TAIL_NS
                lo += d_lo
                hi += d_hi
            record.end_lo, record.end_hi = lo, hi

    def effect_window(self, record):
        if isinstance(record, SyncRecord):
            return self.pins[0], self.pins[0] + PIN_NS
        return super().effect_window(record)

    def place_frames(self, port):
        super().place_frames(port)
        frames = self.frames[port]
        for i, spec in enumerate(frames):
            if "sync" not in spec.flags:
                continue
            if self.sync is None or i != len(frames) - 1:
                raise ValueError("phase %s: a sync frame is the last frame of its port after spi sync" % self.name)
            self.place_spi()
            lo, hi = self.end_window(frame=True)
            byte = self.byte_ns(port)
            if i and frames[i - 1].end + 12 * byte > lo:
                raise ValueError("phase %s: port %d may still be sending at the reset end" % (self.name, port))
            # one byte time more for the falling RXC edge the PHY waits for
            spec.start = lo
            spec.end = hi + (8 + len(spec.data) + 4 + 1) * byte


class ResetCase(Case):
    def phase(self, name):
        phase = ResetPhase(self, name)
        phase.latency_ns = self.latency_ns
        self.phases.append(phase)
        return phase

    def apply_events(self, phase):
        # A frame held for the end of a receive reset starts after the port
        # has rejoined, so it keeps the outcome it has without the reset.
        rejoining = [spec for spec in phase.order if self.rejoins(phase, spec)]
        kept = [(set(spec.rx), set(spec.ctx), {p: list(f) for p, f in spec.egress.items()},
                 set(spec.tx_maybe)) for spec in rejoining]
        self.apply_reset_events(phase)
        for spec, (rx, ctx, egress, tx_maybe) in zip(rejoining, kept):
            spec.rx, spec.ctx, spec.egress, spec.tx_maybe = rx, ctx, egress, tx_maybe

    def receive_releases(self, phase):
        # A SOFT_RESET write takes effect anywhere in its request window, and
        # after a pin reset every port rejoins on its own clock.
        events = phase.events
        phase.events = [e for e in events if not (e[1] == "reset" and e[2] in ("full", "pll"))]
        try:
            releases = super().receive_releases(phase)
        finally:
            phase.events = events
        if phase.requests:
            lo, hi = phase.request_window()
            for record, kind, port in phase.requests:
                if kind == "core":
                    releases += [(p, lo, hi + self.drain_ns(phase) + RELEASE_SLACK_NS) for p in range(8)]
                elif kind == "port":
                    releases.append((port, lo, hi + RELEASE_SLACK_NS))
        for ns in phase.pins:
            rejoin = ns + PIN_NS + REJOIN_NS
            releases += [(p, rejoin, rejoin + RELEASE_NS + RELEASE_SLACK_NS) for p in range(8)]
        return releases

    @staticmethod
    def rejoins(phase, spec):
        if "sync" not in spec.flags or phase.sync is None:
            return False
        kind = phase.sync.reset
        return kind in ("core", "full", "pll") or (kind == "port" and spec.port == phase.sync.port)

    def apply_reset_events(self, phase):
        # A SOFT_RESET write acts as the event record of its reset at the
        # earliest and the latest time it can take effect.
        events = phase.events
        model = [e for e in events if not (e[1] == "reset" and e[2] in ("full", "pll"))]
        if phase.requests:
            lo, hi = phase.request_window()
            for record, kind, port in phase.requests:
                arg = ("port", port) if kind == "port" else kind
                model += [(lo, "reset", arg), (hi, "reset", arg)]
        # A frame held for the reset end starts after the request, whenever
        # in its window the request came.
        held = [spec for spec in phase.order if "sync" in spec.flags]
        starts = [spec.start for spec in held]
        if phase.requests:
            for spec in held:
                spec.start = max(spec.start, phase.request_window()[1])
        phase.events = model
        try:
            super().apply_events(phase)
        finally:
            phase.events = events
            for spec, start in zip(held, starts):
                spec.start = start
        for ns in phase.pins:
            self.apply_pin_reset(phase, ns)

    def apply_pin_reset(self, phase, ns):
        """Frames done before the reset are counted and then cleared. Frames
        from then until the ports rejoin may be cut, lost or counted."""
        rejoin = ns + PIN_NS + CLOCK_HOLD_NS
        for spec in phase.order:
            if spec.end + COMMIT_NS + 4 * wire_ns(reg.MAX_FRAME) < ns:
                spec.cleared = True
            elif spec.start < rejoin:
                self.lost(spec, (None,))

    def add_counts(self, phase):
        if not phase.pins:
            super().add_counts(phase)
            return
        self.counters = {}
        order = phase.order
        phase.order = [spec for spec in order if not getattr(spec, "cleared", False)]
        try:
            super().add_counts(phase)
        finally:
            phase.order = order
