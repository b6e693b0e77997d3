"""Contention cases for the latency limit, registered by gencases.py."""

import math
import random

from gwmodel import control
from gwmodel import registers as reg
from gwmodel.case import Case, Effect, State
from gwmodel.tables import MEMBER, UNICAST, LabelRoute, NextHop, group_slot
from gwmodel.traffic import Net

MPLS_PORTS = (0, 1, 2, 3)
CORE_PORTS = (4, 5, 6, 7)
LATENCY_NS = 2000
DEPTH = 4

# Every fifth frame of a port is forwarded and the others are dropped as
# nh_invalid after both reads, so every context loads the SRAM with five words
# a frame while each egress port stays idle between its frames.
PROBE_EVERY = 5
# member count of the group behind each egress port, all members on that port
PROBE_COUNTS = (2, 3, 5, 8, 4, 6, 7, 3)
PROBE_GROUP = 100
# slots of type 1 behind a group index, so a read through it ends nh_invalid
DECOY_GROUP = 700
DECOY_COUNTS = (3, 6)
# slots rewritten under traffic, named by no label
SPARE_GROUP = 800
# clears run over label entries that no frame looks up
CLEAR_BASE = 0x40000
CLEAR_WORDS = 1500
PHASE_NS = 100000


def contention_net(case, rng):
    net = Net(case, rng)
    probe = {}
    for egress in range(8):
        group = PROBE_GROUP + egress
        count = PROBE_COUNTS[egress]
        for member in range(count):
            net.next_hops[group_slot(group, member)] = NextHop(
                egress, 0x0E0000000000 | rng.getrandbits(32) << 8 | member,
                0x0A400000 | rng.getrandbits(20), MEMBER)
        label = net.free_label()
        net.routes[label] = LabelRoute.to_group(group, count, rng.getrandbits(20))
        probe[egress] = label

    decoy = []
    for member in range(8):
        net.next_hops[group_slot(DECOY_GROUP, member)] = NextHop(
            CORE_PORTS[member % 4], net.random_mac(), 0x0A500000 | member, UNICAST)
    for count in DECOY_COUNTS:
        label = net.free_label()
        net.routes[label] = LabelRoute.to_group(DECOY_GROUP, count, rng.getrandbits(20))
        decoy.append(label)

    for member in range(8):
        net.next_hops[group_slot(SPARE_GROUP, member)] = NextHop(
            MPLS_PORTS[member % 4], net.random_mac(), 0x0A600000 | member, MEMBER)
    return net, probe, decoy


def minimum_frame(net, phase, port, label, gap):
    entries = net.entries(label, DEPTH)
    if port in MPLS_PORTS:
        frame = net.mpls_frame(port, entries, reg.MIN_FRAME)
    else:
        # 42 bytes of outer headers, 16 of stack and the 7-byte tag: 65 bytes
        frame = net.core_frame(port, entries, reg.MIN_FRAME, "ipv4")
    return phase.frame(port, frame, gap)


def clear_under_load(phase, address, count):
    """A clear whose poll allows eight SRAM cycles a word, because it shares
    the SRAM with eight contexts at full rate."""
    phase.write(reg.TBL_CLEAR_COUNT, count)
    phase.write(reg.TBL_ADDR, address)
    command = phase.write(reg.TBL_CMD, reg.CMD_CLEAR,
                          effect=Effect(lambda state: State(state.config, state.table.cleared(address, count)),
                                        addresses=frozenset(range(address, address + count))))
    control.finish_command(phase, command, math.ceil(count * 8 * 6.67 / 6650.0) + 4)


def host_load(net, phase, duration_ns, clears):
    """Clears of unused label entries with four-word writes of unused member
    slots between them, until the phase's SPI sequence lasts duration_ns."""
    rng = net.rng
    step = 0
    while phase.spi_end() < duration_ns:
        base = CLEAR_BASE + (clears[0] % 64) * CLEAR_WORDS
        clears[0] += 1
        clear_under_load(phase, base, CLEAR_WORDS)
        slot = group_slot(SPARE_GROUP, step % 8)
        hop = NextHop(MPLS_PORTS[step % 4], net.random_mac(), 0x0A600000 | rng.getrandbits(16), MEMBER)
        net.next_hops[slot] = hop
        control.write_next_hop(phase, slot, hop)
        step += 1


def contention_phase(case, net, probe, decoy, name, offsets, periods, duration_ns, clears):
    """All eight ports at minimum frames of four entries while the host clears
    and writes. offsets[p] is the gap in byte times in front of the port's
    first frame and periods[p] the gap between its frames, so ports with equal
    gaps keep their phase and the others slide past them."""
    phase = case.phase(name)
    host_load(net, phase, duration_ns, clears)
    end = phase.spi_end()
    for port in range(8):
        egress = (port + 4) % 8
        index = 0
        while phase.stream_end(port) < end:
            probe_frame = index % PROBE_EVERY == PROBE_EVERY - 1
            label = probe[egress] if probe_frame else decoy[index % len(decoy)]
            minimum_frame(net, phase, port, label, offsets[port] if index == 0 else periods[port])
            index += 1
    return phase


def case_contention(name, variant, seed, rounds):
    rng = random.Random(seed)
    case = Case(name, variant, "minimum frames of four entries on all eight ports through groups, "
                "dropped after both reads except every fifth, with table clears and writes running, "
                "port phases clustered, split and sliding, and idle-egress frames held to the latency limit",
                seed)
    net, probe, decoy = contention_net(case, rng)
    net.setup(case.phase("setup"))
    phase = case.phase("groups_on")
    value = control.set_control(phase, True, groups=True)
    phase.read(reg.CONTROL, value, 0xF)
    case.latency_ns = LATENCY_NS

    clears = [0]
    for index in range(rounds):
        # Every port starts within two byte times of the others, so the
        # lookups of all eight contexts meet. The core frames are 5 bytes
        # longer, so the two directions slide past each other.
        offsets = [rng.randrange(0, 3) for _ in range(8)]
        contention_phase(case, net, probe, decoy, "clustered_%d" % index, offsets, [0] * 8,
                         PHASE_NS, clears)

        # Half the ports run a label read's turnaround ahead, so their
        # next-hop reads meet the label reads of the others.
        lead = rng.sample(range(8), 4)
        shift = rng.randrange(14, 26)
        offsets = [0 if port in lead else shift for port in range(8)]
        contention_phase(case, net, probe, decoy, "split_%d" % index, offsets, [0] * 8, PHASE_NS, clears)

        # One port at line rate and the others one byte time a frame slower
        # and clustered, so the cluster passes over it in 8 ns steps.
        target = rng.randrange(8)
        periods = [0 if port == target else 1 for port in range(8)]
        offsets = [rng.randrange(0, 84) if port == target else 0 for port in range(8)]
        contention_phase(case, net, probe, decoy, "sliding_%d" % index, offsets, periods, PHASE_NS, clears)
    return case


def contention_cases(variants):
    cases = []
    for tag, variant in variants:
        seed = 1000 + 100 * variant
        cases.append(("ci_contention_" + tag, lambda n, v=variant, s=seed: case_contention(n, v, s + 40, 1)))
        cases.append(("long_contention_" + tag, lambda n, v=variant, s=seed: case_contention(n, v, s + 90, 24)))
    return cases
