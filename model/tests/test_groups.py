import math
import random
import unittest

import helpers as h
from gwmodel import control
from gwmodel import registers as reg
from gwmodel.case import Case, State, TableView
from gwmodel.crc import label_hash
from gwmodel.frames import Entry, ethernet, gre_header, ipv4_header, stack_bytes, udp_header
from gwmodel.gateway import Config, decapsulate, encapsulate, process
from gwmodel.tables import (GROUP_BASE, MEMBER, UNICAST, LabelRoute, NextHop, group_index,
                            group_slot, next_hop_address)

ENCAP_LABEL = 300
DECAP_LABEL = 500
PAYLOAD = b"\x45" + bytes(range(1, 60))


def group_config(variant=reg.GRE, groups=True, swap_encap=False, swap_decap=False):
    config = h.config(variant)
    config.groups, config.swap_encap, config.swap_decap = groups, swap_encap, swap_decap
    return config


def member_hop(port, member, kind=MEMBER):
    return NextHop(port, 0x0E0000000000 | port << 16 | member, 0x0A500000 | port << 8 | member, kind)


def write_group(sram, group, ports, kind=MEMBER):
    """Eight member slots, member m on ports[m % len(ports)]."""
    hops = []
    for m in range(8):
        hop = member_hop(ports[m % len(ports)], m, kind)
        sram.write(next_hop_address(group_slot(group, m)), hop.words())
        hops.append(hop)
    return hops


def core_frame(variant, entries, local_ip=h.LOCAL_IP, mac=h.PORT_MAC[5]):
    inner = stack_bytes(entries) + PAYLOAD
    if variant == reg.GRE:
        tunnel, protocol = gre_header(key=0x1234), reg.PROTO_GRE
    else:
        tunnel, protocol = udp_header(0xC123, reg.UDP_PORT, 8 + len(inner)), reg.PROTO_UDP
    outer = ipv4_header(20 + len(tunnel) + len(inner), protocol, 0x0B000001, local_ip, ttl=9)
    return ethernet(mac, 0x0A0000000001, reg.ETH_IPV4, outer + tunnel + inner)


def stack(labels, ttl=40):
    return h.entries(*[(label, 0, ttl) for label in labels])


def binomial_bound(flows, share, sigmas=4.5):
    mean = flows * share
    spread = sigmas * math.sqrt(flows * share * (1 - share))
    return mean - spread, mean + spread


def stacks_for_every_byte(top, shift, seed):
    """Per value of hash bits shift+7:shift, one stack under `top`."""
    rng = random.Random(seed)
    found = {}
    while len(found) < 256:
        labels = [top] + [rng.getrandbits(20) for _ in range(rng.randrange(1, 4))]
        found.setdefault((label_hash(labels) >> shift) & 0xFF, labels)
    return found


class GroupTables(unittest.TestCase):
    def setUp(self):
        self.sram = h.tables()
        self.encap_hops = write_group(self.sram, 5, [4, 5, 6, 7])
        self.decap_hops = write_group(self.sram, 1023, [0, 1, 2, 3])

    def point(self, label, group, count):
        self.sram.write(label, [LabelRoute.to_group(group, count, out_label=label + 1).word()])

    def encap(self, config, labels):
        return encapsulate(config, 0, h.mpls_frame(0, stack(labels)), self.sram)

    def decap(self, config, labels):
        return decapsulate(config, 5, core_frame(config.variant, stack(labels)), self.sram)

    def chosen(self, result, hops):
        self.assertEqual(result.reason, reg.FORWARDED)
        destination = int.from_bytes(result.frame[0:6], "big")
        return [hop.mac for hop in hops].index(destination)


