"""Cases of the exception path: punt classes, floods, resets, inject and core MTU."""

import math

import gencases as base
import genrates
from gwmodel import control
from gwmodel import registers as reg
from gwmodel.case import BYTE_NS, CLOCK_HOLD_NS, COMMIT_NS, wire_ns
from gwmodel.frames import ethernet
from gwmodel.gateway import punt_copy, punt_words
from gwmodel.punt import DROP_NS, IRQ_NS, SPI_BYTE_NS, copy_word, drain_ns
from gwmodel.resetsync import PIN_NS

MPLS_PORTS = base.MPLS_PORTS
CORE_PORTS = base.CORE_PORTS
ALL_CLASSES = 0xF
FULL_BURST = 0xFFF
# a core reset is over within 25 us of its request, the poll allows for more
RESET_SETTLE_NS = 30000
# PUNT_STATUS fields that do not change with the sequence number
STATUS_FIELDS = reg.PUNT_WAITS | 0x07300000
# A PUNT_DATA word is read from the register bus at most this long before
# its first bit goes out on MISO.
PREFETCH_NS = 8000.0


def punt_case(name, variant, description, seed):
    case, net, rng, _ = base.setup_case(name, variant, description, seed)
    case.exception = True
    return case, net, rng


def status_word(port, punt_class, sequence=0):
    return reg.PUNT_WAITS | reg.context_index(port) << 24 | punt_class << 20 | sequence


def length_word(punt_class, frame):
    return len(punt_copy(punt_class, frame)) << 16 | len(frame)


def drain_all(phase, members, margin=1000):
    """Drain after the last frame of the phase. `members` are the frames that
    may be punted, whose SPI time bounds the drain."""
    until = max(phase.stream_end(port) for port in range(8)) + DROP_NS + margin
    budget = sum(drain_ns(len(punt_copy(k, spec.data))) for spec, k in members)
    return phase.drain(until, budget)


def load_buckets(case, name, bursts, rates, enables, irq=False):
    """Bucket registers and class enables, then a core soft reset that fills
    every bucket to its burst."""
    phase = case.phase(name)
    control.set_buckets(phase, bursts, rates)
    control.set_punt_control(phase, enables, irq)
    phase.read(reg.punt_bucket(3), control.bucket_word(bursts[3], rates[3]))
    at = phase.spi_end() + 5000
    phase.event(at, "reset", "core")
    phase.wait(at + RESET_SETTLE_NS - phase.spi_end())
    up = reg.STATUS_SRAM_UP | reg.STATUS_CORE_UP
    phase.poll(reg.STATUS, up, up, reads=8)
    return phase


def wait_until(phase, ns):
    if ns > phase.spi_end():
        phase.wait(ns - phase.spi_end())


# frames of the classes

def exception_frame(net, phase, port, gap, length=None, ttl=None, label=None, flags=()):
    """A frame dropped ttl_expired or reserved_label on either side."""
    if label is None:
        label = base.pick_label(net, port, pop=False)
    if length is None:
        length = net.rng.randrange(90, 160)
    depth = net.rng.randrange(1, 4)
    return base.either(net, phase, port, label=label, ttl=ttl, pop=False, depth=depth,
                       length=length, gap=gap, flags=flags)


def arp(net, phase, port, gap, reply=False, length=60, flags=()):
    return phase.frame(port, net.arp_frame(port, reply, length), gap, flags)


def local(net, phase, port, gap, bfd=False, length=98, flags=(), **faults):
    frame = net.bfd_frame(port, **faults) if bfd else net.icmp_echo(port, length, **faults)
    return phase.frame(port, frame, gap, flags)


# ci_punt

