"""Runts among minimum frames on one MPLS port and one core port, registered by gencases.py."""

import random

import gencases as base
from gwmodel import registers as reg
from gwmodel.case import Case, wire_ns
from gwmodel.tables import LabelRoute, NextHop

MPLS_PORTS = base.MPLS_PORTS
CORE_PORTS = base.CORE_PORTS
RUNT_PORTS = (0, 5)
LATENCY_NS = base.LATENCY_NS
# A good frame right behind a looked-up runt can wait for the lookup credit
# that the runt took, and the specification bounds it at 1,968 ns (Latency).
LATENCY_RUNT_NS = 1968
DEPTH = 4
# the runt ports run at the fastest far clock, the others spread around ours
PPM = (100, -100, 50, -25, -60, 100, -40, 0)

# Every fifth frame of a port at line rate is forwarded and the others are
# dropped as nh_invalid after both reads, so every context loads the SRAM as
# a forwarded frame would and its egress port is idle for the forwarded ones.
PROBE_EVERY = 5
# A good frame of a runt port is forwarded only this long after the port's
# last forwarded one, which is the runt limit plus an encapsulated minimum
# frame on the wire, so its egress port is idle at the limit.
PROBE_SPACING_NS = LATENCY_RUNT_NS + wire_ns(88) + 200
# Ethernet, IPv4 and GRE with key or UDP in front of a core frame's stack
CORE_HEADERS = 42
# every fourth runt of a port also has a bad FCS
BAD_FCS_EVERY = 4
PHASE_NS = 60000
# long enough for the policy-drop bound of an overloaded core port
FORWARD_NS = 200000


def runt_net(case, rng):
    net = base.standard_net(case, rng, hops_per_port=1, routes_per_hop=1)
    probe = {egress: net.labels_to((egress,), pop=False)[0] for egress in range(8)}
    decoy = []
    for kind in (0, 3):
        index = net.free_hop()
        net.next_hops[index] = NextHop(CORE_PORTS[kind], net.random_mac(), 0x0A700000 | index, kind)
        label = net.free_label()
        net.routes[label] = LabelRoute(index, rng.getrandbits(20))
        decoy.append(label)
    return net, probe, decoy


# frames

def minimum_frame(net, phase, port, label, depth, gap):
    entries = net.entries(label, depth)
    if port in MPLS_PORTS:
        frame = net.mpls_frame(port, entries, reg.MIN_FRAME)
    else:
        frame = net.core_frame(port, entries, reg.MIN_FRAME, "ipv4")
    return phase.frame(port, frame, gap)


def runt(net, phase, port, label, kind, gap, bad):
    """A frame cut short. On the MPLS side "short" is the 22-byte frame with
    one entry, "stack" holds two to four whole entries and a few payload bytes.
    On the core side "stack" holds one to four whole entries behind complete
    outer headers and "header" ends inside the outer headers."""
    rng = net.rng
    if port in MPLS_PORTS:
        depth = 1 if kind == "short" else rng.randrange(2, 5)
        frame = net.mpls_frame(port, net.entries(label, depth), reg.MIN_FRAME)
        length = 22 if kind == "short" else rng.randrange(14 + 4 * depth + 1, reg.MIN_FRAME)
    else:
        depth = rng.randrange(1, 5)
        frame = net.core_frame(port, net.entries(label, depth), reg.MIN_FRAME + 20, "ipv4")
        if kind == "stack":
            length = rng.randrange(CORE_HEADERS + 4 * depth, reg.MIN_FRAME)
        else:
            length = rng.randrange(16, CORE_HEADERS)
    return phase.frame(port, frame[:length], gap, ("badfcs",) if bad else ())


