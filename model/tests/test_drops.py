import unittest

import helpers as h
from gwmodel import registers as reg
from gwmodel.frames import ethernet, gre_header, ipv4_header, stack_bytes, udp_header
from gwmodel.gateway import decapsulate, encapsulate, process


class EncapsulatingDrops(unittest.TestCase):
    def setUp(self):
        self.sram = h.tables()
        h.route(self.sram, 300, next_hop=5, out_label=301)
        h.route(self.sram, 302, next_hop=5, pop=True)
        h.route(self.sram, 303, next_hop=2, out_label=1)
        h.route(self.sram, 304, next_hop=8, out_label=1)
        h.route(self.sram, 305, next_hop=9, out_label=1)
        h.route(self.sram, 306, next_hop=5, out_label=1, valid=False)

    def reason(self, stack, enable=True, **kwargs):
        frame = h.mpls_frame(1, stack, **kwargs)
        return encapsulate(h.config(reg.GRE, enable), 1, frame, self.sram).reason

    def test_forwarded(self):
        self.assertEqual(self.reason(h.entries((300, 0, 2))), reg.FORWARDED)

    def test_not_local(self):
        for mac in (h.PORT_MAC[2], 0xFFFFFFFFFFFF, 0x01005E000001, h.PORT_MAC[1] ^ 1):
            self.assertEqual(self.reason(h.entries((300, 0, 64)), destination=mac), reg.NOT_LOCAL)

    def test_bad_ethertype(self):
        for ethertype in (reg.ETH_VLAN, reg.ETH_MPLS_MULTICAST, reg.ETH_IPV4, 0):
            self.assertEqual(self.reason(h.entries((300, 0, 64)), ethertype=ethertype), reg.BAD_HEADER)

    def test_fwd_disabled(self):
        self.assertEqual(self.reason(h.entries((300, 0, 64)), enable=False), reg.FWD_DISABLED)

    def test_reserved_labels(self):
        for label in range(16):
            self.assertEqual(self.reason(h.entries((label, 0, 64))), reg.RESERVED_LABEL)
        self.assertEqual(self.reason(h.entries((16, 0, 64))), reg.LABEL_INVALID)

    def test_ttl_expired(self):
        for ttl in (0, 1):
            self.assertEqual(self.reason(h.entries((300, 0, ttl))), reg.TTL_EXPIRED)
            self.assertEqual(self.reason(h.entries((302, 0, ttl), (9, 0, 64))), reg.TTL_EXPIRED)

    def test_label_invalid(self):
        self.assertEqual(self.reason(h.entries((306, 0, 64))), reg.LABEL_INVALID)
        self.assertEqual(self.reason(h.entries((999, 0, 64))), reg.LABEL_INVALID)

    def test_next_hop_invalid(self):
        self.assertEqual(self.reason(h.entries((304, 0, 64))), reg.NH_INVALID)
        self.assertEqual(self.reason(h.entries((305, 0, 64))), reg.NH_INVALID)

    def test_wrong_side(self):
        self.assertEqual(self.reason(h.entries((303, 0, 64))), reg.WRONG_SIDE)

    def test_pop_empty(self):
        self.assertEqual(self.reason(h.entries((302, 0, 64))), reg.POP_EMPTY)
        self.assertEqual(self.reason(h.entries((302, 0, 64), (20, 0, 64))), reg.FORWARDED)

    def test_order(self):
        # each pair has two faults and the earlier check wins
        self.assertEqual(self.reason(h.entries((3, 0, 0)), destination=0, ethertype=0), reg.NOT_LOCAL)
        self.assertEqual(self.reason(h.entries((3, 0, 0)), ethertype=reg.ETH_VLAN, enable=False),
                         reg.BAD_HEADER)
        self.assertEqual(self.reason(h.entries((3, 0, 0)), enable=False), reg.FWD_DISABLED)
        self.assertEqual(self.reason(h.entries((3, 0, 0))), reg.RESERVED_LABEL)
        self.assertEqual(self.reason(h.entries((306, 0, 1))), reg.TTL_EXPIRED)
        self.assertEqual(self.reason(h.entries((302, 0, 1))), reg.TTL_EXPIRED)

    def test_bad_status(self):
        frame = h.mpls_frame(1, h.entries((300, 0, 64)))
        result = process(h.config(reg.GRE), 1, frame, self.sram, good=False)
        self.assertEqual(result.reason, reg.RX_BAD)