def case_punt(name, variant, seed):
    case, net, rng = punt_case(name, variant, "every punt class on both sides drained over SPI, classes "
                               "disabled, bad members, copy caps at their limits, the punt interrupt, "
                               "classes toggled under traffic, empty buckets", seed)

    phase = case.phase("reset_values")
    phase.read(reg.PUNT_CONTROL, 0)
    phase.read(reg.CORE_MTU, 0)
    phase.read_alternatives(reg.punt_bucket(0), 4, [[reg.BUCKET_RESET] * 4])
    phase.read(reg.PUNT_STATUS, 0, reg.PUNT_WAITS | 0xFFFF)
    phase.read(reg.PUNT_LENGTH, 0)
    phase.read(reg.INJECT_STATUS, 0)
    load_buckets(case, "buckets_full", [FULL_BURST] * 4, [0] * 4, 0)

    def every_class(phase, gap=300):
        """One frame of each class on every port that has it, each followed
        by an intact frame, and look-alikes that are no members."""
        members = []
        for port in range(8):
            core = port in CORE_PORTS
            members.append((arp(net, phase, port, gap, reply=port % 2 == 1), reg.ARP))
            base.intact(net, phase, port, gap)
            if core:
                members.append((local(net, phase, port, gap, bfd=port % 2 == 0), reg.LOCAL))
                base.intact(net, phase, port, gap)
            ttl = (0, 1)[port % 2]
            members.append((exception_frame(net, phase, port, gap, ttl=ttl), reg.TTL))
            members.append((exception_frame(net, phase, port, gap, label=(1, 13, 14, 7)[port % 4]),
                            reg.RESERVED))
            base.intact(net, phase, port, gap)
        return members

    def look_alikes(phase, gap=300):
        for port in range(8):
            # unicast ARP to another port's address
            frame = net.arp_frame(port, reply=True)
            frame = net.port_mac[(port + 1) % 8].to_bytes(6, "big") + frame[6:]
            phase.frame(port, frame, gap)
            if port in CORE_PORTS:
                local(net, phase, port, gap, ip_destination=net.local_ip ^ 0x100)
                local(net, phase, port, gap, bfd=True, bad_checksum=True)
                local(net, phase, port, gap, version=6)
            base.intact(net, phase, port, gap)

    def bad_members(phase, gap=300):
        """Members of every class with a bad FCS or RX_ER count rx_bad only."""
        for port in range(8):
            bad = ("badfcs",) if port % 2 else ("rxer=%d" % rng.randrange(20, 60),)
            arp(net, phase, port, gap, reply=port % 2 == 0, flags=bad)
            if port in CORE_PORTS:
                local(net, phase, port, gap, bfd=port % 2 == 1, flags=bad)
            exception_frame(net, phase, port, gap, ttl=1, flags=bad)
            exception_frame(net, phase, port, gap, label=14, flags=bad)
            base.intact(net, phase, port, gap)

    # every class disabled: nothing may be drained
    phase = case.phase("classes_off")
    every_class(phase)
    drain_all(phase, [])

    phase = case.phase("classes_on")
    control.set_punt_control(phase, ALL_CLASSES)
    for port in range(8):
        base.intact(net, phase, port, 2000)
    members = every_class(phase)
    look_alikes(phase)
    bad_members(phase)
    drain_all(phase, members)

    # Copy caps. Control copies of 1,000 bytes go to four contexts, so that
    # each part takes one.
    phase = case.phase("copy_caps")
    members = [(arp(net, phase, 0, 100, length=1000), reg.ARP),
               (arp(net, phase, 5, 100, reply=True, length=1001), reg.ARP),
               (local(net, phase, 6, 100, length=2000), reg.LOCAL),
               (local(net, phase, 7, 100, length=999), reg.LOCAL)]
    for port, length in ((1, 256), (2, 257), (4, 2000), (3, 255)):
        members.append((exception_frame(net, phase, port, 100, length=length, ttl=1), reg.TTL))
    members.append((exception_frame(net, phase, 4, 100, length=600, label=0), reg.RESERVED))
    drain_all(phase, members)

    # Interrupt. It rises with a waiting frame and falls after the last pop.
    phase = case.phase("interrupt_on")
    control.set_punt_control(phase, ALL_CLASSES, irq=True)
    phase.irq(1)
    first = arp(net, phase, 2, 2500)
    second = exception_frame(net, phase, 6, 2500, ttl=1)
    wait_until(phase, phase.stream_end(6) + DROP_NS + IRQ_NS + 1000)
    phase.irq(0)
    drain_all(phase, [(first, reg.ARP), (second, reg.TTL)])
    phase.wait(IRQ_NS)
    phase.irq(1)

    # with its enable clear a waiting frame leaves host_irq_n high
    phase = case.phase("interrupt_off")
    control.set_punt_control(phase, ALL_CLASSES)
    waiting = local(net, phase, 7, 2500, bfd=True)
    wait_until(phase, phase.stream_end(7) + DROP_NS + IRQ_NS + 1000)
    phase.irq(1)
    phase.read(reg.PUNT_STATUS, status_word(7, reg.LOCAL), STATUS_FIELDS)
    phase.read(reg.PUNT_LENGTH, length_word(reg.LOCAL, waiting.data))
    drain_all(phase, [(waiting, reg.LOCAL)])
    phase.wait(IRQ_NS)
    phase.irq(1)

    # Classes toggled under traffic. A frame whose drop may meet a write is
    # a may record, every other one is punted or not for certain.
    phase = case.phase("toggle")
    streams = ((0, reg.ARP), (3, reg.TTL), (5, reg.RESERVED), (7, reg.LOCAL))
    members = []
    for number in range(11):
        for port, punt_class in streams:
            gap = rng.randrange(700, 1100)
            if punt_class == reg.ARP:
                spec = arp(net, phase, port, gap, reply=number % 2 == 0)
            elif punt_class == reg.LOCAL:
                spec = local(net, phase, port, gap, bfd=number % 2 == 1)
            elif punt_class == reg.TTL:
                spec = exception_frame(net, phase, port, gap, ttl=number % 2, length=80)
            else:
                spec = exception_frame(net, phase, port, gap, label=rng.choice((0, 1, 13, 14)), length=80)
            members.append((spec, punt_class))
            base.intact(net, phase, port, 40)
    for enables in (0x0, 0xA, 0x5, 0x0, ALL_CLASSES):
        phase.wait(14000)
        control.set_punt_control(phase, enables)
    drain_all(phase, members)

    # Empty buckets: burst 40 words for arp takes two minimum frames, and 70
    # for ttl two 100-byte frames. The rate is zero, so nothing refills.
    load_buckets(case, "buckets_small", [40, 200, 70, 200], [0, 0, 0, 0], ALL_CLASSES)
    phase = case.phase("empty_buckets")
    members = []
    for number in range(5):
        members.append((arp(net, phase, 1, 300), reg.ARP))
        members.append((exception_frame(net, phase, 4, 300, ttl=1, length=100), reg.TTL))
        base.intact(net, phase, 1, 100)
        base.intact(net, phase, 4, 100)
    drain_all(phase, members)
    return case