class RuntStream:
    """Stream of a runt port. Its good frames go to one egress port, and each
    is forwarded when the one before it has surely left, otherwise dropped as
    nh_invalid after both reads."""

    def __init__(self, net, phase, port, probe, decoy):
        self.net = net
        self.phase = phase
        self.port = port
        self.probe = probe[(port + 4) % 8]
        self.decoy = decoy
        self.runts = 0
        self.last_probe = -PROBE_SPACING_NS

    def end_after(self, length):
        """End of a frame of `length` bytes sent next without a gap."""
        gap = 12 if self.phase.frames[self.port] else 0
        return self.phase.stream_end(self.port) + (gap + 8 + length + 4) * self.phase.byte_ns(self.port)

    def good(self, after_runt=True):
        """A minimum frame. Only one right behind a runt can find the credit
        taken, so only such a frame is forwarded."""
        rng = self.net.rng
        depth = rng.randrange(1, 5)
        length = reg.MIN_FRAME if self.port in MPLS_PORTS else max(reg.MIN_FRAME, CORE_HEADERS + 4 * depth + 7)
        end = self.end_after(length)
        if after_runt and end - self.last_probe >= PROBE_SPACING_NS:
            self.last_probe = end
            label = self.probe
        else:
            label = self.decoy[rng.randrange(2)]
        return minimum_frame(self.net, self.phase, self.port, label, depth, 0)

    def bad(self, kind, gap=0):
        rng = self.net.rng
        label = self.probe if rng.random() < 0.5 else self.decoy[rng.randrange(2)]
        self.runts += 1
        return runt(self.net, self.phase, self.port, label, kind, gap, self.runts % BAD_FCS_EVERY == 0)

    def kind(self):
        if self.port in MPLS_PORTS:
            return self.net.rng.choice(("short", "short", "stack"))
        return self.net.rng.choice(("stack", "stack", "header"))


def runt_pattern(stream, pattern, end_ns):
    """Groups of runts and good frames, back to back unless the pattern adds gaps."""
    rng = stream.net.rng
    while stream.phase.stream_end(stream.port) < end_ns:
        if pattern == "alternate":
            stream.bad(stream.kind())
            stream.good()
        elif pattern == "pairs":
            stream.bad(stream.kind())
            stream.bad(stream.kind())
            stream.good()
        elif pattern == "stack":
            for _ in range(rng.randrange(1, 4)):
                stream.bad("stack")
            stream.good()
        else:
            # gaps slide the runts against the credit period
            stream.bad(stream.kind(), gap=rng.randrange(0, 48))
            for _ in range(rng.randrange(0, 3)):
                stream.bad(stream.kind())
            stream.good()
            if rng.random() < 0.3:
                stream.good(after_runt=False)


def line_rate(net, phase, port, probe, decoy, end_ns, every):
    """Minimum frames of four entries back to back, every `every`-th one forwarded."""
    rng = net.rng
    egress = (port + 4) % 8
    offset = rng.randrange(0, 84)
    count = 0
    while phase.stream_end(port) < end_ns:
        label = probe[egress] if count % every == every - 1 else decoy[count % 2]
        minimum_frame(net, phase, port, label, DEPTH, offset if count == 0 else 0)
        count += 1


def runt_phase(case, net, probe, decoy, name, pattern, duration_ns, every=PROBE_EVERY):
    phase = case.phase(name)
    for port in range(8):
        if port in RUNT_PORTS:
            runt_pattern(RuntStream(net, phase, port, probe, decoy), pattern, duration_ns)
        else:
            line_rate(net, phase, port, probe, decoy, duration_ns, every)
    return phase


def case_runts(name, variant, seed):
    rng = random.Random(seed)
    case = Case(name, variant, "runts interleaved with minimum frames on MPLS port %d and core port %d, "
                "minimum frames of four entries at line rate on the other ports, idle-egress frames of "
                "the runt ports held to %d ns and the others to %d ns"
                % (RUNT_PORTS[0], RUNT_PORTS[1], LATENCY_RUNT_NS, LATENCY_NS), seed)
    case.ppm = list(PPM)
    net, probe, decoy = runt_net(case, rng)
    net.setup(case.phase("setup"))
    case.latency_ns = LATENCY_NS
    case.latency_sources = {port: LATENCY_RUNT_NS for port in RUNT_PORTS}

    for pattern in ("alternate", "pairs", "stack", "mixed"):
        runt_phase(case, net, probe, decoy, pattern, pattern, PHASE_NS)

    # Every frame of the other ports is forwarded. The MPLS ports overload
    # their core ports by policy, and the core ports keep theirs busy.
    phase = runt_phase(case, net, probe, decoy, "forwarded", "mixed", FORWARD_NS, every=1)
    overloaded = [port for port in MPLS_PORTS if port not in RUNT_PORTS]
    phase.overloaded = {port + 4 for port in overloaded}
    before = base.evaluate_through(case, phase)
    for port in overloaded:
        base.add_policy_drops(case, phase, port, port + 4, before)
    return case


def runt_cases(variants):
    cases = []
    for tag, variant in variants:
        seed = 1000 + 100 * variant
        cases.append(("ci_runts_" + tag, lambda n, v=variant, s=seed: case_runts(n, v, s + 70)))
    return cases