class DecapsulatingDrops(unittest.TestCase):
    def setUp(self):
        self.sram = h.tables()
        h.route(self.sram, 500, next_hop=2, out_label=501)
        h.route(self.sram, 502, next_hop=2, pop=True)
        h.route(self.sram, 503, next_hop=6, out_label=1)
        h.route(self.sram, 504, next_hop=8, out_label=1)
        h.route(self.sram, 505, next_hop=5, valid=False)

    def frame(self, variant=reg.GRE, stack=None, payload=b"\x45" + bytes(40), ihl=None, options=b"",
              version=4, total_delta=0, total_length=None, flags_fragment=0x4000, protocol=None,
              destination_ip=h.LOCAL_IP, gre_flags=None, gre_protocol=reg.ETH_MPLS, key=True,
              udp_port=6635, checksum=None, destination=None, ethertype=reg.ETH_IPV4, cut=None):
        if stack is None:
            stack = h.entries((500, 0, 64))
        inner = stack_bytes(stack) + payload
        if variant == reg.GRE:
            tunnel = gre_header(key=7 if key else None, flags=gre_flags, protocol=gre_protocol)
            protocol = reg.PROTO_GRE if protocol is None else protocol
        else:
            tunnel = udp_header(1, udp_port, 0, 0)
            protocol = reg.PROTO_UDP if protocol is None else protocol
        if total_length is None:
            total_length = 20 + len(options) + len(tunnel) + len(inner) + total_delta
        outer = ipv4_header(total_length, protocol, 1, destination_ip, options=options, version=version,
                            ihl=ihl, flags_fragment=flags_fragment, checksum=checksum)
        frame = ethernet(h.PORT_MAC[6] if destination is None else destination, 1, ethertype,
                         outer + tunnel + inner)
        return frame[:cut] if cut else frame

    def reason(self, frame, variant=reg.GRE, enable=True):
        return decapsulate(h.config(variant, enable), 6, frame, self.sram).reason

    def test_forwarded(self):
        for variant in (reg.GRE, reg.UDP):
            self.assertEqual(self.reason(self.frame(variant), variant), reg.FORWARDED)

    def test_not_local_and_ethertype(self):
        self.assertEqual(self.reason(self.frame(destination=h.PORT_MAC[5])), reg.NOT_LOCAL)
        self.assertEqual(self.reason(self.frame(ethertype=reg.ETH_VLAN)), reg.BAD_HEADER)
        self.assertEqual(self.reason(self.frame(ethertype=reg.ETH_IPV6)), reg.BAD_HEADER)

    def test_too_short(self):
        # the headers the IHL claims end beyond the frame
        frame = self.frame(options=bytes(40), payload=b"")
        self.assertEqual(self.reason(frame[:60]), reg.TOO_SHORT)
        frame = self.frame(ihl=15, payload=b"\x45" + bytes(13))
        self.assertEqual(len(frame), 60)
        self.assertEqual(self.reason(frame), reg.TOO_SHORT)
        frame = self.frame(ihl=15, version=6, payload=b"\x45" + bytes(13))
        self.assertEqual(self.reason(frame), reg.TOO_SHORT)
        frame = self.frame(ihl=15, payload=b"\x45" + bytes(13), destination=h.PORT_MAC[1])
        self.assertEqual(self.reason(frame), reg.NOT_LOCAL)

    def test_outer_faults(self):
        cases = [
            dict(version=6), dict(version=0), dict(ihl=4), dict(ihl=0), dict(checksum=0x1234),
            dict(flags_fragment=0x2000), dict(flags_fragment=0x0001), dict(flags_fragment=0x6000),
            dict(protocol=17), dict(protocol=6), dict(destination_ip=h.LOCAL_IP + 1),
            dict(gre_flags=0x8000), dict(gre_flags=0x1000), dict(gre_flags=0x0007),
            dict(gre_flags=0xA000), dict(gre_protocol=reg.ETH_IPV4),
            dict(total_length=20 + 8 + 3), dict(total_length=20), dict(total_length=0),
        ]
        for fault in cases:
            self.assertEqual(self.reason(self.frame(**fault)), reg.BAD_HEADER, fault)
        self.assertEqual(self.reason(self.frame(reg.UDP, udp_port=6636), reg.UDP), reg.BAD_HEADER)
        self.assertEqual(self.reason(self.frame(reg.UDP, protocol=47), reg.UDP), reg.BAD_HEADER)
        self.assertEqual(self.reason(self.frame(reg.GRE, protocol=17), reg.GRE), reg.BAD_HEADER)

    def test_accepted_outer_variations(self):
        self.assertEqual(self.reason(self.frame(options=bytes(range(8)))), reg.FORWARDED)
        self.assertEqual(self.reason(self.frame(key=False)), reg.FORWARDED)
        self.assertEqual(self.reason(self.frame(flags_fragment=0)), reg.FORWARDED)
        self.assertEqual(self.reason(self.frame(total_length=20 + 8 + 4)), reg.FORWARDED)
        self.assertEqual(self.reason(self.frame(total_delta=-5)), reg.FORWARDED)

    def test_label_checks(self):
        for label in range(16):
            self.assertEqual(self.reason(self.frame(stack=h.entries((label, 0, 64)))), reg.RESERVED_LABEL)
        self.assertEqual(self.reason(self.frame(stack=h.entries((500, 0, 1)))), reg.TTL_EXPIRED)
        self.assertEqual(self.reason(self.frame(stack=h.entries((500, 0, 0)))), reg.TTL_EXPIRED)
        self.assertEqual(self.reason(self.frame(stack=h.entries((505, 0, 64)))), reg.LABEL_INVALID)
        self.assertEqual(self.reason(self.frame(stack=h.entries((504, 0, 64)))), reg.NH_INVALID)
        self.assertEqual(self.reason(self.frame(stack=h.entries((503, 0, 64)))), reg.WRONG_SIDE)
        self.assertEqual(self.reason(self.frame(), enable=False), reg.FWD_DISABLED)
        self.assertEqual(self.reason(self.frame(version=5), enable=False), reg.BAD_HEADER)

    def test_pop_empty(self):
        for first in (0x00, 0x35, 0x5F, 0x7F, 0xFF):
            frame = self.frame(stack=h.entries((502, 0, 64)), payload=bytes([first]) + bytes(40))
            self.assertEqual(self.reason(frame), reg.POP_EMPTY, hex(first))
        for first in (0x45, 0x4F, 0x60, 0x6A):
            frame = self.frame(stack=h.entries((502, 0, 64)), payload=bytes([first]) + bytes(40))
            self.assertEqual(self.reason(frame), reg.FORWARDED, hex(first))
        frame = self.frame(stack=h.entries((502, 0, 64), (77, 0, 64)), payload=bytes(40))
        self.assertEqual(self.reason(frame), reg.FORWARDED)

    def test_short_frame(self):
        self.assertEqual(self.reason(self.frame(total_delta=1)), reg.SHORT_FRAME)
        self.assertEqual(self.reason(self.frame(total_length=0xFFFF)), reg.SHORT_FRAME)
        # pop_empty comes before short_frame
        frame = self.frame(stack=h.entries((502, 0, 64)), payload=b"\x00" + bytes(40), total_delta=8)
        self.assertEqual(self.reason(frame), reg.POP_EMPTY)

    def test_pop_without_payload_byte(self):
        # the padding after the outer total length starts like an IPv4 header
        for key in (True, False):
            tunnel = 8 if key else 4
            frame = self.frame(stack=h.entries((502, 0, 64)), payload=b"\x45" + bytes(30), key=key,
                               total_length=20 + tunnel + 4)
            self.assertEqual(self.reason(frame), reg.POP_EMPTY, key)
        frame = self.frame(reg.UDP, stack=h.entries((502, 0, 64)), payload=b"\x60" + bytes(30),
                           total_length=20 + 8 + 4)
        self.assertEqual(self.reason(frame, reg.UDP), reg.POP_EMPTY)
        # the frame ends after the entry, inside the outer total length
        frame = self.frame(stack=h.entries((502, 0, 64)), payload=b"\x45" + bytes(30))
        self.assertEqual(self.reason(frame[:14 + 20 + 8 + 4]), reg.POP_EMPTY)
        self.assertEqual(self.reason(frame[:14 + 20 + 8 + 5]), reg.SHORT_FRAME)

    def test_ihl_below_5_places_the_tunnel_at_20(self):
        # The key bit at byte 20 of the outer header sets the tunnel to 8
        # bytes, and the destination address at IHL x 4 = 16 does not have it.
        for ihl in (0, 1, 4):
            frame = self.frame(ihl=ihl, destination_ip=0xC0A80101)
            self.assertEqual(self.reason(frame[:14 + 20 + 8 + 3]), reg.TOO_SHORT, ihl)
            self.assertEqual(self.reason(frame[:14 + 20 + 8 + 4]), reg.BAD_HEADER, ihl)
            frame = self.frame(ihl=ihl, key=False, destination_ip=0xC0A82101)
            self.assertEqual(self.reason(frame[:14 + 20 + 4 + 3]), reg.TOO_SHORT, ihl)
            self.assertEqual(self.reason(frame[:14 + 20 + 4 + 4]), reg.BAD_HEADER, ihl)
            frame = self.frame(reg.UDP, ihl=ihl)
            self.assertEqual(self.reason(frame[:14 + 20 + 8 + 3], reg.UDP), reg.TOO_SHORT, ihl)
            self.assertEqual(self.reason(frame[:14 + 20 + 8 + 4], reg.UDP), reg.BAD_HEADER, ihl)
        # no frame long enough to be received good can tell the two readings apart
        frame = self.frame(ihl=4, payload=b"\x45" + bytes(13))
        self.assertEqual(len(frame), 60)
        self.assertEqual(self.reason(frame), reg.BAD_HEADER)


if __name__ == "__main__":
    unittest.main()