# ci_puntflood

FLOOD_PORT = 5
FLOOD_NS = 250000
FLOOD_SETTLE_NS = 30000.0


def case_punt_flood(name, variant, seed):
    case, net, rng = punt_case(name, variant, "core port 5 flooded at line rate with 2,000-byte tunnel "
                               "frames of inner TTL 1 while ARP and BFD frames arrive on it, every ARP and "
                               "BFD frame punted, the flood counted, the other ports at line rate", seed)
    load_buckets(case, "flood_buckets", [1024, 1024, FULL_BURST, 256], [8, 8, 1023, 8],
                 (1 << reg.ARP) | (1 << reg.LOCAL) | (1 << reg.TTL))

    phase = case.phase("flood")
    phase.overloaded = set(CORE_PORTS)
    members = []
    control_frames = []
    number = 0
    while phase.stream_end(FLOOD_PORT) < FLOOD_NS:
        spec = exception_frame(net, phase, FLOOD_PORT, 0, length=reg.MAX_FRAME, ttl=1)
        members.append((spec, reg.TTL))
        number += 1
        if number % 2 == 0:
            if number % 4 == 0:
                control_frames.append((local(net, phase, FLOOD_PORT, 0, bfd=True), reg.LOCAL))
            else:
                control_frames.append((arp(net, phase, FLOOD_PORT, 0, reply=number % 8 == 2), reg.ARP))
    for port in range(8):
        if port != FLOOD_PORT:
            base.line_rate_stream(net, phase, port, (port + 4) % 8, reg.MIN_FRAME, FLOOD_NS)
    drain_all(phase, members + control_frames)

    before = base.evaluate_through(case, phase)
    for spec, punt_class in control_frames:
        if spec.punt is None or spec.punt.mode != "must":
            raise ValueError("a control frame of the flood is not surely punted")
    for port in range(8):
        if port == FLOOD_PORT:
            continue
        egress = (port + 4) % 8
        rate = base.expected_rate(case, phase.frames[port], egress)
        margin = base.RATE_JITTER_NS / (FLOOD_NS - FLOOD_SETTLE_NS)
        phase.rate(egress, FLOOD_SETTLE_NS, FLOOD_NS, rate * (1.0 - margin), rate * (1.0 + margin))
        if port in MPLS_PORTS:
            base.add_policy_drops(case, phase, port, egress, before)
        else:
            base.add_no_drops(case, phase, port, egress, before)
    # every frame of the flood port is a member, so the two counters add up to its good frames
    context = reg.context_index(FLOOD_PORT)
    phase.balance(reg.port_counter(FLOOD_PORT, reg.RX_GOOD), reg.punt_counter(context, reg.PUNTED),
                  reg.punt_counter(context, reg.PUNT_REFUSED))
    return case


# ci_puntreset

def stale_sequence(case, phase):
    """Sequence number at the start of `phase`, which must be known."""
    state, counters, punt = case.state, dict(case.counters), case.punt.copy()
    for earlier in case.phases[:case.phases.index(phase)]:
        case.evaluate(earlier)
        case.add_counts(earlier)
    sequence = list(case.punt.sequence)
    case.state, case.counters, case.punt = state, counters, punt
    if sequence[0] != sequence[1]:
        raise ValueError("the sequence number before phase %s is not known" % phase.name)
    return sequence[0] & 0xFFFF


def read_copy(phase, punt_class, frame):
    copy = punt_copy(punt_class, frame)
    words = math.ceil(len(copy) / 4)
    return phase.read_alternatives(reg.PUNT_DATA, words, [[copy_word(copy, k) for k in range(words)]])


def reset_sync_phase(case, name, at=40000):
    """A phase whose core soft reset is written at `at` and whose next SPI
    transaction starts at the reset end."""
    phase = case.phase(name)
    phase.wait(at - phase.spi_end())
    phase.soft_reset("core")
    phase.sync_spi("core")
    return phase


def after_reset(phase):
    phase.wait(RESET_SETTLE_NS)
    up = reg.STATUS_SRAM_UP | reg.STATUS_CORE_UP
    phase.poll(reg.STATUS, up, up, reads=8)