class Selection(GroupTables):
    def test_index_layout(self):
        self.assertEqual(group_index(0, 1), 0x2000)
        self.assertEqual(group_index(101, 6), 9005)
        self.assertEqual(group_index(1023, 8), 0x3FFF)
        self.assertEqual(group_slot(1023, 7), 16383)
        self.assertEqual(group_slot(0, 0), GROUP_BASE)
        for group, count in ((1024, 1), (0, 0), (0, 9)):
            with self.assertRaises(ValueError):
                group_index(group, count)

    def test_every_count_every_byte_both_directions(self):
        directions = (("encap", self.encap, ENCAP_LABEL, 5, self.encap_hops, 24),
                      ("decap", self.decap, DECAP_LABEL, 1023, self.decap_hops, 16))
        config = group_config()
        for name, run, label, group, hops, shift in directions:
            stacks = stacks_for_every_byte(label, shift, 11)
            for count in range(1, 9):
                self.point(label, group, count)
                shares = [0] * count
                for byte, labels in stacks.items():
                    member = self.chosen(run(config, labels), hops)
                    self.assertEqual(member, byte * count >> 8, (name, count, byte))
                    shares[member] += 1
                for member, share in enumerate(shares):
                    self.assertIn(share, (256 // count, -(-256 // count)), (name, count, member, shares))

    def test_byte_choice_and_swaps(self):
        # count 8 picks the top three bits of the byte, so the two bytes must differ there
        rng = random.Random(12)
        cases = 0
        while cases < 40:
            labels = [ENCAP_LABEL] + [rng.getrandbits(20) for _ in range(2)]
            value = label_hash(labels)
            high, low = value >> 29 & 7, value >> 21 & 7
            if high == low:
                continue
            cases += 1
            self.point(ENCAP_LABEL, 5, 8)
            self.point(DECAP_LABEL, 1023, 8)
            decap_labels = [DECAP_LABEL] + labels[1:]
            decap_value = label_hash(decap_labels)
            decap_high, decap_low = decap_value >> 29 & 7, decap_value >> 21 & 7
            for swap_encap in (False, True):
                for swap_decap in (False, True):
                    config = group_config(swap_encap=swap_encap, swap_decap=swap_decap)
                    self.assertEqual(self.chosen(self.encap(config, labels), self.encap_hops),
                                     low if swap_encap else high)
                    self.assertEqual(self.chosen(self.decap(config, decap_labels), self.decap_hops),
                                     decap_high if swap_decap else decap_low)

    def test_flow_keeps_member(self):
        self.point(ENCAP_LABEL, 5, 7)
        config = group_config()
        rng = random.Random(13)
        for _ in range(50):
            labels = [ENCAP_LABEL] + [rng.getrandbits(20) for _ in range(3)]
            members = set()
            for ttl in (2, 9, 255):
                entries = [Entry(label, rng.randrange(8), int(i == 3), ttl) for i, label in enumerate(labels)]
                payload = bytes([0x45]) + bytes(rng.getrandbits(8) for _ in range(rng.randrange(40, 300)))
                result = encapsulate(config, 0, h.mpls_frame(0, entries, payload), self.sram)
                members.add(self.chosen(result, self.encap_hops))
            self.assertEqual(len(members), 1)

    def test_tunnel_carries_release_hash(self):
        self.point(ENCAP_LABEL, 5, 4)
        labels = [ENCAP_LABEL, 77, 0xABCDE]
        value = label_hash(labels)
        gre = self.encap(group_config(reg.GRE), labels).frame
        self.assertEqual(int.from_bytes(gre[38:42], "big"), value)
        udp = self.encap(group_config(reg.UDP), labels).frame
        self.assertEqual(int.from_bytes(udp[34:36], "big"), 0xC000 | (value & 0x3FFF))

    def test_all_members_send_the_one_label(self):
        self.point(DECAP_LABEL, 1023, 8)
        stacks = stacks_for_every_byte(DECAP_LABEL, 16, 14)
        for labels in list(stacks.values())[::16]:
            out = self.decap(group_config(), labels).frame
            self.assertEqual(Entry.from_bytes(out[14:18]).label, DECAP_LABEL + 1)

    def test_inner_stack_ends_at_total_length(self):
        # two entries inside the total length and two more in the padding after it
        self.point(DECAP_LABEL, 1023, 8)
        rng = random.Random(15)
        for _ in range(20):
            labels = [DECAP_LABEL, rng.getrandbits(20)]
            entries = [Entry(labels[0], 0, 0, 40), Entry(labels[1], 0, 0, 40)]
            inner = stack_bytes(entries)
            tunnel = gre_header(key=1)
            outer = ipv4_header(20 + 8 + len(inner), reg.PROTO_GRE, 0x0B000001, h.LOCAL_IP)
            tail = stack_bytes([Entry(rng.getrandbits(20), 0, 1, 40)] * 2) + bytes(20)
            frame = ethernet(h.PORT_MAC[5], 1, reg.ETH_IPV4, outer + tunnel + inner + tail)
            result = decapsulate(group_config(), 5, frame, self.sram)
            self.assertEqual(self.chosen(result, self.decap_hops), (label_hash(labels) >> 16 & 0xFF) * 8 >> 8)


class EntryTypes(GroupTables):
    def test_group_read_needs_member_type(self):
        for kind in (0, UNICAST, 3, 15):
            write_group(self.sram, 5, [4, 5, 6, 7], kind)
            self.point(ENCAP_LABEL, 5, 8)
            for labels in list(stacks_for_every_byte(ENCAP_LABEL, 24, 16).values())[::32]:
                self.assertEqual(self.encap(group_config(), labels).reason, reg.NH_INVALID, kind)

    def test_unicast_read_needs_unicast_type(self):
        self.sram.write(next_hop_address(20), member_hop(4, 0).words())
        h.route(self.sram, ENCAP_LABEL, next_hop=20, out_label=1)
        for groups in (False, True):
            self.assertEqual(self.encap(group_config(groups=groups), [ENCAP_LABEL]).reason, reg.NH_INVALID)
        # with groups off a group index names one member slot, and that is not unicast
        self.point(ENCAP_LABEL, 5, 3)
        self.assertEqual(self.encap(group_config(groups=False), [ENCAP_LABEL]).reason, reg.NH_INVALID)

    def test_8192_unicast_next_hops(self):
        for index in (0, 4095, 8191):
            self.sram.write(next_hop_address(index), NextHop(6, 0x0E0000000000 | index, index).words())
            h.route(self.sram, ENCAP_LABEL, next_hop=index, out_label=1)
            result = self.encap(group_config(), [ENCAP_LABEL, 5])
            self.assertEqual((result.reason, result.port), (reg.FORWARDED, 6))
            self.assertEqual(int.from_bytes(result.frame[0:6], "big"), 0x0E0000000000 | index)


class ReleaseTable(unittest.TestCase):
    """A release 1.0 table: every entry type 1, indices up to 16,383."""

    def setUp(self):
        rng = random.Random(17)
        self.sram = h.tables()
        self.indices = [0, 7, 63, 4096, 8191, 8192, 8199, 9000, 9005, 12345, 16376, 16383]
        for index in range(8192, 16384, 1):
            if index in self.indices or rng.random() < 0.05:
                self.sram.write(next_hop_address(index), NextHop(4 + index % 4, 0x0E0000000000 | index,
                                                                 index).words())
        for index in range(8192, 16384):
            if next_hop_address(index) not in self.sram.words:
                self.sram.write(next_hop_address(index), NextHop(5, 0x0E1000000000 | index, index).words())
        for index in self.indices[:5]:
            self.sram.write(next_hop_address(index), NextHop(4 + index % 4, 0x0E0000000000 | index,
                                                             index).words())
        self.labels = {}
        for k, index in enumerate(self.indices):
            self.labels[index] = 1000 + k
            h.route(self.sram, 1000 + k, next_hop=index, out_label=2000 + k)
        self.stacks = [[0] + [rng.getrandbits(20) for _ in range(3)] for _ in range(200)]

    def run_all(self, config):
        results = {}
        for index, label in self.labels.items():
            results[index] = [encapsulate(config, 0, h.mpls_frame(0, stack([label] + s[1:])), self.sram)
                              for s in self.stacks]
        return results

    def test_groups_off_forwards_as_release(self):
        for index, results in self.run_all(group_config(groups=False)).items():
            for result in results:
                self.assertEqual(result.reason, reg.FORWARDED)
                self.assertEqual(int.from_bytes(result.frame[0:6], "big"), 0x0E0000000000 | index)

    def test_groups_on_drops_every_high_index(self):
        off = self.run_all(group_config(groups=False))
        for index, results in self.run_all(group_config(groups=True)).items():
            if index >= 8192:
                self.assertEqual({r.reason for r in results}, {reg.NH_INVALID}, index)
            else:
                self.assertEqual(results, off[index])


class RewritesUnderTraffic(unittest.TestCase):
    """Frames around a member-slot rewrite or a label move take the whole old
    or the whole new member."""

    def build(self):
        case = Case("groups", reg.GRE, "rewrite", 1)
        sram = h.tables()
        old = write_group(sram, 9, [4, 5, 6, 7])
        write_group(sram, 10, [7, 6, 5, 4])
        sram.write(ENCAP_LABEL, [LabelRoute.to_group(9, 4, 0x55555).word()])
        config = group_config()
        case.state = State(config, TableView(None, dict(sram.words)))
        return case, old

    def frames(self, phase, count, seed):
        rng = random.Random(seed)
        specs = []
        for _ in range(count):
            labels = [ENCAP_LABEL] + [rng.getrandbits(20) for _ in range(2)]
            specs.append(phase.frame(0, h.mpls_frame(0, stack(labels)), gap=40))
        return specs

    def alternatives(self, spec):
        self.assertEqual(spec.ctx, {reg.FORWARDED})
        return [frame for frames in spec.egress.values() for frame in frames]

    def test_member_rewrite_whole_old_or_new(self):
        case, old = self.build()
        phase = case.phase("rewrite")
        replacement = NextHop(old[0].port, 0x0E9999999999, 0x0A999999, MEMBER)
        control.write_next_hop(phase, group_slot(9, 2), replacement)
        specs = self.frames(phase, 400, 18)
        case.evaluate(phase)
        both = 0
        old_table, new_table = self.table_with(old[2]), self.table_with(replacement)
        for spec in specs:
            before = process(group_config(), 0, spec.data, old_table).frame
            after = process(group_config(), 0, spec.data, new_table).frame
            frames = self.alternatives(spec)
            self.assertTrue(frames)
            self.assertTrue(set(frames) <= {before, after})
            both += len(set(frames)) == 2
        self.assertGreater(both, 0)

    def table_with(self, hop):
        sram = h.tables()
        write_group(sram, 9, [4, 5, 6, 7])
        write_group(sram, 10, [7, 6, 5, 4])
        sram.write(next_hop_address(group_slot(9, 2)), hop.words())
        sram.write(ENCAP_LABEL, [LabelRoute.to_group(9, 4, 0x55555).word()])
        return sram

    def test_label_move_between_groups(self):
        case, _ = self.build()
        phase = case.phase("move")
        moved = LabelRoute.to_group(10, 7, 0x66666)
        control.write_label(phase, ENCAP_LABEL, moved)
        specs = self.frames(phase, 400, 19)
        case.evaluate(phase)
        old_table = self.table_with(member_hop(6, 2))
        new_table = old_table.copy()
        new_table.write(ENCAP_LABEL, [moved.word()])
        both = 0
        for spec in specs:
            before = process(group_config(), 0, spec.data, old_table).frame
            after = process(group_config(), 0, spec.data, new_table).frame
            frames = self.alternatives(spec)
            self.assertTrue(frames)
            self.assertTrue(set(frames) <= {before, after})
            both += len(set(frames)) == 2
        self.assertGreater(both, 0)


class GatewaysInSeries(unittest.TestCase):
    """Gateway A encapsulates flows through a group of two, and the flows of
    its member 0 reach gateway B, which decapsulates them through a group."""

    FLOWS = 4000

    def setUp(self):
        rng = random.Random(20)
        self.b_mac, self.b_ip = 0x02BB00000004, 0xC0A80202
        self.a = h.tables()
        self.a.write(next_hop_address(group_slot(3, 0)), NextHop(4, self.b_mac, self.b_ip, MEMBER).words())
        self.a.write(next_hop_address(group_slot(3, 1)), NextHop(5, 0x0E0000000001, 0x0A000001, MEMBER).words())
        self.a.write(ENCAP_LABEL, [LabelRoute.to_group(3, 2, DECAP_LABEL).word()])
        self.b = h.tables()
        write_group(self.b, 7, [0, 1, 2, 3])
        self.b_hops = [NextHop.decode(self.b.next_hop_words(group_slot(7, m))) for m in range(8)]
        self.stacks = []
        for _ in range(self.FLOWS):
            depth = rng.randrange(2, 5)
            self.stacks.append([Entry(ENCAP_LABEL, rng.randrange(8), 0, rng.randrange(3, 256))]
                               + [Entry(rng.getrandbits(20), rng.randrange(8), int(i == depth - 2),
                                        rng.randrange(2, 256)) for i in range(depth - 1)])

    def b_config(self, variant, swap_decap):
        config = Config(variant, [0] * 8, 0xC0A80203, self.b_ip, 64, True, True, False, swap_decap)
        config.port_mac[4] = self.b_mac
        return config

    def shares(self, variant, count, swap_decap):
        self.b.write(DECAP_LABEL, [LabelRoute.to_group(7, count, 0x44444).word()])
        a_config = group_config(variant)
        b_config = self.b_config(variant, swap_decap)
        macs = [hop.mac for hop in self.b_hops]
        shares = [0] * count
        for entries in self.stacks:
            out = encapsulate(a_config, 0, h.mpls_frame(0, entries), self.a)
            self.assertEqual(out.reason, reg.FORWARDED)
            if out.port != 4:
                continue
            result = decapsulate(b_config, 4, out.frame, self.b)
            self.assertEqual(result.reason, reg.FORWARDED)
            shares[macs.index(int.from_bytes(result.frame[0:6], "big"))] += 1
        return shares

    def within_bounds(self, shares, count):
        flows = sum(shares)
        for member, share in enumerate(shares):
            low, high = binomial_bound(flows, len([b for b in range(256) if b * count >> 8 == member]) / 256)
            if not low <= share <= high:
                return False
        return True

    def test_default_bytes_keep_the_spread(self):
        for variant, count in ((reg.GRE, 2), (reg.UDP, 8), (reg.GRE, 5)):
            shares = self.shares(variant, count, False)
            self.assertGreater(sum(shares), self.FLOWS // 2 - 200)
            self.assertTrue(self.within_bounds(shares, count), (variant, count, shares))

    def test_same_byte_collapses_the_spread(self):
        shares = self.shares(reg.GRE, 2, True)
        self.assertEqual(sorted(shares)[0], 0, shares)
        self.assertFalse(self.within_bounds(shares, 2))
        shares = self.shares(reg.GRE, 8, True)
        self.assertEqual(sum(1 for share in shares if share == 0), 4, shares)


if __name__ == "__main__":
    unittest.main()
