#!/usr/bin/env python3
"""Writes the testbench cases in tests/cases from the reference model."""

import argparse
import math
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from gwmodel import control  # noqa: E402
from gwmodel import registers as reg  # noqa: E402
from gwmodel.case import READ_DRAIN_NS, Case, last_bit_ns  # noqa: E402
from gwmodel.gateway import Config  # noqa: E402
from gwmodel.tables import MEMBER, LabelRoute, NextHop, group_slot, next_hop_address  # noqa: E402
from gwmodel.frames import Entry, ethernet, stack_bytes  # noqa: E402
from gwmodel.traffic import Net  # noqa: E402
from gwmodel.resetsync import PIN_NS, ResetCase  # noqa: E402
from gwmodel.case import CLOCK_HOLD_NS, Effect, State  # noqa: E402

MPLS_PORTS = (0, 1, 2, 3)
LATENCY_NS = 2000
CORE_PORTS = (4, 5, 6, 7)
VARIANTS = (("gre", reg.GRE), ("udp", reg.UDP))


# network of one case

def standard_net(case, rng, hops_per_port=1, routes_per_hop=2):
    net = Net(case, rng)
    for port in range(8):
        for _ in range(hops_per_port):
            hop = net.make_hop(port)
            for _ in range(routes_per_hop):
                net.make_route(port, pop=False, hop=hop)
            net.make_route(port, pop=True, hop=hop)

    special = {}
    label = net.free_label()
    net.routes[label] = LabelRoute(next_hop=0, out_label=0x12345, valid=False)
    special["invalid_written"] = label
    special["unknown"] = net.unused_label()
    for name, kind in (("nh_type0", 0), ("nh_reserved", 5)):
        index = net.free_hop()
        net.next_hops[index] = NextHop(4, net.random_mac(), 0x0A000001, kind)
        label = net.free_label()
        net.routes[label] = LabelRoute(next_hop=index, out_label=77)
        special[name] = label
    for name, port in (("wrong_side_encap", 1), ("wrong_side_decap", 6)):
        index = net.make_hop(port)
        label = net.free_label()
        net.routes[label] = LabelRoute(next_hop=index, out_label=99)
        special[name] = label
    net.special = special
    return net


def pick_label(net, ingress, egress=None, pop=None):
    ports = CORE_PORTS if ingress in MPLS_PORTS else MPLS_PORTS
    if egress is not None:
        ports = (egress,)
    return net.rng.choice(net.labels_to(ports, pop))


def encap(net, phase, port, egress=None, depth=None, pop=None, length=None, gap=0,
          ttl=None, payload="ipv4", reserved_below=False, flags=(), label=None, **kwargs):
    rng = net.rng
    if pop is None:
        pop = rng.random() < 0.3
    if depth is None:
        depth = rng.randrange(2 if pop else 1, 6)
    if label is None:
        label = pick_label(net, port, egress, pop)
    if length is None:
        length = rng.randrange(60, 200)
    entries = net.entries(label, depth, top_ttl=ttl, reserved_below=reserved_below)
    frame = net.mpls_frame(port, entries, length, payload, **kwargs)
    return phase.frame(port, frame, gap, flags)


def decap(net, phase, port, egress=None, depth=None, pop=None, length=None, gap=0,
          ttl=None, payload=None, reserved_below=False, flags=(), label=None, **kwargs):
    rng = net.rng
    if pop is None:
        pop = rng.random() < 0.3
    if depth is None:
        depth = rng.randrange(1, 6)
    if payload is None:
        payload = rng.choice(["ipv4", "ipv6"]) if (pop and depth == 1) else rng.choice(["ipv4", "ipv6", "other"])
    if label is None:
        label = pick_label(net, port, egress, pop)
    if length is None:
        length = rng.randrange(90, 200)
    entries = net.entries(label, depth, top_ttl=ttl, reserved_below=reserved_below)
    frame = net.core_frame(port, entries, length, payload, **kwargs)
    return phase.frame(port, frame, gap, flags)


def either(net, phase, port, **kwargs):
    if port in MPLS_PORTS:
        return encap(net, phase, port, **kwargs)
    return decap(net, phase, port, **kwargs)


def random_length(rng, short_bias=0.6, top=1518):
    if rng.random() < short_bias:
        return rng.randrange(60, 200)
    return rng.randrange(200, top + 1)


def setup_case(name, variant, description, seed, extra=None, **net_options):
    rng = random.Random(seed)
    case = Case(name, variant, description, seed)
    net = standard_net(case, rng, **net_options)
    result = extra(net) if extra else None
    net.setup(case.phase("setup"))
    # every phase after the setup holds idle-egress frames to the latency limit
    case.latency_ns = LATENCY_NS
    return case, net, rng, result


# basic forwarding

def case_basic(name, variant, seed, frames_per_port=24):
    case, net, rng, _ = setup_case(name, variant, "every port both ways, stacks 1 to 5 and deeper, "
                                   "swap and pop, TTL decrement, reserved labels inside the stack", seed)
    phase = case.phase("traffic")
    for port in range(8):
        egress_ports = CORE_PORTS if port in MPLS_PORTS else MPLS_PORTS
        for i in range(frames_per_port):
            egress = egress_ports[i % 4]
            depth = 1 + i % 5
            if i % 8 == 7:
                depth = rng.randrange(6, 10)
            pop = (i % 3 == 2) and (depth > 1 or port in CORE_PORTS)
            ttl = rng.choice([2, 3, 64, 255, rng.randrange(2, 256)])
            either(net, phase, port, egress=egress, depth=depth, pop=pop, ttl=ttl,
                   length=random_length(rng, 0.7, 600), gap=rng.randrange(40, 200),
                   reserved_below=(i % 4 == 1))
    return case


# lengths

def lengths_list(full):
    if full:
        return list(range(60, 2001))
    lengths = list(range(60, 201)) + list(range(200 + 37, 2001, 37))
    if 2000 not in lengths:
        lengths.append(2000)
    return lengths