def busy_egress(net, phase, source, egress, gap=200):
    """An isolated 2,000-byte frame forwarded to `egress`. Returns the span in
    which it is surely on the egress wire: from 2 us after its last ingress
    byte to the end of its shortest wire time less the read-ahead."""
    spec = base.either(net, phase, source, egress=egress, length=reg.MAX_FRAME, pop=False, depth=1, gap=gap)
    # a decapsulated 2,000-byte frame leaves with at least 1,958 bytes
    shortest = reg.MAX_FRAME - 42
    phase.place_frames(source)
    return spec.end + 2000.0, spec.end + wire_ns(shortest) - 2000.0


def inject_frame(net, port, length, first=0x5A):
    """A frame for an inject slot, unlike any forwarded frame."""
    body = bytes([first]) + net.case.next_tag(port)
    body += bytes(net.rng.getrandbits(8) for _ in range(length - 14 - len(body)))
    return ethernet(0x0E0000000000 | net.rng.getrandbits(40), net.port_mac[port], 0x88B5, body)


def case_punt_reset(name, variant, seed):
    rng = base.random.Random(seed)
    case = base.ResetCase(name, variant, "core soft resets between a frame's read and its pop and inside "
                          "a PUNT_DATA burst, every punt and inject window at the reset end, a port soft "
                          "reset with an inject command queued, RESET_N with both slots queued", seed)
    case.exception = True
    net = base.standard_net(case, rng)
    net.setup(case.phase("setup"))
    case.latency_ns = base.LATENCY_NS

    phase = case.phase("punt_on")
    control.set_punt_control(phase, ALL_CLASSES)
    phase.read(reg.PUNT_CONTROL, ALL_CLASSES)

    # A is read whole, the core reset comes before its pop, and the stale pop
    # is the first transaction after the reset. B is punted at the reset end
    # and must still be there after the stale pop.
    phase = case.phase("reset_before_pop")
    sequence = stale_sequence(case, phase)
    first = arp(net, phase, 2, 500)
    wait_until(phase, phase.stream_end(2) + DROP_NS + 1000)
    phase.read(reg.PUNT_STATUS, status_word(2, reg.ARP, sequence))
    phase.read(reg.PUNT_LENGTH, length_word(reg.ARP, first.data))
    read_copy(phase, reg.ARP, first.data)
    wait_until(phase, 60000 - 5550)
    phase.soft_reset("core")
    phase.sync_spi("core")
    phase.write(reg.PUNT_POP, sequence)
    held = phase.frame(6, net.arp_frame(6, reply=True), 0, ("sync",))
    phase.wait(RESET_SETTLE_NS)
    phase.read(reg.PUNT_STATUS, status_word(6, reg.ARP, (sequence + 1) & 0xFFFF))
    drain = phase.drain(0, drain_ns(60))
    phase.read(reg.PUNT_STATUS, (sequence + 2) & 0xFFFF, reg.PUNT_WAITS | 0xFFFF)
    base.traffic_until(net, phase, [p for p in range(8) if p not in (2, 6)], 100000)
    drain.until = phase.stream_end(6) + DROP_NS

    # a core reset in the middle of the copy burst of a 256-byte copy
    phase = case.phase("reset_in_data")
    sequence = stale_sequence(case, phase)
    frame = exception_frame(net, phase, 1, 500, length=300, label=13)
    wait_until(phase, phase.stream_end(1) + DROP_NS + 1000)
    phase.read(reg.PUNT_STATUS, status_word(1, reg.RESERVED, sequence))
    phase.read(reg.PUNT_LENGTH, length_word(reg.RESERVED, frame.data))
    copy = punt_copy(reg.RESERVED, frame.data)
    words = [copy_word(copy, k) for k in range(64)]
    burst = phase.read_alternatives(reg.PUNT_DATA, 64, [])
    phase.place_spi()
    # word k goes out from 32 + 32 k bits after the header, so the reset
    # lands in the middle of the burst
    first_bit = [burst.start_lo + (32 + 32 * k) * 100.0 for k in range(64)]
    at = first_bit[32] + 1000.0
    good_lo = sum(1 for t in first_bit if t < at) - 1
    good_hi = sum(1 for t in first_bit if t - PREFETCH_NS <= at)
    burst.alternatives = [words[:k] + [0] * (64 - k) for k in range(good_lo, good_hi + 1)]
    phase.event(at, "reset", "core")
    after_reset(phase)
    phase.read(reg.PUNT_STATUS, (sequence + 1) & 0xFFFF, reg.PUNT_WAITS | 0xFFFF)
    phase.read(reg.PUNT_LENGTH, 0)

    # every other window at a reset end
    phase = reset_sync_phase(case, "reset_status")
    sequence = stale_sequence(case, phase)
    phase.read(reg.PUNT_STATUS, (sequence + 1) & 0xFFFF, reg.PUNT_WAITS | 0xFFFF)
    phase.read(reg.PUNT_LENGTH, 0)

    phase = reset_sync_phase(case, "reset_data")
    phase.read_alternatives(reg.PUNT_DATA, 4, [[0] * 4])

    phase = reset_sync_phase(case, "reset_inject_data")
    frame = inject_frame(net, 3, 60)
    control.inject_load(phase, 0, frame)
    command = control.inject_command(phase, 0, 3, len(frame))
    phase.inject(3, frame, command)
    phase.wait(20000)
    phase.read(reg.INJECT_STATUS, control.slot_states(reg.SLOT_SENT, reg.SLOT_IDLE))

    # slot 1 loaded before the reset, commanded at its end
    later = inject_frame(net, 4, 200)
    phase = case.phase("inject_load")
    control.inject_load(phase, 1, later)
    phase = reset_sync_phase(case, "reset_inject_cmd")
    command = control.inject_command(phase, 1, 4, len(later))
    phase.inject(4, later, command)
    phase.wait(20000)
    phase.read(reg.INJECT_STATUS, control.slot_states(reg.SLOT_SENT, reg.SLOT_SENT))

    phase = reset_sync_phase(case, "reset_inject_status")
    phase.read(reg.INJECT_STATUS, control.slot_states(reg.SLOT_SENT, reg.SLOT_SENT))

    # port soft reset with slot 0 queued behind a 2,000-byte frame on port 0
    phase = case.phase("port_reset_inject")
    busy_lo, busy_hi = busy_egress(net, phase, 4, 0, gap=400)
    wait_until(phase, busy_lo - 5550)
    command = control.inject_command(phase, 0, 0, 60)
    phase.place_spi()
    at = command.start_hi + 5550 + 3000
    if at + 2000 > busy_hi:
        raise ValueError("the port reset may come after the egress frame")
    phase.event(at, "reset", ("port", 0))
    phase.wait(20000)
    phase.read(reg.INJECT_STATUS, control.slot_states(reg.SLOT_ABORTED, reg.SLOT_SENT))

    # RESET_N with both slots queued on port 1, then both idle
    phase = case.phase("reset_n_queued")
    busy_lo, busy_hi = busy_egress(net, phase, 5, 1, gap=400)
    wait_until(phase, busy_lo - 5550)
    control.inject_command(phase, 0, 1, 60)
    control.inject_command(phase, 1, 1, len(later))
    # as late as the egress frame allows, so that the second command has surely arrived
    at = busy_hi - 2000
    if at < phase.spi_end() + 2000:
        raise ValueError("RESET_N may come before the second command")
    phase.pin_reset(at, "full")
    phase.sync_spi("full")
    phase.read(reg.INJECT_STATUS, 0)
    phase.read(reg.PUNT_STATUS, 0, reg.PUNT_WAITS | 0xFFFF)
    phase.read(reg.PUNT_CONTROL, 0)
    control.set_port_macs(phase, net.port_mac)
    control.set_tunnel(phase, net.tunnel_src, net.local_ip, net.tunnel_ttl)
    control.enable(phase, True)
    control.check_config(phase, base.net_config(net))
    # frames again once the receive ports have surely rejoined
    start = at + PIN_NS + CLOCK_HOLD_NS + 5000
    for port in range(8):
        gap = int((start - phase.stream_end(port)) / phase.byte_ns(port))
        base.intact(net, phase, port, gap)
        base.traffic_until(net, phase, [port], start + 40000, gap=(300, 600))

    phase = case.phase("after")
    control.set_punt_control(phase, ALL_CLASSES)
    members = []
    for port in range(8):
        base.intact(net, phase, port, 2000)
        members.append((arp(net, phase, port, 300), reg.ARP))
    drain_all(phase, members)
    return case


# ci_inject

INJECT_LINE_NS = 20000.0
INJECT_STEP_NS = 30000.0


def case_inject(name, variant, seed):
    case, net, rng = punt_case(name, variant, "frames of 60 and 2,000 bytes injected on every port while "
                               "it forwards at line rate, both slots queued on one port, lengths out of "
                               "range aborted", seed)
    large = inject_frame(net, 0, reg.MAX_FRAME)
    small = inject_frame(net, 0, reg.MIN_FRAME, first=0x5B)

    phase = case.phase("inject_load")
    phase.read(reg.INJECT_STATUS, 0)
    control.inject_load(phase, 1, small)
    for length in (reg.MIN_FRAME - 1, reg.MAX_FRAME + 1):
        control.inject_command(phase, 1, 2, length)
        phase.read(reg.INJECT_STATUS, control.slot_states(reg.SLOT_IDLE, reg.SLOT_ABORTED))
    control.inject_load(phase, 0, large)

    phase = case.phase("inject_line_rate")
    injected = []
    wait_until(phase, INJECT_LINE_NS)
    for port in range(8):
        first = control.inject_command(phase, 0, port, len(large))
        second = control.inject_command(phase, 1, port, len(small))
        phase.inject(port, large, first)
        phase.inject(port, small, second)
        injected.append(port)
        phase.wait(INJECT_STEP_NS)
        phase.read(reg.INJECT_STATUS, control.slot_states(reg.SLOT_SENT, reg.SLOT_SENT))
    end = phase.spi_end() + 10000
    for port in range(8):
        egress = (port + 4) % 8
        while phase.stream_end(port) < end:
            if port in MPLS_PORTS:
                # the core wire takes 28 bytes more, so leave that gap and a little
                base.encap(net, phase, port, egress=egress, length=reg.MIN_FRAME, pop=False,
                           depth=rng.randrange(1, 4), gap=30)
            else:
                base.decap(net, phase, port, egress=egress, length=reg.MIN_FRAME, pop=False,
                           depth=rng.randrange(1, 3), gap=0)
    return case