def case_lengths(name, variant, seed, full=False):
    case, net, rng, _ = setup_case(name, variant, "every frame length %s, both directions"
                                   % ("60 to 2000" if full else "60 to 200 and every 37th to 2000"), seed)
    lengths = lengths_list(full)
    chunk = 400
    for start in range(0, len(lengths), chunk):
        phase = case.phase("lengths_%d" % lengths[start])
        for i, length in enumerate(lengths[start:start + chunk]):
            mpls = MPLS_PORTS[i % 4]
            core = CORE_PORTS[(i + 1) % 4]
            # long frames to one egress at line rate would overflow, so keep the load below one
            gap = 40 if length < 400 else 200
            encap(net, phase, mpls, egress=CORE_PORTS[i % 4], length=length, gap=gap,
                  depth=1 + i % 4, pop=(i % 4 > 0 and i % 3 == 0))
            pop = i % 5 == 0
            # short frames hold fewer entries behind 42 bytes of outer headers and the tag
            depth = max(1, min(1 + i % 4, (length - 49) // 4))
            decap(net, phase, core, egress=MPLS_PORTS[(i + 1) % 4], length=length, gap=gap,
                  depth=depth, pop=pop, key=(variant != reg.GRE or i % 7 != 3),
                  payload=("ipv4" if i % 2 else "ipv6") if pop else None)
    return case


# drops

def intact(net, phase, port, gap=20):
    return either(net, phase, port, gap=gap, length=net.rng.randrange(64, 300))


def case_drops(name, variant, seed):
    case, net, rng, _ = setup_case(name, variant, "every drop reason and outer-header fault in "
                                   "mid-traffic, each followed by an intact frame", seed)
    special = net.special

    # encapsulating side, faults spread over the four MPLS ports
    faults = [dict(label=label, depth=1 + label % 3, pop=False) for label in range(16)]
    faults += [
        dict(ttl=0, pop=False), dict(ttl=1, pop=False), dict(ttl=1, pop=True, depth=2),
        dict(ttl=0, pop=False, label=3),
        dict(label=special["unknown"], pop=False), dict(label=special["invalid_written"], pop=False),
        dict(label=special["nh_type0"], pop=False), dict(label=special["nh_reserved"], pop=False),
        dict(label=special["wrong_side_encap"], pop=False),
        dict(pop=True, depth=1), dict(pop=True, depth=1, ttl=1),
        dict(pop=False, destination=0xFFFFFFFFFFFF), dict(pop=False, destination=0x01005E000001),
        dict(pop=False, ethertype=reg.ETH_VLAN), dict(pop=False, ethertype=reg.ETH_MPLS_MULTICAST),
        dict(pop=False, ethertype=reg.ETH_IPV4), dict(pop=False, ethertype=reg.ETH_VLAN, label=2),
        dict(pop=False, flags=("badfcs",)), dict(pop=False, flags=("rxer=%d" % rng.randrange(8, 60),)),
    ]
    phase = case.phase("encap_drops")
    for i, fault in enumerate(faults):
        port = MPLS_PORTS[i % 4]
        encap(net, phase, port, gap=20, length=rng.randrange(60, 200), **fault)
        intact(net, phase, port)
    for port in MPLS_PORTS:
        encap(net, phase, port, gap=20, pop=False, destination=net.port_mac[(port + 1) % 8])
        intact(net, phase, port)
        entries = net.entries(pick_label(net, port, pop=False), 1)
        phase.frame(port, net.mpls_frame(port, entries, 59)[:rng.randrange(30, 60)], 20)
        intact(net, phase, port)
        phase.frame(port, net.mpls_frame(port, entries, rng.randrange(2001, 2100)), 20)
        # the oversize frame holds its ring words until its end, so leave room after it
        intact(net, phase, port, gap=600)
        phase.frame(port, net.mpls_frame(port, entries, 2000), 20)
        intact(net, phase, port)

    # decapsulating side
    tunnel = 8
    faults = [dict(label=label, pop=False) for label in range(16)]
    faults += [
        dict(ttl=0, pop=False), dict(ttl=1, pop=False),
        dict(label=special["unknown"], pop=False), dict(label=special["invalid_written"], pop=False),
        dict(label=special["nh_type0"], pop=False), dict(label=special["nh_reserved"], pop=False),
        dict(label=special["wrong_side_decap"], pop=False),
        dict(pop=True, depth=1, payload="ipv4"), dict(pop=True, depth=1, payload="ipv6"),
        dict(pop=True, depth=1, payload="other"), dict(pop=True, depth=1, payload="other"),
        dict(pop=True, depth=2, payload="other"),
        dict(pop=False, destination=0xFFFFFFFFFFFF),
        dict(pop=False, ethertype=reg.ETH_VLAN), dict(pop=False, ethertype=reg.ETH_IPV6),
        dict(pop=False, version=0), dict(pop=False, version=6), dict(pop=False, version=15),
        dict(pop=False, ihl=0), dict(pop=False, ihl=4), dict(pop=False, bad_checksum=True),
        dict(pop=False, flags_fragment=0x2000), dict(pop=False, flags_fragment=0x4001),
        dict(pop=False, flags_fragment=0x1FFF), dict(pop=False, flags_fragment=0x8000),
        dict(pop=False, protocol=reg.PROTO_UDP if variant == reg.GRE else reg.PROTO_GRE),
        dict(pop=False, protocol=6),
        dict(pop=False, ip_destination=net.local_ip ^ 1), dict(pop=False, ip_destination=net.tunnel_src),
        dict(pop=False, options=bytes(rng.getrandbits(8) for _ in range(4 * rng.randrange(1, 11)))),
        dict(pop=False, options=bytes(40)),
        dict(pop=False, total_length=20 + tunnel + 3), dict(pop=False, total_length=20 + tunnel + 4),
        dict(pop=False, total_length=20 + tunnel), dict(pop=False, total_length=19),
        dict(pop=False, total_length=0),
        dict(pop=False, total_delta=-rng.randrange(1, 30)), dict(pop=False, total_delta=1),
        dict(pop=False, total_delta=rng.randrange(2, 900)), dict(pop=False, total_length=0xFFFF),
        dict(pop=True, depth=1, payload="ipv4", total_delta=1),
        dict(pop=True, depth=1, payload="other", total_delta=4),
        dict(pop=True, depth=1, payload="ipv4", total_length=20 + tunnel + 4),
        dict(pop=True, depth=1, payload="ipv6", length=60, total_length=20 + tunnel + 4),
        dict(pop=False, depth=1, length=60, total_delta=-10),
        dict(pop=False, depth=1, length=60, ihl=15, total_length=46),
        dict(pop=False, depth=1, length=60, ihl=10, total_length=46),
        dict(pop=False, depth=1, length=60, ihl=15, version=6, total_length=46),
        dict(pop=False, depth=1, length=60, ihl=15, ethertype=reg.ETH_VLAN),
        dict(pop=False, depth=1, length=60, ihl=1), dict(pop=False, depth=1, length=60, ihl=4),
        dict(pop=False, flags=("badfcs",)), dict(pop=False, flags=("rxer=%d" % rng.randrange(8, 90),)),
        dict(label=4, ttl=0, pop=False), dict(pop=False, version=5, label=7),
    ]
    if variant == reg.GRE:
        for flags in (0x8000, 0x4000, 0x1000, 0x0800, 0x0001, 0x0007, 0x3000, 0xA000):
            faults.append(dict(pop=False, gre_flags=flags, length=rng.randrange(100, 200)))
        faults += [dict(pop=False, gre_protocol=reg.ETH_IPV4),
                   dict(pop=False, gre_protocol=reg.ETH_MPLS_MULTICAST),
                   dict(pop=False, key=False), dict(pop=True, depth=1, payload="ipv6", key=False),
                   dict(pop=True, depth=1, payload="ipv4", key=False, total_length=20 + 4 + 4),
                   dict(pop=False, depth=1, length=60, ihl=4, key=False)]
    else:
        faults += [dict(pop=False, udp_port=6634), dict(pop=False, udp_port=4789)]
    phase = case.phase("decap_drops")
    for i, fault in enumerate(faults):
        port = CORE_PORTS[i % 4]
        fault.setdefault("length", rng.randrange(90, 200))
        decap(net, phase, port, gap=20, **fault)
        intact(net, phase, port)
    for port in CORE_PORTS:
        decap(net, phase, port, gap=20, pop=False, destination=net.port_mac[(port + 1) % 8])
        intact(net, phase, port)
        entries = net.entries(pick_label(net, port, pop=False), 1)
        phase.frame(port, net.core_frame(port, entries, 80)[:rng.randrange(30, 60)], 20)
        intact(net, phase, port)
        phase.frame(port, net.core_frame(port, entries, rng.randrange(2001, 2100)), 20)
        intact(net, phase, port, gap=600)
        phase.frame(port, net.core_frame(port, entries, 2000), 20)
        intact(net, phase, port)
    read_stall(net, case.phase("read_stall"))
    return case


def read_stall(net, phase, stop=2000, run=9000):
    """The core stops reading two receive FIFOs. On port 0 a 400-byte frame
    overflows the FIFO, on port 4 a 132-byte frame fills it exactly and its
    status entry waits. Each is followed at line rate by frames that start
    while that status entry waits, and every one of them must be counted."""
    # frames of port 4 leave only after the run
    phase.latency_ns = None
    for port, first in ((0, 400), (4, 132)):
        phase.event(stop, "read", (port, "stop"))
        phase.event(run, "read", (port, "run"))
        either(net, phase, port, length=first, pop=False, depth=1, gap=300)
        either(net, phase, port, length=100, pop=False, depth=1, gap=0)
        either(net, phase, port, length=60, pop=False, depth=1, gap=0)
        # the FIFO drains within READ_DRAIN_NS of the run
        gap = int((run + READ_DRAIN_NS + 400 - phase.stream_end(port)) / 8)
        either(net, phase, port, length=100, pop=False, depth=1, gap=gap)
        intact(net, phase, port)


# long frames dropped by the parser

LONG_DROP_LENGTH = 2100


def long_drop_pair(net, phase, port, route_label, length, gap=0, **fault):
    """A long frame with `fault`, dropped before its lookup, then a good
    100-byte frame of the routed label 20 idle byte times behind it (the
    12-byte gap and 8 more)."""
    fault.setdefault("label", route_label)
    fault.setdefault("ttl", 64)
    either(net, phase, port, depth=2, pop=False, length=length, gap=gap, **fault)
    either(net, phase, port, label=route_label, depth=2, pop=False, ttl=64, length=100, gap=8)


def case_long_drops(name, variant, seed, length=LONG_DROP_LENGTH):
    case, net, rng, _ = setup_case(name, variant, "frames of %d bytes that the parser drops before a lookup, "
                                   "for each early reason on both sides, each followed by a good 100-byte "
                                   "frame 20 idle byte times behind it" % length, seed,
                                   hops_per_port=1, routes_per_hop=1)
    routed = {port: pick_label(net, port, pop=False) for port in range(8)}

    # own address with one bit changed
    phase = case.phase("not_local")
    for port in (1, 7):
        destination = net.port_mac[port] ^ (1 << rng.randrange(40))
        long_drop_pair(net, phase, port, routed[port], length, destination=destination)

    phase = case.phase("parser_drops")
    mpls_faults = [
        dict(destination=reg.BROADCAST), dict(destination=0x01005E000001),
        dict(ethertype=reg.ETH_VLAN), dict(ethertype=reg.ETH_MPLS_MULTICAST), dict(ethertype=reg.ETH_IPV4),
        dict(label=rng.randrange(16)), dict(label=rng.randrange(16), ttl=0),
        dict(ttl=1), dict(ttl=0),
    ]
    tunnel_fault = dict(gre_flags=0x8000) if variant == reg.GRE else dict(udp_port=reg.UDP_PORT - 1)
    core_faults = [
        dict(destination=reg.BROADCAST), dict(ethertype=reg.ETH_IPV6), dict(ethertype=reg.ETH_MPLS),
        dict(ip_destination=net.local_ip ^ 1), dict(bad_checksum=True), dict(protocol=6),
        dict(flags_fragment=0x2000), dict(version=6), tunnel_fault,
        dict(label=rng.randrange(16)), dict(ttl=1), dict(ttl=0),
    ]
    for ports, faults in (((0, 2, 3), mpls_faults), ((4, 5, 6), core_faults)):
        for i, fault in enumerate(faults):
            port = ports[i % len(ports)]
            long_drop_pair(net, phase, port, routed[port], length, gap=200, **fault)

    # The good frames behind the long ones are dropped too while forwarding
    # is off, so the next phase sends one on every port after it is back on.
    phase = case.phase("fwd_disabled")
    control.enable(phase, False)
    phase.read(reg.CONTROL, 0, 1)
    for port in range(8):
        long_drop_pair(net, phase, port, routed[port], length, gap=1500)
    phase = case.phase("fwd_enabled")
    control.enable(phase, True)
    phase.read(reg.CONTROL, 1, 1)
    for port in range(8):
        either(net, phase, port, label=routed[port], depth=2, pop=False, ttl=64, length=100, gap=1500)
    return case


# table rewrites

def case_rewrite(name, variant, seed, rounds=3):
    def make_flows(net):
        flows = []
        for port in range(8):
            egress_ports = CORE_PORTS if port in MPLS_PORTS else MPLS_PORTS
            egress = egress_ports[port % 4]
            flows.append((port, egress, net.make_route(egress, pop=False)))
        return flows

    case, net, rng, flows = setup_case(name, variant, "label and next-hop rewrites under traffic, "
                                       "frames near a rewrite accept the old or the new entry", seed,
                                       extra=make_flows)

    retired = []
    for round_index in range(rounds):
        # an index left unused for a whole phase is past the 10 us drain time
        for index in retired:
            net.used_hops.discard(index)
        retired = []
        # two flows per phase keep the poll uncertainty of the write times small
        for pair in range(4):
            phase = case.phase("rewrite_%d_%d" % (round_index, pair))
            for port, egress, label in (flows[pair], flows[pair + 4]):
                retired += rewrite_flow(net, phase, (round_index + port) % 5, egress, label)
            if pair == round_index % 4:
                port, egress, label = flows[pair]
                route = net.routes[label]
                control.write_label(phase, label, LabelRoute(route.next_hop, route.out_label,
                                                             route.pop, valid=False))
                control.write_label(phase, label, route)
            end = phase.spi_end() + 20000
            for port, egress, label in flows:
                while phase.stream_end(port) < end:
                    either(net, phase, port, label=label, depth=rng.randrange(2, 5), pop=False,
                           length=rng.randrange(60, 400), gap=rng.randrange(3000, 6000))
        steady = case.phase("steady_%d" % round_index)
        for port, egress, label in flows:
            for _ in range(6):
                either(net, steady, port, label=label, depth=rng.randrange(2, 5), pop=False,
                       length=rng.randrange(60, 400), gap=100)
    return case


def rewrite_flow(net, phase, step, egress, label):
    """One rewrite of a flow's route. Returns the next-hop indices it frees."""
    rng = net.rng
    route = net.routes[label]
    if step == 0:
        new = LabelRoute(route.next_hop, rng.getrandbits(20), pop=False)
    elif step == 1:
        new = LabelRoute(route.next_hop, route.out_label, pop=True)
    elif step == 2:
        # repoint to a fresh next hop of the same port
        index = net.make_hop(egress)
        control.write_next_hop(phase, index, net.next_hops[index])
        new = LabelRoute(index, route.out_label, pop=route.pop)
    elif step == 3:
        # rewrite the next hop in place, same port, new MAC and address, to see
        # that a lookup never reads a half-written entry
        hop = net.next_hops[route.next_hop]
        replacement = NextHop(hop.port, net.random_mac(), 0x0A900000 | rng.getrandbits(20))
        net.next_hops[route.next_hop] = replacement
        control.write_next_hop(phase, route.next_hop, replacement)
        return []
    else:
        # repoint to a next hop of another port on the same side
        other = (egress + 1) % 4 + (4 if egress >= 4 else 0)
        index = net.make_hop(other)
        control.write_next_hop(phase, index, net.next_hops[index])
        new = LabelRoute(index, route.out_label, pop=False)
    net.routes[label] = new
    control.write_label(phase, label, new)
    return [route.next_hop] if new.next_hop != route.next_hop else []


# bursts and congestion

def case_burst(name, variant, seed, congest_frames=60):
    case, net, rng, _ = setup_case(name, variant, "two sources burst two 1518-byte frames each into "
                                   "one idle core port, then several sources congest one port", seed)
    phase = case.phase("burst2")
    for port in (0, 1):
        for _ in range(2):
            encap(net, phase, port, egress=4, length=1518, gap=0, pop=False, depth=2)
    phase = case.phase("burst2_decap")
    for port in (4, 5):
        for _ in range(2):
            decap(net, phase, port, egress=2, length=1518, gap=0, pop=False, depth=2)

    phase = case.phase("congest")
    for port in MPLS_PORTS:
        for _ in range(congest_frames):
            encap(net, phase, port, egress=5, length=rng.choice([60, 64, 128, 256, 1000, 1518]), gap=0)
    for port in CORE_PORTS:
        for _ in range(congest_frames // 2):
            decap(net, phase, port, egress=3, length=rng.randrange(60, 300), gap=0)
    phase = case.phase("after")
    for port in range(8):
        for _ in range(4):
            intact(net, phase, port, gap=100)
    return case


# resets

def traffic_until(net, phase, ports, end, length=(60, 400), gap=(600, 1200)):
    rng = net.rng
    for port in ports:
        while phase.stream_end(port) < end:
            either(net, phase, port, length=rng.randrange(*length), gap=rng.randrange(*gap))


def rewrite_in_flight(net, phase, port):
    """Stage and command a label rewrite at phase start. Returns the command."""
    label = net.rng.choice(net.labels_to((port,), pop=False))
    route = net.routes[label]
    new = LabelRoute(route.next_hop, net.rng.getrandbits(20), pop=False)
    net.routes[label] = new
    return label, new, control.stage_and_command(phase, label, [new.word()], optional=True)


def command_end(command):
    """Time at which the last bit of a one-word command write rises."""
    return command.start_lo + last_bit_ns(0)


def case_resets(name, variant, seed):
    case, net, rng, _ = setup_case(name, variant, "core, SRAM, register and port soft resets in "
                                   "mid-traffic with table writes in flight, traffic right after", seed)

    # core reset
    phase = case.phase("core_reset")
    for _ in range(3):
        label = rng.choice(net.labels_to(CORE_PORTS, pop=False))
        route = LabelRoute(net.routes[label].next_hop, rng.getrandbits(20))
        net.routes[label] = route
        control.write_label(phase, label, route)
    at = 30000
    phase.event(at, "reset", "core")
    traffic_until(net, phase, range(8), at + 60000)

    # core reset while frames carry look-alike frames in their tails
    phase = case.phase("core_reset_tails")
    for number, at in enumerate((20000, 47000, 74000, 101000)):
        phase.event(at + 1000 * number, "reset", "core")
    for port in MPLS_PORTS:
        while phase.stream_end(port) < 130000:
            tail_frame(net, phase, port, rng.randrange(600, 1400), gap=rng.randrange(0, 40))

    # SRAM reset with a command in flight
    phase = case.phase("sram_reset")
    label, new, command = rewrite_in_flight(net, phase, 5)
    phase.place_spi()
    at = command_end(command) + 120
    phase.event(at, "reset", "sram")
    control.abandon_command(phase, command)
    control.write_label(phase, label, new)
    control.read_back(phase, label, False, [[new.word()]])
    traffic_until(net, phase, range(8), at + 60000)

    # register reset with a command in flight, the SPI stream idle around it
    phase = case.phase("reg_reset")
    label, new, command = rewrite_in_flight(net, phase, 2)
    phase.place_spi()
    at = command_end(command) + 200
    phase.event(at, "reset", "reg")
    control.abandon_command(phase, command, wait_ns=6000)
    control.write_label(phase, label, new)
    control.check_config(phase, net_config(net))
    traffic_until(net, phase, range(8), at + 60000)

    # port resets, one at a time
    phase = case.phase("port_resets")
    spacing = 30000
    for port in range(8):
        phase.event(20000 + spacing * port, "reset", ("port", port))
    for _ in range(4):
        label = rng.choice(net.labels_to(MPLS_PORTS, pop=False))
        route = LabelRoute(net.routes[label].next_hop, rng.getrandbits(20))
        net.routes[label] = route
        control.write_label(phase, label, route)
    traffic_until(net, phase, range(8), 20000 + spacing * 8 + 20000, length=(60, 1518), gap=(800, 1600))

    # Port resets with frames waiting in the port's rings, and in the middle
    # of a 2,000-byte frame on the port's own wire
    phase = case.phase("port_reset_queued")
    for port in (0, 1):
        for _ in range(2):
            encap(net, phase, port, egress=4, length=1518, gap=0, pop=False, depth=2)
    for port in (6, 7):
        for _ in range(2):
            decap(net, phase, port, egress=2, length=1518, gap=0, pop=False, depth=2)
    for port, egress in ((3, 5), (5, 3)):
        either(net, phase, port, egress=egress, length=2000, pop=False, depth=2)
        intact(net, phase, port)
    for port, at in ((4, 20000), (2, 21000), (3, 8000), (5, 9000)):
        phase.event(at, "reset", ("port", port))

    phase = case.phase("after")
    for port in range(8):
        for _ in range(4):
            intact(net, phase, port, gap=50)
    return case


def tail_frame(net, phase, port, length, gap):
    """An MPLS frame whose payload repeats, on every fifth word boundary, a
    complete Ethernet header for this port with ethertype 0x8847 and a label
    that is routed to the core. A receive FIFO that reopened in mid-frame
    would hand the parser such a tail as a new, forwardable frame."""
    label = pick_label(net, port, pop=False)
    entries = net.entries(label, 1)
    fake_label = pick_label(net, port, pop=False)
    fake = (net.port_mac[port].to_bytes(6, "big") + net.random_mac().to_bytes(6, "big")
            + reg.ETH_MPLS.to_bytes(2, "big") + stack_bytes([Entry(fake_label, 0, 1, 64)])
            + bytes([0x45, 0x00]))
    body = net.payload("ipv4", 1, port)
    while (14 + 4 + len(body)) % 4:
        body += b"\x00"
    while 14 + 4 + len(body) < length:
        body += fake
    frame = ethernet(net.port_mac[port], net.random_mac(), reg.ETH_MPLS, stack_bytes(entries) + body)
    return phase.frame(port, frame, gap)


def net_config(net):
    return Config(net.variant, list(net.port_mac), net.tunnel_src, net.local_ip, net.tunnel_ttl, True)


def case_sram_sweep(name, variant, seed, offsets):
    case, net, rng, _ = setup_case(name, variant, "SRAM soft reset at several offsets of a four-word "
                                   "table commit, read-back accepts the whole old or new entry", seed)
    index = net.free_hop()
    old = NextHop(6, net.random_mac(), rng.getrandbits(32))
    control.write_next_hop(case.phase("seed_entry"), index, old)
    for offset in offsets:
        phase = case.phase("sweep_%d" % offset)
        new = NextHop(old.port ^ 1, net.random_mac(), rng.getrandbits(32), 1)
        command = control.stage_and_command(phase, next_hop_address(index), new.words(), optional=True)
        phase.place_spi()
        phase.event(command_end(command) + offset, "reset", "sram")
        control.abandon_command(phase, command)
        control.read_back(phase, next_hop_address(index), True, [old.words(), new.words()])
        # rewrite it so that the next offset starts from a known entry
        control.write_next_hop(phase, index, new)
        old = new
    phase = case.phase("traffic")
    for port in range(8):
        for _ in range(3):
            intact(net, phase, port, gap=60)
    return case


def case_fwd(name, variant, seed):
    case, net, rng, _ = setup_case(name, variant, "forwarding disabled and enabled again, "
                                   "also under traffic", seed)
    phase = case.phase("disable")
    control.enable(phase, False)
    phase.read(reg.CONTROL, 0, 1)
    phase = case.phase("disabled")
    for port in range(8):
        for _ in range(4):
            intact(net, phase, port, gap=40)
        either(net, phase, port, label=5, pop=False, length=100, gap=40)
        if port in MPLS_PORTS:
            encap(net, phase, port, gap=40, length=100, pop=False, ethertype=reg.ETH_VLAN)
        else:
            decap(net, phase, port, gap=40, length=100, pop=False, version=5)
    phase = case.phase("toggle")
    control.enable(phase, True)
    phase.wait(20000)
    control.enable(phase, False)
    phase.wait(20000)
    control.enable(phase, True)
    traffic_until(net, phase, range(8), phase.spi_end() + 10000, gap=(300, 700))
    phase = case.phase("enabled")
    for port in range(8):
        for _ in range(4):
            intact(net, phase, port, gap=40)
    return case


def case_drift(name, variant, seed, duration_ns):
    case, net, rng, _ = setup_case(name, variant, "all eight PHYs at different clock offsets "
                                   "within 100 ppm at full rate", seed)
    offsets = [-100, 100, -73, 55, 88, -41, 31, -12]
    rng.shuffle(offsets)
    case.ppm = offsets
    phase = case.phase("full_rate")
    for port in range(8):
        egress = (port + 4) % 8
        while phase.stream_end(port) < duration_ns:
            length = random_length(rng, 0.6)
            if port in MPLS_PORTS:
                # 28 bytes more on the core wire, so the encapsulating side leaves that gap
                encap(net, phase, port, egress=egress, length=length, gap=30, pop=rng.random() < 0.2)
            else:
                decap(net, phase, port, egress=egress, length=length, gap=0, pop=rng.random() < 0.2)
    phase = case.phase("after")
    for port in range(8):
        for _ in range(3):
            intact(net, phase, port, gap=40)
    return case


def case_clock_loss(name, variant, seed):
    case, net, rng, _ = setup_case(name, variant, "receive clock of one port stops in mid-traffic and "
                                   "runs again, the other ports carry on", seed)
    phase = case.phase("clock_loss")
    stop, run = 40000, 90000
    phase.event(stop, "clock", (5, "stop"))
    phase.event(run, "clock", (5, "run"))
    traffic_until(net, phase, range(8), run + 16384 * 8 + 60000, gap=(1000, 2000))
    return case


# latency

LATENCY_LENGTHS = (60, 508, 1514, 2000)


def case_latency(name, variant, seed, full_rate_ns=40000):
    case, net, rng, _ = setup_case(name, variant, "isolated frames of 64, 512, 1518 and 2004 bytes with FCS "
                                   "in both directions on every port, then minimum frames at full rate on "
                                   "all eight ports, latency measured", seed)
    # Every port has an egress port of its own, and each frame waits until the
    # egress frame before it has left, so every egress port is idle.
    phase = case.phase("isolated")
    for port in range(8):
        egress = (port + 4) % 8
        previous = 0
        for length in LATENCY_LENGTHS:
            for depth in (1, 4):
                if port in CORE_PORTS:
                    depth = max(1, min(depth, (length - 49) // 4))
                either(net, phase, port, egress=egress, length=length, depth=depth, pop=False,
                       gap=previous + 400)
                previous = length

    phase = case.phase("full_rate")
    for port in range(8):
        egress = (port + 4) % 8
        while phase.stream_end(port) < full_rate_ns:
            either(net, phase, port, egress=egress, length=60, pop=False, gap=0,
                   depth=rng.randrange(1, 5) if port in MPLS_PORTS else rng.randrange(1, 3))
    return case


# line rate and policy drops

# Clock offsets of the PHYs in the rate cases, MPLS ports first. The core
# clock of the testbench is exact.
RATE_PPM = (100, -100, 50, -25, -100, 100, -40, 0)
# A frame's latency varies by less than this, so it is what one frame start
# can move each end of a rate window by when the egress is not saturated.
RATE_JITTER_NS = 2000.0
RATE_SETTLE_NS = 200000.0
# a 20 ms window keeps that within 100 ppm of the rate
RATE_DURATION_NS = 20200000.0


def line_rate(length, ppm=0):
    """Frames a second at line rate for a frame of `length` bytes without FCS."""
    return 125e6 * (1.0 + ppm * 1e-6) / (max(length, reg.MIN_FRAME) + 24)


def egress_length(spec, egress):
    lengths = {len(frame) for frame in spec.egress[egress]}
    if len(lengths) != 1:
        raise ValueError("a rate stream needs one egress length per frame")
    return lengths.pop()


def expected_rate(case, frames, egress):
    """Egress frame rate of one stream of equal frames at line rate, the
    smaller of the ingress rate at the source's offset and the egress line
    rate at the exact core clock."""
    first = frames[0]
    return min(line_rate(len(first.data), case.ppm[first.port]),
               line_rate(egress_length(first, egress)))


def add_rate(case, phase, port, egress, end_ns, frames=None):
    if frames is None:
        frames = phase.frames[port]
    rate = expected_rate(case, frames, egress)
    window = end_ns - RATE_SETTLE_NS
    margin = RATE_JITTER_NS / window
    phase.rate(egress, RATE_SETTLE_NS, end_ns, rate * (1.0 - margin), rate * (1.0 + margin))


def evaluate_through(case, phase):
    """Outcomes of the frames of `phase`, which the rate and counter records
    need before the case is rendered. Returns the counter ranges before the
    phase and leaves the case as it was, because render() evaluates again."""
    state, counters, punt = case.state, dict(case.counters), case.punt.copy()
    for earlier in case.phases[:case.phases.index(phase)]:
        case.evaluate(earlier)
        case.add_counts(earlier)
    before = dict(case.counters)
    case.evaluate(phase)
    case.state, case.counters, case.punt = state, counters, punt
    return before


def add_policy_drops(case, phase, port, egress, before, frames=None):
    """Counter ranges of one stream of equal frames at line rate into an egress
    port that it alone loads beyond line rate.

    The egress sends back to back from the first commit until its ring runs
    empty. When the last frame of the stream is committed or rolled back, the
    ring holds between 1,024 minus two frames and 1,024 words, and a frame's
    latency moves the first and the last commit by less than RATE_JITTER_NS.
    The forwarded frames are therefore the egress frame times between the
    first and the last ingress frame end, plus what the ring holds, give or
    take one frame for rounding at each end. `frames` are the routed frames
    of the stream when it also holds frames that are dropped early."""
    if frames is None:
        frames = phase.frames[port]
    words = math.ceil(egress_length(frames[0], egress) / 4)
    slot = 1.0 / line_rate(egress_length(frames[0], egress)) * 1e9
    span = frames[-1].end - frames[0].end
    low = math.floor((span - RATE_JITTER_NS) / slot + (reg.RING_WORDS - 2 * words) / words) - 1
    high = math.ceil((span + RATE_JITTER_NS) / slot + reg.RING_WORDS / words) + 1
    count = len(frames)
    if high >= count:
        raise ValueError("stream of port %d does not overload port %d" % (port, egress))
    context = reg.context_index(port)
    for address, add_low, add_high in (
            (reg.context_counter(context, reg.FORWARDED), low, high),
            (reg.context_counter(context, reg.RING_FULL), count - high, count - low),
            (reg.port_counter(egress, reg.TX_FRAMES), low, high)):
        base = before.get(address, (0, 0))
        if base[0] != base[1]:
            raise ValueError("counter %04x is not known exactly before phase %s" % (address, phase.name))
        phase.bound(address, base[0] + add_low, base[0] + add_high)


def add_no_drops(case, phase, port, egress, before, frames=None):
    """Counter ranges of a stream of equal frames at line rate that its egress
    port can carry. A transmitter faster than our clock gains on the egress
    only by its offset, and the ring absorbs that over the stream unless it
    exceeds what the ring holds less two frames."""
    if frames is None:
        frames = phase.frames[port]
    words = math.ceil(egress_length(frames[0], egress) / 4)
    slot = 1e9 / line_rate(egress_length(frames[0], egress))
    gained = len(frames) - 1 - (frames[-1].end - frames[0].end) / slot
    if gained > reg.RING_WORDS // words - 2:
        raise ValueError("stream of port %d gains %.1f frames on port %d" % (port, gained, egress))
    context = reg.context_index(port)
    for address, added in ((reg.context_counter(context, reg.FORWARDED), len(frames)),
                           (reg.context_counter(context, reg.RING_FULL), 0),
                           (reg.port_counter(egress, reg.TX_FRAMES), len(frames))):
        base = before.get(address, (0, 0))
        if base[0] != base[1]:
            raise ValueError("counter %04x is not known exactly before phase %s" % (address, phase.name))
        phase.bound(address, base[0] + added, base[0] + added)


def line_rate_stream(net, phase, port, egress, length, duration_ns):
    """Frames of one length back to back until duration_ns. The count is
    worked out first, because placing the stream after every frame would
    take quadratic time."""
    count = math.ceil(duration_ns / phase.byte_ns(port) / (length + 24)) + 1
    for index in range(count):
        if port in MPLS_PORTS:
            depth = 1 + index % 4
        else:
            # a minimum core frame holds two entries behind its outer headers
            depth = 1 + index % (2 if length < 64 else 4)
        either(net, phase, port, egress=egress, length=length, depth=depth, pop=False, gap=0)
    if phase.stream_end(port) < duration_ns:
        raise ValueError("stream of port %d ends early" % port)


def case_line_rate(name, variant, seed, length, duration_ns):
    case, net, rng, _ = setup_case(name, variant, "all eight ports at line rate in both directions with "
                                   "frames of %d bytes with FCS, egress frame rates measured" % (length + 4), seed)
    case.ppm = list(RATE_PPM)
    phase = case.phase("line_rate_%d" % (length + 4))
    phase.overloaded = set(CORE_PORTS)
    for port in range(8):
        line_rate_stream(net, phase, port, (port + 4) % 8, length, duration_ns)

    before = evaluate_through(case, phase)
    for port in range(8):
        egress = (port + 4) % 8
        add_rate(case, phase, port, egress, duration_ns)
        if port in MPLS_PORTS:
            add_policy_drops(case, phase, port, egress, before)
        else:
            add_no_drops(case, phase, port, egress, before)
    return case


def case_policy_drop(name, variant, seed, frames_per_port=600):
    case, net, rng, _ = setup_case(name, variant, "each MPLS port at line rate of minimum frames into "
                                   "its own core port, policy drops predicted per port", seed)
    case.ppm = list(RATE_PPM)
    phase = case.phase("overload")
    phase.overloaded = set(CORE_PORTS)
    for port in MPLS_PORTS:
        for index in range(frames_per_port):
            encap(net, phase, port, egress=port + 4, length=60, depth=1 + index % 4, pop=False, gap=0)
    before = evaluate_through(case, phase)
    for port in MPLS_PORTS:
        add_policy_drops(case, phase, port, port + 4, before)
    return case


# update protocol and MDIO

def case_protocol(name, variant, seed, offsets=(0,) + tuple(range(60, 420, 20)) + (600, 1000),
                  core_resets=(20000, 20311, 20677)):
    case, net, rng, _ = setup_case(name, variant, "MDIO through both masters, a route added under traffic, "
                                   "register soft resets during a four-word commit with a rewrite after, "
                                   "core soft resets in mid-traffic with frames right after", seed)
    phys = control.MdioPhys()

    # MDIO: writes and reads on both sides, an absent PHY and a PHY reset
    phase = case.phase("mdio")
    for side in (0, 1):
        for phy, register in ((0, 0), (3, 4), (1, 31)):
            control.mdio_write(phase, phys, side, phy, register, rng.getrandbits(16))
        for phy, register in ((0, 0), (3, 4), (1, 31), (2, 2), (7, 1)):
            control.mdio_read(phase, phys, side, phy, register)
    for side, phy, register in ((0, 0, 0), (0, 3, 4), (1, 1, 31), (1, 2, 2)):
        phase.mdio_check(side, phy, register, phys.read(side, phy, register))
    phase = case.phase("phy_reset")
    phase.write(reg.PHY_RESET, 1)
    phase.read(reg.PHY_RESET, 1, 3)
    phase.write(reg.PHY_RESET, 0)
    phys.reset(0)
    control.mdio_read(phase, phys, 0, 3, 4)
    control.mdio_read(phase, phys, 1, 3, 4)
    phase.mdio_check(0, 3, 4, phys.read(0, 3, 4))
    phase.mdio_check(1, 3, 4, phys.read(1, 3, 4))

    # A route added under traffic, next hop first and the label after its done.
    # Frames before the label's done count label_invalid and none nh_invalid.
    phase = case.phase("route_add")
    flows = []
    for port, egress in ((0, 5), (6, 2)):
        index = net.make_hop(egress)
        label = net.free_label()
        route = LabelRoute(index, rng.getrandbits(20))
        control.write_next_hop(phase, index, net.next_hops[index])
        control.write_label(phase, label, route)
        net.routes[label] = route
        flows.append((port, label))
    end = phase.spi_end() + 10000
    for port, label in flows:
        while phase.stream_end(port) < end:
            either(net, phase, port, label=label, pop=False, depth=rng.randrange(1, 3),
                   length=rng.randrange(90, 200), gap=rng.randrange(100, 200))

    # Register soft reset at offsets from the last bit of TBL_CMD of a next-hop
    # write, with lookups of that next hop running. TBL_STATUS must stay clear
    # (no stale done), and the rewrite must read back whole.
    label = rng.choice(net.labels_to((5,), pop=False))
    index = net.routes[label].next_hop
    for offset in offsets:
        phase = case.phase("reg_reset_%d" % offset)
        hop = net.next_hops[index]
        new = NextHop(hop.port, net.random_mac(), 0x0A900000 | rng.getrandbits(20))
        command = control.stage_and_command(phase, next_hop_address(index), new.words(), optional=True)
        phase.place_spi()
        phase.event(command_end(command) + offset, "reset", "reg")
        phase.wait(6000)
        command.effect.closes = phase.read(reg.TBL_STATUS, 0, control.STATUS_BITS)
        phase.wait(20000)
        phase.read(reg.TBL_STATUS, 0, control.STATUS_BITS)
        rewrite = NextHop(hop.port, net.random_mac(), 0x0A900000 | rng.getrandbits(20))
        control.write_next_hop(phase, index, rewrite)
        control.read_back(phase, next_hop_address(index), True, [rewrite.words()])
        net.next_hops[index] = rewrite
        end = phase.spi_end()
        while phase.stream_end(1) < end:
            encap(net, phase, 1, label=label, pop=False, depth=2, length=rng.randrange(60, 120),
                  gap=rng.randrange(300, 500))

    # Core soft reset among minimum frames on every port. With no frame longer
    # than 92 bytes on the wire the reset is taken within about 1 us, so
    # frames from 5 us on must be forwarded by their own lookups.
    for k, at in enumerate(core_resets):
        phase = case.phase("core_reset_%d" % k)
        phase.core_settle_ns = 5000.0
        phase.event(at, "reset", "core")
        for port in range(8):
            egress = (port + 4) % 8
            while phase.stream_end(port) < at + 30000:
                either(net, phase, port, egress=egress, length=rng.randrange(60, 65), pop=False,
                       depth=rng.randrange(1, 5) if port in MPLS_PORTS else rng.randrange(1, 3),
                       gap=30 if port in MPLS_PORTS else rng.randrange(0, 8))

    phase = case.phase("after")
    for port in range(8):
        for _ in range(3):
            intact(net, phase, port, gap=60)
    return case


# resets raised at the host port and the pins, with an access at their end

def sync_traffic(net, phase, frame_port, end, quiet_from):
    """Traffic on the other ports until end, and on frame_port until
    quiet_from, followed by one frame held for the reset end."""
    rng = net.rng
    traffic_until(net, phase, [p for p in range(8) if p != frame_port], end, gap=(100, 400))
    longest = (400 + 400 + 24 + 12) * phase.byte_ns(frame_port)
    while phase.stream_end(frame_port) + longest < quiet_from:
        either(net, phase, frame_port, length=rng.randrange(60, 400), gap=rng.randrange(100, 400))
    either(net, phase, frame_port, length=rng.randrange(60, 200), flags=("sync",))


def case_reset_sync(name, variant, seed):
    rng = random.Random(seed)
    case = ResetCase(name, variant, "core, SRAM, register and port soft resets written to SOFT_RESET, "
                     "RESET_N and a PLL lock loss, each in mid-traffic, with an SPI transaction and a "
                     "frame started at the reset end", seed)
    net = standard_net(case, rng)
    net.setup(case.phase("setup"))
    case.latency_ns = LATENCY_NS

    request = 30000
    for kind, port, frame_port in (("core", None, 1), ("sram", None, 5), ("reg", None, 2), ("port", 6, 6)):
        phase = case.phase("soft_" + (kind if port is None else "port_%d" % port))
        label = rng.choice(net.labels_to(CORE_PORTS if frame_port in MPLS_PORTS else MPLS_PORTS, pop=False))
        route = LabelRoute(net.routes[label].next_hop, rng.getrandbits(20))
        if kind == "sram":
            # staged before the reset, commanded at its end
            low, high = control.staged([route.word()])
            phase.write(reg.TBL_ADDR, label, *low, high)
        phase.wait(request - last_bit_ns(0) - phase.spi_end())
        phase.soft_reset(kind, port)
        phase.sync_spi(kind, port)
        if kind == "sram":
            effect = Effect(lambda state, a=label, w=route.word(): State(state.config, state.table.written(a, [w])),
                            addresses=frozenset([label]))
            command = phase.write(reg.TBL_CMD, reg.CMD_WRITE, effect=effect)
            control.finish_command(phase, command)
            control.read_back(phase, label, False, [[route.word()]])
        elif kind == "reg":
            control.write_label(phase, label, route)
        elif kind == "core":
            up = reg.STATUS_SRAM_UP | reg.STATUS_CORE_UP
            phase.read(reg.STATUS, up, up)
        else:
            phase.read(reg.STATUS, 1 << (8 + port), 1 << (8 + port))
        if kind in ("sram", "reg"):
            net.routes[label] = route
        sync_traffic(net, phase, frame_port, request + 60000, request - 1000)

    # The configuration is back at its reset values, so the first transactions
    # after the reset write it again.
    for kind, frame_port in (("full", 0), ("pll", 7)):
        phase = case.phase("pin_" + kind)
        at = 30000
        phase.wait(at - 2000)
        phase.pin_reset(at, kind)
        phase.sync_spi(kind)
        control.set_port_macs(phase, net.port_mac)
        control.set_tunnel(phase, net.tunnel_src, net.local_ip, net.tunnel_ttl)
        control.enable(phase, True)
        control.check_config(phase, net_config(net))
        release = at + PIN_NS
        sync_traffic(net, phase, frame_port, release + 200000, release + 120000)

    phase = case.phase("after")
    for port in range(8):
        for _ in range(3):
            intact(net, phase, port, gap=60)
    return case


# equal-cost groups

ENCAP_GROUP = 341
DECAP_GROUP = 1023
SHARE_SIGMAS = 4.5


def group_net(case, rng, plain=True):
    """With `plain`, one next hop and one route a port for traffic outside the groups."""
    net = Net(case, rng)
    for port in range(8 if plain else 0):
        net.make_route(port, hop=net.make_hop(port))
    net.special = {}
    return net


def add_group(net, group, ports, loopback=0, slots=8):
    """Member slots of a group, member m on ports[m % len(ports)]. The first
    `loopback` members are addressed to the gateway's own port and tunnel
    address, so that their egress frames can be sent back in."""
    members = []
    for member in range(slots):
        port = ports[member % len(ports)]
        if member < loopback:
            hop = NextHop(port, net.port_mac[port], net.local_ip, MEMBER)
        else:
            hop = NextHop(port, 0x0E0000000000 | net.rng.getrandbits(32) << 8 | member,
                          0x0A400000 | net.rng.getrandbits(20), MEMBER)
        net.next_hops[group_slot(group, member)] = hop
        members.append(hop)
    return members


def group_route(net, group, count, out_label=None):
    label = net.free_label()
    if out_label is None:
        out_label = net.rng.getrandbits(20)
    net.routes[label] = LabelRoute.to_group(group, count, out_label)
    return label


def make_flows(net, label, count, ports):
    """Flows of one label, each a stack of two to four entries on one port.
    The stacks differ below the top, because a flow is its stack."""
    return [(ports[k % len(ports)], [label] + [net.rng.getrandbits(20) for _ in range(net.rng.randrange(1, 4))])
            for k in range(count)]


def flow_frame(net, phase, flow, gap, flags=()):
    """A frame of the flow with its own TC, TTL and payload. A TTL of 3 or more
    leaves at least 2 for a second gateway."""
    rng = net.rng
    port, labels = flow
    entries = [Entry(label, rng.randrange(8), int(i == len(labels) - 1), rng.randrange(3, 256))
               for i, label in enumerate(labels)]
    if port in MPLS_PORTS:
        frame = net.mpls_frame(port, entries, rng.randrange(60, 200))
    else:
        frame = net.core_frame(port, entries, rng.randrange(90, 220), rng.choice(["ipv4", "ipv6", "other"]))
    return phase.frame(port, frame, gap, flags)


def send_flows(net, phase, flows, frames_per_flow=1, gap=(300, 700)):
    """Frames of every flow in random order. Returns (flow, frame) pairs."""
    order = [flow for flow in flows for _ in range(frames_per_flow)]
    net.rng.shuffle(order)
    return [(id(flow), flow_frame(net, phase, flow, net.rng.randrange(*gap))) for flow in order]


def flows_until(net, phase, flows, end, gap=(300, 700)):
    by_port = {}
    for flow in flows:
        by_port.setdefault(flow[0], []).append(flow)
    sent = []
    for port, port_flows in sorted(by_port.items()):
        while phase.stream_end(port) < end:
            flow = net.rng.choice(port_flows)
            sent.append((id(flow), flow_frame(net, phase, flow, net.rng.randrange(*gap))))
    return sent


def egress_hops(spec):
    """(port, destination MAC) of every alternative of a frame."""
    return {(port, int.from_bytes(frame[0:6], "big")) for port, frames in spec.egress.items() for frame in frames}


def member_of(spec, members):
    if spec.ctx != {reg.FORWARDED} or len(spec.egress) != 1:
        raise ValueError("frame of port %d has outcomes %s" % (spec.port, sorted(spec.ctx, key=str)))
    (hop,) = egress_hops(spec)
    return [(m.port, m.mac) for m in members].index(hop)


def share_bound(flows, count, member):
    """Flow counts of a member between the binomial quantiles at the tail that
    a normal distribution leaves beyond SHARE_SIGMAS. Exact quantiles, because
    the upper tail of a small share is much heavier than the normal one."""
    share = sum(1 for byte in range(256) if byte * count >> 8 == member) / 256.0
    tail = 0.5 * math.erfc(SHARE_SIGMAS / math.sqrt(2.0))
    mass = [math.comb(flows, k) * share ** k * (1.0 - share) ** (flows - k) for k in range(flows + 1)]
    low = next(k for k in range(flows + 1) if sum(mass[:k + 1]) > tail)
    high = next(k for k in range(flows, -1, -1) if sum(mass[k:]) > tail)
    return low, high


def check_shares(what, sent, members, count):
    """Every frame of a flow leaves through one member, every member carries
    some flows, and each member's share lies within its binomial bound."""
    chosen = {}
    for flow, spec in sent:
        member = member_of(spec, members[:count])
        if chosen.setdefault(flow, member) != member:
            raise ValueError("%s: a flow moved from member %d to %d" % (what, chosen[flow], member))
    shares = [0] * count
    for member in chosen.values():
        shares[member] += 1
    for member, share in enumerate(shares):
        low, high = share_bound(len(chosen), count, member)
        if share == 0 or not low <= share <= high:
            raise ValueError("%s: member %d carries %d of %d flows, bound %d to %d"
                             % (what, member, share, len(chosen), low, high))
    return chosen


def ecmp_groups(net, loopback=4):
    """An encapsulating group whose members 0 to 3 loop back to the core ports
    and a decapsulating group, each named by labels of every count."""
    encap_members = add_group(net, ENCAP_GROUP, CORE_PORTS, loopback)
    decap_members = add_group(net, DECAP_GROUP, MPLS_PORTS)
    decap_labels = {count: group_route(net, DECAP_GROUP, count) for count in range(1, 9)}
    # flows of counts 2 and 4 come back in through the decapsulating groups of 8 and 5
    series = {2: 8, 4: 5}
    encap_labels = {count: group_route(net, ENCAP_GROUP, count, decap_labels.get(series.get(count)))
                    for count in range(1, 9)}
    return encap_members, decap_members, encap_labels, decap_labels, series


def groups_phase(case, name, swap_encap=False, swap_decap=False):
    phase = case.phase(name)
    value = control.set_control(phase, True, True, swap_encap, swap_decap)
    phase.read(reg.CONTROL, value, 0xF)
    return phase


def case_ecmp(name, variant, seed, flows=6, series_flows=128, rewrite_rounds=0, gap=(150, 400)):
    """`flows` is the number of flows a label has for each member of its count,
    plus eight. Two frames a flow need a wider gap than one."""
    rng = random.Random(seed)
    case = Case(name, variant, "groups of every count in both directions on all ports, member shares "
                "and flows kept, both byte swaps, encapsulated frames sent back in and decapsulated "
                "through a group" + (", member failover and label moves" if rewrite_rounds else ""), seed)
    net = group_net(case, rng, plain=False)
    encap_members, decap_members, encap_labels, decap_labels, series = ecmp_groups(net)
    rewrite = rewrite_groups(net) if rewrite_rounds else None
    net.setup(case.phase("setup"))
    case.latency_ns = LATENCY_NS

    groups_phase(case, "groups_on")
    traffic = {}
    for count in range(1, 9):
        label_flows = flows * count + 8
        traffic[("encap", count)] = (make_flows(net, encap_labels[count], series_flows if count in series
                                                else label_flows, MPLS_PORTS), encap_members)
        traffic[("decap", count)] = (make_flows(net, decap_labels[count], label_flows, CORE_PORTS),
                                     decap_members)

    def run(phase_name, frames_per_flow):
        wider = (gap[0] + 50, gap[1] + 100) if frames_per_flow > 1 else gap
        phase = case.phase(phase_name)
        sent = {key: send_flows(net, phase, key_flows, frames_per_flow, wider)
                for key, (key_flows, _) in traffic.items()}
        return phase, sent

    default_phase, default_sent = run("ecmp", 2)
    groups_phase(case, "swap_encap", True, False)
    swapped_sent = {"encap": run("ecmp_swap_encap", 1)[1]}
    groups_phase(case, "swap_decap", False, True)
    swapped_sent["decap"] = run("ecmp_swap_decap", 1)[1]
    groups_phase(case, "swap_off")

    # series: the frames that left through a loopback member come back in on
    # that port, and their new top label names a decapsulating group
    evaluate_through(case, default_phase)
    phase = case.phase("series")
    series_sent = {}
    for count, decap_count in sorted(series.items()):
        seen = set()
        for flow, spec in default_sent[("encap", count)]:
            if flow in seen:
                continue
            seen.add(flow)
            member = member_of(spec, encap_members[:count])
            (port, (frame,)), = spec.egress.items()
            if encap_members[member].mac != net.port_mac[port]:
                continue
            series_sent.setdefault((count, member), []).append(
                (flow, phase.frame(port, frame, rng.randrange(100, 300))))
    evaluate_through(case, phase)

    # each swap moves flows of its own direction only
    for (direction, count), (_, members) in traffic.items():
        default = check_shares("%s count %d" % (direction, count), default_sent[(direction, count)], members, count)
        for swapped, sent in swapped_sent.items():
            moved = check_shares("%s count %d, %s swap" % (direction, count, swapped),
                                 sent[(direction, count)], members, count)
            if (moved != default) != (count > 1 and swapped == direction):
                raise ValueError("%s count %d: the %s swap moved %s flows" % (direction, count, swapped,
                                 "some" if moved != default else "no"))
    for (count, member), sent in sorted(series_sent.items()):
        check_shares("series count %d member %d" % (count, member), sent, decap_members, series[count])

    if rewrite_rounds:
        rewrite_phases(case, net, rewrite, rewrite_rounds, 8 * flows + 8)
    return case


# member failover and label moves

def rewrite_groups(net):
    """Groups A and C on the core side, B and D on the MPLS side. Members 1
    and 2 of A share a port, those of B do not."""
    groups = {"A": (17, add_group(net, 17, (4, 5, 5, 6))), "C": (18, add_group(net, 18, (7, 6, 5, 4))),
              "B": (40, add_group(net, 40, MPLS_PORTS)), "D": (41, add_group(net, 41, (3, 2, 1, 0)))}
    encap = group_route(net, groups["A"][0], 4)
    decap = group_route(net, groups["B"][0], 3)
    return {"groups": groups, "labels": {"encap": [encap, "A", 4], "decap": [decap, "B", 3]}}


def rewrite_phases(case, net, rewrite, rounds, flows=40):
    rng = net.rng
    groups, labels = rewrite["groups"], rewrite["labels"]
    flow_sets = {"encap": make_flows(net, labels["encap"][0], flows, MPLS_PORTS),
                 "decap": make_flows(net, labels["decap"][0], flows, CORE_PORTS)}
    moves = {"encap": (("C", 7), ("A", 4)), "decap": (("D", 8), ("B", 3))}
    for round_index in range(rounds):
        # a steady phase gives each flow its member before the failover
        steady = case.phase("steady_%d" % round_index)
        sent = {side: send_flows(net, steady, flow_sets[side]) for side in flow_sets}
        evaluate_through(case, steady)
        before = {}
        for side, (label, key, count) in labels.items():
            members = groups[key][1]
            before[side] = check_shares("%s steady %d" % (side, round_index), sent[side], members, count)

        # member 1 fails and takes a copy of member 2 in one write
        phase = case.phase("failover_%d" % round_index)
        failed = {}
        for side, (label, key, count) in labels.items():
            group, members = groups[key]
            failed[side] = (members[1], members[2], key)
            members[1] = members[2]
            net.next_hops[group_slot(group, 1)] = members[2]
            control.write_next_hop(phase, group_slot(group, 1), members[2])
        end = phase.spi_end() + 20000
        during = {side: flows_until(net, phase, flow_sets[side], end) for side in flow_sets}
        evaluate_through(case, phase)
        for side, sent_side in during.items():
            old, new, _ = failed[side]
            for flow, spec in sent_side:
                hops = egress_hops(spec)
                if spec.ctx != {reg.FORWARDED} or not hops:
                    raise ValueError("failover: frame not forwarded")
                if before[side][flow] == 1:
                    if not hops <= {(old.port, old.mac), (new.port, new.mac)}:
                        raise ValueError("failover: a flow of member 1 left elsewhere")
                elif len(hops) != 1:
                    raise ValueError("failover: a flow of another member has alternatives")
        after = case.phase("failover_after_%d" % round_index)
        sent = {side: send_flows(net, after, flow_sets[side]) for side in flow_sets}
        evaluate_through(case, after)
        for side, sent_side in sent.items():
            for flow, spec in sent_side:
                expected = 2 if before[side][flow] == 1 else before[side][flow]
                members = groups[labels[side][1]][1]
                if egress_hops(spec) != {(members[expected].port, members[expected].mac)}:
                    raise ValueError("failover: flow not on its expected member")

        # the labels move to a group with another count, under traffic
        phase = case.phase("move_%d" % round_index)
        allowed = {}
        for side in labels:
            old_key, old_count = labels[side][1:]
            key, count = moves[side][round_index % 2]
            labels[side][1:] = [key, count]
            allowed[side] = {(m.port, m.mac) for m in groups[old_key][1][:old_count] + groups[key][1][:count]}
            route = LabelRoute.to_group(groups[key][0], count, rng.getrandbits(20))
            net.routes[labels[side][0]] = route
            control.write_label(phase, labels[side][0], route)
        end = phase.spi_end() + 20000
        during = {side: flows_until(net, phase, flow_sets[side], end) for side in flow_sets}
        evaluate_through(case, phase)
        for side, sent_side in during.items():
            for flow, spec in sent_side:
                hops = egress_hops(spec)
                if spec.ctx != {reg.FORWARDED} or not 1 <= len(hops) <= 2 or not hops <= allowed[side]:
                    raise ValueError("label move: frame with outcomes %s" % spec.ctx)
        after = case.phase("move_after_%d" % round_index)
        sent = {side: send_flows(net, after, flow_sets[side]) for side in flow_sets}
        evaluate_through(case, after)
        for side, (label, key, count) in labels.items():
            check_shares("%s moved %d" % (side, round_index), sent[side], groups[key][1], count)

        # the failed member comes back before the next round
        phase = case.phase("repair_%d" % round_index)
        for side, (old, new, key) in failed.items():
            group, members = groups[key]
            members[1] = old
            net.next_hops[group_slot(group, 1)] = members[1]
            control.write_next_hop(phase, group_slot(group, 1), members[1])


def case_ecmp_rewrite(name, variant, seed, rounds=1):
    rng = random.Random(seed)
    case = Case(name, variant, "a member slot rewritten in place under traffic with a copy of another "
                "member, then labels moved to groups of other counts under traffic", seed)
    net = group_net(case, rng, plain=False)
    rewrite = rewrite_groups(net)
    net.setup(case.phase("setup"))
    case.latency_ns = LATENCY_NS
    groups_phase(case, "groups_on")
    rewrite_phases(case, net, rewrite, rounds)
    return case


# a release 1.0 table read with groups on

def case_ecmp_legacy(name, variant, seed, frames_per_label=12):
    rng = random.Random(seed)
    case = Case(name, variant, "release 1.0 table with unicast next hops at and above 8192, forwarded "
                "with groups off, every such frame nh_invalid with groups on", seed)
    net = group_net(case, rng)
    legacy = {}
    # 9005 and 16383 name groups 101 and 1023 of six and eight members, whose
    # slots hold the type 1 entries around them
    routed = (9000, 9005, 8192, 8191, 16376, 16383)
    for indices, ports in ((range(9000, 9006), CORE_PORTS), ((8192, 8191), CORE_PORTS),
                           (range(16376, 16384), MPLS_PORTS)):
        for k, index in enumerate(indices):
            port = ports[k % 4]
            net.next_hops[index] = NextHop(port, 0x0E0000000000 | rng.getrandbits(24) << 16 | index,
                                           0x0A000000 | index)
            if index in routed:
                label = net.free_label()
                net.routes[label] = LabelRoute(index, rng.getrandbits(20))
                legacy[label] = (index, port)
    # a group of type 2 members read with groups off, and a type 2 entry at a unicast index
    members = add_group(net, 5, CORE_PORTS, slots=3)
    grouped = group_route(net, 5, 3)
    member_index = net.free_hop()
    net.next_hops[member_index] = NextHop(4, 0x0E0000000000 | rng.getrandbits(32) << 8, 0x0A0000FF, MEMBER)
    unicast_member = net.free_label()
    net.routes[unicast_member] = LabelRoute(member_index, rng.getrandbits(20))
    net.setup(case.phase("setup"))
    case.latency_ns = LATENCY_NS

    flows = []
    for label, (index, port) in sorted(legacy.items()):
        flows += make_flows(net, label, frames_per_label, MPLS_PORTS if port in CORE_PORTS else CORE_PORTS)
    flows += make_flows(net, grouped, 24, MPLS_PORTS)
    flows += make_flows(net, unicast_member, 4, MPLS_PORTS)
    by_flow = {id(flow): flow for flow in flows}

    def traffic(phase_name):
        phase = case.phase(phase_name)
        sent = send_flows(net, phase, flows, 1, gap=(100, 300))
        for port in range(8):
            for _ in range(3):
                either(net, phase, port, gap=100, length=rng.randrange(64, 300), pop=False)
        return phase, sent

    phases = [traffic("release")]
    groups_phase(case, "groups_on")
    phases.append(traffic("groups"))
    phase = case.phase("groups_off")
    control.set_control(phase, True)
    phase.read(reg.CONTROL, 1, 0xF)
    phases.append(traffic("release_again"))

    evaluate_through(case, phases[-1][0])
    for (phase, sent), groups in zip(phases, (False, True, False)):
        for flow, spec in sent:
            label = by_flow[flow][1][0]
            if label in legacy:
                index, port = legacy[label]
                hop = net.next_hops[index]
                if groups and index >= 8192:
                    if spec.ctx != {reg.NH_INVALID} or spec.egress:
                        raise ValueError("index %d with groups on is not nh_invalid" % index)
                elif egress_hops(spec) != {(hop.port, hop.mac)} or spec.ctx != {reg.FORWARDED}:
                    raise ValueError("index %d not forwarded to its own entry" % index)
            elif label == grouped:
                if groups:
                    member_of(spec, members[:3])
                elif spec.ctx != {reg.NH_INVALID}:
                    raise ValueError("a member slot read as unicast is not nh_invalid")
            elif spec.ctx != {reg.NH_INVALID}:
                raise ValueError("a type 2 entry read as unicast is not nh_invalid")
    return case


# soft resets with groups in use

def case_ecmp_resets(name, variant, seed, flows=24):
    rng = random.Random(seed)
    case = Case(name, variant, "core and SRAM soft resets in mid-traffic with groups in use, a member "
                "slot write in flight at the SRAM reset", seed)
    net = group_net(case, rng, plain=False)
    encap_members, decap_members, encap_labels, decap_labels, _ = ecmp_groups(net, loopback=0)
    net.setup(case.phase("setup"))
    case.latency_ns = LATENCY_NS
    groups_phase(case, "groups_on")
    flow_list = []
    for count in (2, 5, 8):
        flow_list += make_flows(net, encap_labels[count], flows, MPLS_PORTS)
        flow_list += make_flows(net, decap_labels[count], flows, CORE_PORTS)

    # core reset
    phase = case.phase("core_reset")
    at = 30000
    phase.event(at, "reset", "core")
    flows_until(net, phase, flow_list, at + 60000, gap=(200, 600))

    # SRAM reset with a failover write of a member slot in flight
    phase = case.phase("sram_reset")
    slot = group_slot(ENCAP_GROUP, 3)
    copy = encap_members[6]
    command = control.stage_and_command(phase, next_hop_address(slot), copy.words(), optional=True)
    phase.place_spi()
    at = command_end(command) + 120
    phase.event(at, "reset", "sram")
    control.abandon_command(phase, command)
    control.write_next_hop(phase, slot, copy)
    control.read_back(phase, next_hop_address(slot), True, [copy.words()])
    net.next_hops[slot] = copy
    encap_members[3] = copy
    flows_until(net, phase, flow_list, at + 60000, gap=(200, 600))

    # both resets keep CONTROL, and every flow is on its member again
    phase = case.phase("after")
    phase.read(reg.CONTROL, 0x3, 0xF)
    sent = send_flows(net, phase, flow_list, 1)
    evaluate_through(case, phase)
    for flow, spec in sent:
        label = next(f for f in flow_list if id(f) == flow)[1][0]
        count = next(c for c in (2, 5, 8) if label in (encap_labels[c], decap_labels[c]))
        member_of(spec, (encap_members if label == encap_labels[count] else decap_members)[:count])
    return case


# resets raised at the host port and the pins with groups in use

def sync_flows(net, phase, flows, frame_port, end, quiet_from):
    """Flows on the other ports until end, and on frame_port until quiet_from,
    followed by one frame of its flows held for the reset end."""
    rng = net.rng
    sent = flows_until(net, phase, [flow for flow in flows if flow[0] != frame_port], end, gap=(200, 600))
    own = [flow for flow in flows if flow[0] == frame_port]
    longest = (220 + 600 + 24 + 12) * phase.byte_ns(frame_port)
    while phase.stream_end(frame_port) + longest < quiet_from:
        flow = rng.choice(own)
        sent.append((id(flow), flow_frame(net, phase, flow, rng.randrange(200, 600))))
    flow = rng.choice(own)
    sent.append((id(flow), flow_frame(net, phase, flow, 0, ("sync",))))
    return sent


def check_hops(what, sent, allowed, after=None):
    """Every frame that may be forwarded leaves only through the hops its flow
    allows. Frames whose first byte comes at or after `after` must all be
    forwarded. Returns the number of frames that surely are."""
    sure = 0
    for flow, spec in sent:
        hops = egress_hops(spec)
        if reg.FORWARDED in spec.ctx and not hops <= allowed[flow]:
            raise ValueError("%s: a frame of port %d may leave through another member" % (what, spec.port))
        if spec.ctx == {reg.FORWARDED} and not spec.tx_maybe:
            sure += 1
        elif after is not None and spec.start >= after:
            raise ValueError("%s: a frame of port %d at %.0f ns is not surely forwarded"
                             % (what, spec.port, spec.start))
    return sure


def case_ecmp_reset_sync(name, variant, seed, flows=6):
    rng = random.Random(seed)
    case = ResetCase(name, variant, "register soft reset written to SOFT_RESET with a member slot write "
                     "before it, RESET_N and a PLL lock loss, each in mid-traffic with groups in use in both "
                     "directions and both byte swaps set, an SPI transaction and a frame at each reset end, "
                     "CONTROL kept or cleared, every flow on its member again after the restore", seed)
    net = group_net(case, rng, plain=False)
    encap_members, decap_members, encap_labels, decap_labels, _ = ecmp_groups(net, loopback=0)
    net.setup(case.phase("setup"))
    case.latency_ns = LATENCY_NS
    groups = control.set_control(case.phases[-1], True, True, True, True)

    traffic = {}
    for count in (2, 5, 8):
        traffic[("encap", count)] = (make_flows(net, encap_labels[count], flows * count + 8, MPLS_PORTS),
                                     encap_members)
        traffic[("decap", count)] = (make_flows(net, decap_labels[count], flows * count + 8, CORE_PORTS),
                                     decap_members)
    flow_list = [flow for key_flows, _ in traffic.values() for flow in key_flows]

    # every flow once, for its member
    phase = case.phase("steady")
    phase.read(reg.CONTROL, groups, 0xF)
    sent = send_flows(net, phase, flow_list, 1, gap=(200, 500))
    evaluate_through(case, phase)
    chosen = {}
    for (direction, count), (key_flows, members) in traffic.items():
        ids = {id(flow) for flow in key_flows}
        chosen.update({flow: (direction, member) for flow, member in
                       check_shares("%s count %d" % (direction, count), [item for item in sent if item[0] in ids],
                                    members, count).items()})

    def allowed_hops():
        return {flow: {(hop.port, hop.mac)} for flow, hop in
                ((flow, (encap_members if direction == "encap" else decap_members)[member])
                 for flow, (direction, member) in chosen.items())}

    # Register soft reset. The member write before it has completed when the
    # reset lands, so its done is lost and the entry is written again.
    phase = case.phase("soft_reg")
    request = 40000
    slot = group_slot(DECAP_GROUP, 4)
    old = decap_members[4]
    new = NextHop(old.port, 0x0E0000000000 | rng.getrandbits(32) << 8 | 0xF4,
                  0x0A400000 | rng.getrandbits(20), MEMBER)
    pause = phase.wait(0)
    command = control.stage_and_command(phase, next_hop_address(slot), new.words(), optional=True)
    pause.wait = request - last_bit_ns(0) - phase.spi_end()
    phase.soft_reset("reg")
    phase.sync_spi("reg")
    phase.read(reg.CONTROL, groups, 0xF)
    command.effect.closes = phase.read(reg.TBL_STATUS, 0, control.STATUS_BITS)
    control.write_next_hop(phase, slot, new)
    control.read_back(phase, next_hop_address(slot), True, [new.words()])
    net.next_hops[slot] = new
    allowed = allowed_hops()
    decap_members[4] = new
    for flow, hops in allowed_hops().items():
        allowed[flow] |= hops
    sent = sync_flows(net, phase, flow_list, 2, request + 60000, request - 1000)
    evaluate_through(case, phase)
    check_hops("register reset", sent, allowed, 0.0)

    # RESET_N and lock loss clear CONTROL and the counters, and the control
    # processor writes the configuration again at once
    for kind, frame_port in (("full", 0), ("pll", 7)):
        phase = case.phase("pin_" + kind)
        at = 30000
        phase.wait(at - 2000)
        phase.pin_reset(at, kind)
        phase.sync_spi(kind)
        phase.read(reg.CONTROL, 0, 0xF)
        phase.read(reg.context_counter(0, reg.FORWARDED), 0)
        phase.read(reg.port_counter(4, reg.TX_FRAMES), 0)
        phase.read(reg.TUNNEL_TTL, reg.TUNNEL_TTL_RESET, 0xFF)
        phase.read(reg.LOCAL_IP, 0)
        control.set_port_macs(phase, net.port_mac)
        control.set_tunnel(phase, net.tunnel_src, net.local_ip, net.tunnel_ttl)
        control.set_control(phase, True, True, True, True)
        control.check_config(phase, net_config(net))
        phase.read(reg.CONTROL, groups, 0xF)
        release = at + PIN_NS
        sent = sync_flows(net, phase, flow_list, frame_port, release + 240000, release + 120000)
        evaluate_through(case, phase)
        sure = check_hops(kind + " reset", sent, allowed_hops(), release + CLOCK_HOLD_NS + 30000)
        if sure < 100:
            raise ValueError("%s reset: only %d frames surely forwarded after the restore" % (kind, sure))

    phase = case.phase("after")
    phase.read(reg.CONTROL, groups, 0xF)
    sent = send_flows(net, phase, flow_list, 1, gap=(200, 500))
    evaluate_through(case, phase)
    check_hops("after", sent, allowed_hops(), 0.0)
    return case


# pops through a group

POP_ENCAP_GROUP = 77
POP_DECAP_GROUP = 600
SIDE_ENCAP_GROUP = 78
SIDE_DECAP_GROUP = 601


def emptied_frames(net, phase, label, ports, count):
    """Frames whose stack is the label alone, so that the pop empties it."""
    rng = net.rng
    sent = []
    for k in range(count):
        port = ports[k % len(ports)]
        entry = Entry(label, rng.randrange(8), 1, rng.randrange(3, 256))
        if port in MPLS_PORTS:
            frame = net.mpls_frame(port, [entry], rng.randrange(60, 200))
        else:
            frame = net.core_frame(port, [entry], rng.randrange(90, 220), ("ipv4", "ipv6", "other")[k % 3])
        sent.append(phase.frame(port, frame, rng.randrange(150, 400)))
    return sent


def case_ecmp_pop(name, variant, seed, flows=6, emptied=6):
    rng = random.Random(seed)
    case = Case(name, variant, "labels that pop their top entry and name a group, in both directions, member "
                "shares and flows kept under both byte swaps, stacks emptied by the pop, a member on the "
                "arrival side", seed)
    net = group_net(case, rng, plain=False)
    encap_members = add_group(net, POP_ENCAP_GROUP, CORE_PORTS)
    decap_members = add_group(net, POP_DECAP_GROUP, MPLS_PORTS)
    # member 1 of these groups sits on the arrival side
    side_encap = add_group(net, SIDE_ENCAP_GROUP, (4, 1, 6), slots=3)
    side_decap = add_group(net, SIDE_DECAP_GROUP, (0, 5, 2), slots=3)
    traffic = {}
    for count in (2, 3, 6, 8):
        label = net.free_label()
        net.routes[label] = LabelRoute.to_group(POP_ENCAP_GROUP, count, rng.getrandbits(20), pop=True)
        traffic[("encap", count)] = (label, make_flows(net, label, flows * count + 8, MPLS_PORTS), encap_members)
        label = net.free_label()
        net.routes[label] = LabelRoute.to_group(POP_DECAP_GROUP, count, rng.getrandbits(20), pop=True)
        traffic[("decap", count)] = (label, make_flows(net, label, flows * count + 8, CORE_PORTS), decap_members)
    side = {}
    for direction, group, members, ports in (("encap", SIDE_ENCAP_GROUP, side_encap, MPLS_PORTS),
                                             ("decap", SIDE_DECAP_GROUP, side_decap, CORE_PORTS)):
        label = net.free_label()
        net.routes[label] = LabelRoute.to_group(group, 3, rng.getrandbits(20), pop=True)
        side[direction] = (make_flows(net, label, 40, ports), members)
    net.setup(case.phase("setup"))
    case.latency_ns = LATENCY_NS
    groups_phase(case, "groups_on")

    flow_list = [flow for _, key_flows, _ in traffic.values() for flow in key_flows]
    flow_list += [flow for key_flows, _ in side.values() for flow in key_flows]

    def run(phase_name, frames_per_flow):
        phase = case.phase(phase_name)
        sent = send_flows(net, phase, flow_list, frames_per_flow, (250, 500) if frames_per_flow > 1 else (150, 400))
        singles = {key: emptied_frames(net, phase, label, MPLS_PORTS if key[0] == "encap" else CORE_PORTS, emptied)
                   for key, (label, _, _) in traffic.items()}
        evaluate_through(case, phase)
        return sent, singles

    pop_sent, pop_singles = run("pop", 2)
    groups_phase(case, "swap_both", True, True)
    swap_sent, swap_singles = run("pop_swap", 1)
    groups_phase(case, "swap_off")

    for (direction, count), (label, key_flows, members) in traffic.items():
        ids = {id(flow) for flow in key_flows}
        default = check_shares("pop %s count %d" % (direction, count),
                               [item for item in pop_sent if item[0] in ids], members, count)
        swapped = check_shares("pop %s count %d, swapped" % (direction, count),
                               [item for item in swap_sent if item[0] in ids], members, count)
        if (swapped != default) != (count > 1):
            raise ValueError("pop %s count %d: the swap moved %s flows" % (direction, count,
                             "some" if swapped != default else "no"))
        # The pop toward the core needs an entry below the top. Toward the
        # MPLS side an IPv4 or IPv6 payload takes its own ethertype.
        for singles in (pop_singles[(direction, count)], swap_singles[(direction, count)]):
            for k, spec in enumerate(singles):
                if direction == "encap" or k % 3 == 2:
                    if spec.ctx != {reg.POP_EMPTY} or spec.egress:
                        raise ValueError("emptied %s stack not pop_empty" % direction)
                    continue
                member_of(spec, members[:count])
                (frame,), = spec.egress.values()
                if int.from_bytes(frame[12:14], "big") != (reg.ETH_IPV4, reg.ETH_IPV6)[k % 3]:
                    raise ValueError("emptied decapsulated stack with the wrong ethertype")

    for direction, (key_flows, members) in side.items():
        ids = {id(flow) for flow in key_flows}
        outcomes = set()
        for flow, spec in pop_sent + swap_sent:
            if flow not in ids:
                continue
            if spec.ctx == {reg.WRONG_SIDE} and not spec.egress:
                outcomes.add(1)
            else:
                outcomes.add(member_of(spec, [members[0], members[2]]) * 2)
        if outcomes != {0, 1, 2}:
            raise ValueError("%s group with a member on the arrival side: outcomes %s" % (direction, outcomes))
    return case


CASES = []


def register_cases():
    for tag, variant in VARIANTS:
        seed = 1000 + 100 * variant
        CASES.extend([
            ("ci_basic_" + tag, lambda n, v=variant, s=seed: case_basic(n, v, s + 1)),
            ("ci_lengths_" + tag, lambda n, v=variant, s=seed: case_lengths(n, v, s + 2)),
            ("ci_drops_" + tag, lambda n, v=variant, s=seed: case_drops(n, v, s + 3)),
            ("ci_rewrite_" + tag, lambda n, v=variant, s=seed: case_rewrite(n, v, s + 4, 2)),
            ("ci_burst_" + tag, lambda n, v=variant, s=seed: case_burst(n, v, s + 5)),
            ("ci_resets_" + tag, lambda n, v=variant, s=seed: case_resets(n, v, s + 6)),
            ("ci_sramsweep_" + tag, lambda n, v=variant, s=seed:
                case_sram_sweep(n, v, s + 7, list(range(0, 400, 20)))),
            ("ci_fwd_" + tag, lambda n, v=variant, s=seed: case_fwd(n, v, s + 8)),
            ("ci_drift_" + tag, lambda n, v=variant, s=seed: case_drift(n, v, s + 9, 150000)),
            ("ci_clockloss_" + tag, lambda n, v=variant, s=seed: case_clock_loss(n, v, s + 10)),
            ("ci_latency_" + tag, lambda n, v=variant, s=seed: case_latency(n, v, s + 11)),
            ("ci_protocol_" + tag, lambda n, v=variant, s=seed: case_protocol(n, v, s + 12)),
            ("ci_policydrop_" + tag, lambda n, v=variant, s=seed: case_policy_drop(n, v, s + 13)),
            ("ci_resetsync_" + tag, lambda n, v=variant, s=seed: case_reset_sync(n, v, s + 13)),
            ("ci_ecmp_" + tag, lambda n, v=variant, s=seed: case_ecmp(n, v, s + 14)),
            ("ci_ecmplegacy_" + tag, lambda n, v=variant, s=seed: case_ecmp_legacy(n, v, s + 15)),
            ("ci_ecmprewrite_" + tag, lambda n, v=variant, s=seed: case_ecmp_rewrite(n, v, s + 16)),
            ("ci_ecmpresets_" + tag, lambda n, v=variant, s=seed: case_ecmp_resets(n, v, s + 17)),
            ("ci_ecmpresetsync_" + tag, lambda n, v=variant, s=seed: case_ecmp_reset_sync(n, v, s + 18)),
            ("ci_ecmppop_" + tag, lambda n, v=variant, s=seed: case_ecmp_pop(n, v, s + 19)),
            ("ci_longdrop_" + tag, lambda n, v=variant, s=seed: case_long_drops(n, v, s + 20)),
            ("long_basic_" + tag, lambda n, v=variant, s=seed: case_basic(n, v, s + 51, 240)),
            ("long_lengths_full_" + tag, lambda n, v=variant, s=seed: case_lengths(n, v, s + 52, True)),
            ("long_rewrite_" + tag, lambda n, v=variant, s=seed: case_rewrite(n, v, s + 54, 10)),
            ("long_burst_" + tag, lambda n, v=variant, s=seed: case_burst(n, v, s + 55, 600)),
            ("long_sramsweep_" + tag, lambda n, v=variant, s=seed:
                case_sram_sweep(n, v, s + 57, list(range(0, 600, 3)))),
            ("long_drift_" + tag, lambda n, v=variant, s=seed: case_drift(n, v, s + 59, 2000000)),
            ("long_rate64_" + tag, lambda n, v=variant, s=seed:
                case_line_rate(n, v, s + 60, 60, RATE_DURATION_NS)),
            ("long_rate1518_" + tag, lambda n, v=variant, s=seed:
                case_line_rate(n, v, s + 61, 1514, RATE_DURATION_NS)),
            ("long_rate2004_" + tag, lambda n, v=variant, s=seed:
                case_line_rate(n, v, s + 62, 2000, RATE_DURATION_NS)),
            ("long_ecmp_" + tag, lambda n, v=variant, s=seed: case_ecmp(n, v, s + 64, 24, 480, 4, (300, 700))),
        ])

    from genrates import rate_cases
    CASES.extend(rate_cases(VARIANTS))
    from gencontention import contention_cases
    CASES.extend(contention_cases(VARIANTS))
    from genrunts import runt_cases
    CASES.extend(runt_cases(VARIANTS))
    from genpunt import punt_cases
    CASES.extend(punt_cases(VARIANTS))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default=os.path.join(os.path.dirname(os.path.abspath(__file__)),
                                                      "..", "tests", "cases"))
    parser.add_argument("--only", help="prefix of the case names to write, e.g. ci_")
    args = parser.parse_args()
    register_cases()
    os.makedirs(args.out, exist_ok=True)
    for name, build in CASES:
        if args.only and not name.startswith(args.only):
            continue
        case = build(name)
        text = case.render()
        with open(os.path.join(args.out, name + ".case"), "w") as handle:
            handle.write(text)
        expects = sum(1 for line in text.splitlines() if line.startswith("expect "))
        maybes = sum(1 for line in text.splitlines() if line.startswith("maybe "))
        print("%-26s %6d frames %6d expect %5d maybe" % (name, case.frame_count(), expects, maybes))


if __name__ == "__main__":
    main()