# ci_mtu

def case_mtu(name, variant, seed):
    case, net, rng = punt_case(name, variant, "CORE_MTU at a frame's exact outer total length, one word "
                               "under it and off, frames at the limit and one byte and one word over", seed)

    def mpls_frame(phase, port, total, pop=False, gap=400):
        # a frame of L bytes leaves with an outer total length of L + 14, or L + 10 after a pop
        return base.encap(net, phase, port, length=total - (10 if pop else 14), pop=pop, depth=2, gap=gap)

    for mtu in (1500, 74, 2014):
        phase = case.phase("mtu_%d" % mtu)
        control.set_core_mtu(phase, mtu)
        phase.read(reg.CORE_MTU, mtu)
        for port in MPLS_PORTS:
            base.intact(net, phase, port, 3000)
            for total in (mtu - 4, mtu - 1, mtu, mtu + 1, mtu + 4):
                pop = port % 2 == 1
                if 74 <= total - (10 if pop else 14) + 14 <= 2014:
                    mpls_frame(phase, port, total, pop)
        for port in CORE_PORTS:
            base.intact(net, phase, port, 3000)
            base.decap(net, phase, port, length=reg.MAX_FRAME, pop=False, depth=1, gap=400)

    # CORE_MTU at one frame's exact total length, then one word under it
    for number, delta in enumerate((0, -4)):
        phase = case.phase("mtu_exact_%d" % number)
        total = rng.randrange(300, 1400)
        control.set_core_mtu(phase, total + delta)
        for port in MPLS_PORTS:
            mpls_frame(phase, port, total, pop=port % 2 == 0, gap=3000)
            mpls_frame(phase, port, total - 4, pop=port % 2 == 1)
    phase = case.phase("mtu_off")
    control.set_core_mtu(phase, 0)
    phase.read(reg.CORE_MTU, 0)
    for port in MPLS_PORTS:
        mpls_frame(phase, port, 2014, gap=3000)
    return case


# long_ratepunt

# one frame in PUNT_SHARE of every stream is a punt member
PUNT_SHARE = 16
# worst latency with the egress idle, derived for the pipelines in the spec
DERIVED_LATENCY_NS = 1501
TICK_NS = 2 ** 17 * 8.0
MPLS_CLASSES = (reg.ARP, reg.TTL, reg.RESERVED)
CORE_CLASSES = (reg.ARP, reg.LOCAL, reg.TTL, reg.RESERVED)


def rate_member(net, phase, port, number, length):
    """Member `number` of the round of classes that `port` can send, of about
    `length` bytes, sent back to back."""
    rng = net.rng
    classes = CORE_CLASSES if port in CORE_PORTS else MPLS_CLASSES
    punt_class = classes[number % len(classes)]
    turn = number // len(classes)
    if punt_class == reg.ARP:
        return arp(net, phase, port, 0, reply=turn % 2 == 1, length=length), punt_class
    if punt_class == reg.LOCAL:
        return local(net, phase, port, 0, bfd=turn % 2 == 1, length=length), punt_class
    # a minimum core frame holds two entries behind its outer headers
    depth = rng.randrange(1, 3 if port in CORE_PORTS and length < 64 else 4)
    if punt_class == reg.TTL:
        options = dict(label=base.pick_label(net, port, pop=False), ttl=turn % 2)
    else:
        options = dict(label=rng.choice((0, 1, 7, 13, 14)))
    return base.either(net, phase, port, pop=False, depth=depth, length=length, gap=0, **options), punt_class


def punt_rate_stream(net, phase, port, egress, length, duration_ns):
    """Frames of one length back to back until duration_ns, with a punt member
    of the same length in the middle of every PUNT_SHARE frames."""
    byte = phase.byte_ns(port)
    members = []
    end = 0.0
    index = 0
    while end < duration_ns:
        if index % PUNT_SHARE == PUNT_SHARE // 2:
            spec, punt_class = rate_member(net, phase, port, index // PUNT_SHARE, length)
            members.append((spec, punt_class))
        else:
            if port in MPLS_PORTS:
                depth = 1 + index % 4
            else:
                depth = 1 + index % (2 if length < 64 else 4)
            spec = base.either(net, phase, port, egress=egress, length=length, depth=depth, pop=False, gap=0)
        end += ((12 if index else 0) + 8 + len(spec.data) + 4) * byte
        index += 1
    if phase.stream_end(port) < duration_ns:
        raise ValueError("stream of port %d ends early" % port)
    return members


def punt_mixed_stream(net, phase, port, egress, duration_ns, filler):
    """genrates.mixed_stream with a punt member of a random length in the
    middle of every PUNT_SHARE frames. A member takes no ring words."""
    rng = net.rng
    byte = phase.byte_ns(port)
    added = 28 if port in MPLS_PORTS else -28
    members = []
    end = 0.0
    free = 0.0
    queue = []
    index = 0
    while end < duration_ns:
        start = end + (12 if index else 0) * byte
        if index % PUNT_SHARE == PUNT_SHARE // 2:
            number = index // PUNT_SHARE
            classes = CORE_CLASSES if port in CORE_PORTS else MPLS_CLASSES
            punt_class = classes[number % len(classes)]
            if punt_class == reg.ARP:
                length = rng.randrange(reg.MIN_FRAME, 200)
            elif punt_class == reg.LOCAL:
                length = rng.randrange(reg.MIN_FRAME, 1200)
            else:
                length = genrates.mixed_length(rng)
            spec, punt_class = rate_member(net, phase, port, number, length)
            members.append((spec, punt_class))
            end = start + (8 + len(spec.data) + 4) * byte
            index += 1
            continue
        length = genrates.mixed_length(rng)
        end = start + (8 + length + 4) * byte
        sent = max(length + added, reg.MIN_FRAME)
        words = math.ceil(sent / 4)
        queue = [writer for writer in queue if writer[0] > start]
        held = sum(min(held_words, math.ceil((finish - start) / (4 * BYTE_NS)) + 1) for finish, held_words in queue)
        label = None
        if held + words > reg.RING_WORDS - genrates.MIX_RING_SPARE:
            label = filler
        else:
            free = max(free, end + COMMIT_NS) + wire_ns(sent)
            queue.append((free, words))
        depth = rng.randrange(1, 5) if port in MPLS_PORTS else genrates.core_depth(length, rng)
        spec = base.either(net, phase, port, egress=egress, length=length, depth=depth, pop=False, gap=0,
                           label=label)
        if len(spec.data) != length:
            raise ValueError("frame of port %d is %d bytes, not %d" % (port, len(spec.data), length))
        index += 1
    if abs(phase.stream_end(port) - end) > 1.0:
        raise ValueError("stream of port %d ends at %.1f ns, not %.1f ns" % (port, phase.stream_end(port), end))
    return members


def bucket_limits(members, bursts, rates, span_ns):
    """Most frames and words that each context and class can admit in a span.
    A bucket holds at most its burst at the start and gains one refill a
    tick, and no member of the class takes fewer words than its smallest."""
    smallest = {}
    for spec, punt_class in members:
        key = (reg.context_index(spec.port), punt_class)
        smallest[key] = min(smallest.get(key, reg.PART_WORDS), punt_words(punt_class, spec.data))
    ticks = math.floor(span_ns / TICK_NS) + 1
    limits = {}
    for (context, punt_class), words in smallest.items():
        admitted = bursts[punt_class] + rates[punt_class] * ticks
        limits[(context, punt_class)] = (admitted // words, admitted)
    return limits


def drain_bound(limits):
    """Longest SPI time of the frames within the limits. Every frame costs
    the SPI time of an empty copy, and every word 32 bits more."""
    return sum(frames * drain_ns(0) + words * 4 * SPI_BYTE_NS for frames, words in limits.values())


def members_sure(phase, members):
    """Every punt member is a member for the model, and every other frame is
    forwarded or dropped by its filler label."""
    ids = {id(spec) for spec, _ in members}
    for spec, punt_class in members:
        if spec.punt is None or spec.punt.punt_class != punt_class:
            raise ValueError("frame of port %d is no %s member" % (spec.port, reg.CLASS_NAMES[punt_class]))
    for port in range(8):
        for spec in phase.frames[port]:
            if id(spec) not in ids and spec.ctx - {reg.FORWARDED, reg.RING_FULL, reg.LABEL_INVALID}:
                raise ValueError("frame of port %d may be dropped: %s" % (port, sorted(spec.ctx, key=str)))


def add_gapped_rate(phase, port, egress, from_ns, to_ns, frames):
    """Rate record of a stream with holes that its egress port carries whole.
    A frame starts between its start with no latency and its start with a
    latency of RATE_JITTER_NS, so the first frame of the window is one whose
    start can lie at or after from_ns while the one before it can lie before,
    and likewise for the last. The record spans every such pair."""
    if any(egress in spec.tx_maybe or len(spec.egress.get(egress, [])) != 1 for spec in frames):
        raise ValueError("stream of port %d is not sure to reach port %d" % (port, egress))
    early = genrates.egress_starts(frames, egress, 0.0)
    late = genrates.egress_starts(frames, egress, base.RATE_JITTER_NS)
    count = len(frames)
    firsts = [i for i in range(1, count) if late[i] >= from_ns and early[i - 1] < from_ns]
    lasts = [j for j in range(count - 1) if early[j] < to_ns and late[j + 1] >= to_ns]
    if not firsts or not lasts:
        raise ValueError("rate window of port %d has no clear ends" % egress)
    low = min((j - i) * 1e9 / (late[j] - early[i]) for i in firsts for j in lasts)
    high = max((j - i) * 1e9 / (early[j] - late[i]) for i in firsts for j in lasts)
    phase.rate(egress, from_ns, to_ns, low, high)


def case_rate_punt(name, variant, seed, shape, duration_ns, bursts, rates):
    sizes = "minimum frames" if shape == "64" else "mixed sizes"
    case, net, rng = punt_case(name, variant, "all eight ports at line rate in both directions with %s, "
                               "every punt class enabled and one frame in %d a member of a class, drained "
                               "over SPI, forwarding rates and policy drops as without them" % (sizes, PUNT_SHARE),
                               seed)
    case.ppm = list(base.RATE_PPM)
    case.latency_ns = DERIVED_LATENCY_NS
    load_buckets(case, "punt_buckets", bursts, rates, ALL_CLASSES)

    phase = case.phase("ratepunt_" + shape)
    members = []
    filler = net.special["unknown"]
    if shape == "64":
        phase.overloaded = set(CORE_PORTS)
        for port in range(8):
            members += punt_rate_stream(net, phase, port, (port + 4) % 8, reg.MIN_FRAME, duration_ns)
    else:
        for port in range(8):
            members += punt_mixed_stream(net, phase, port, (port + 4) % 8, duration_ns, filler)
    drain_all(phase, members)
    span = max(phase.stream_end(port) for port in range(8)) + DROP_NS
    limits = bucket_limits(members, bursts, rates, span)
    spi = drain_bound(limits)
    if spi > duration_ns:
        raise ValueError("the buckets admit %.1f ms of SPI drain in a %.1f ms phase" % (spi / 1e6, duration_ns / 1e6))

    before = base.evaluate_through(case, phase)
    members_sure(phase, members)
    punt_ids = {id(spec) for spec, _ in members}
    for port in range(8):
        egress = (port + 4) % 8
        context = reg.context_index(port)

        # Every frame is forwarded, refused by a full ring, dropped by its
        # filler label, or a member that counts punted or refused, and the
        # buckets cap the punted ones.
        counters = [reg.port_counter(port, reg.RX_GOOD)]
        counters += [reg.context_counter(context, k) for k in (reg.FORWARDED, reg.RING_FULL, reg.LABEL_INVALID)]
        counters += [reg.punt_counter(context, k) for k in (reg.PUNTED, reg.PUNT_REFUSED)]
        for address in counters:
            if before.get(address, (0, 0)) != (0, 0):
                raise ValueError("counter %04x is not zero before phase %s" % (address, phase.name))
        phase.balance(*counters)
        punted = sum(frames for (owner, _), (frames, _) in limits.items() if owner == context)
        phase.bound(reg.punt_counter(context, reg.PUNTED), 0, punted)

        routed = [spec for spec in phase.frames[port] if id(spec) not in punt_ids]
        if shape != "64":
            genrates.add_mixed_rate(phase, port, egress)
        elif port in MPLS_PORTS:
            base.add_rate(case, phase, port, egress, duration_ns, routed)
            base.add_policy_drops(case, phase, port, egress, before, routed)
        else:
            add_gapped_rate(phase, port, egress, base.RATE_SETTLE_NS, duration_ns, routed)
            base.add_no_drops(case, phase, port, egress, before, routed)
    return case


def punt_cases(variants):
    cases = []
    for tag, variant in variants:
        seed = 1000 + 100 * variant
        cases.extend([
            ("ci_punt_" + tag, lambda n, v=variant, s=seed: case_punt(n, v, s + 30)),
            ("ci_puntflood_" + tag, lambda n, v=variant, s=seed: case_punt_flood(n, v, s + 31)),
            ("ci_puntreset_" + tag, lambda n, v=variant, s=seed: case_punt_reset(n, v, s + 32)),
            ("ci_inject_" + tag, lambda n, v=variant, s=seed: case_inject(n, v, s + 33)),
            ("ci_mtu_" + tag, lambda n, v=variant, s=seed: case_mtu(n, v, s + 34)),
            ("long_ratepunt64_" + tag, lambda n, v=variant, s=seed:
                case_rate_punt(n, v, s + 80, "64", base.RATE_DURATION_NS, (64, 64, 64, 64), (4, 4, 4, 4))),
            ("long_ratepuntmixed_" + tag, lambda n, v=variant, s=seed:
                case_rate_punt(n, v, s + 81, "mixed", base.RATE_DURATION_NS, (64, 256, 72, 72), (2, 2, 2, 2))),
        ])
    return cases
