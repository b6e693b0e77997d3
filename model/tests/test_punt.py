import unittest

import helpers as h
from gwmodel import registers as reg
from gwmodel.case import Case, State, TableView, ring_bound, Writer, wire_ns
from gwmodel.caseformat import FormatError, parse
from gwmodel.frames import ethernet, ipv4_header, stack_bytes, udp_header, gre_header
from gwmodel.gateway import (decapsulate, descriptor, encapsulate, process, punt_class, punt_copy,
                             punt_words)

ARP_BODY = bytes(28)


def arp(port, destination):
    return ethernet(destination, 0x0A0B0C0D0E0F, reg.ETH_ARP, ARP_BODY + bytes(18))


def to_local(variant, protocol, body, port=5, destination=h.LOCAL_IP, checksum=None):
    outer = ipv4_header(20 + len(body), protocol, 0x0B000001, destination, checksum=checksum)
    return ethernet(h.PORT_MAC[port], 0x0A0B0C0D0E0F, reg.ETH_IPV4, outer + body).ljust(60, b"\0")


def tunnel(variant, entries, port=5):
    inner = stack_bytes(entries) + b"\x45" + bytes(40)
    if variant == reg.GRE:
        head, protocol = gre_header(key=7), reg.PROTO_GRE
    else:
        head, protocol = udp_header(0xC000, reg.UDP_PORT, 8 + len(inner)), reg.PROTO_UDP
    return to_local(variant, protocol, head + inner, port)


def classify(variant, port, frame, sram=None):
    config = h.config(variant)
    result = process(config, port, frame, sram or h.tables())
    return punt_class(config, port, frame, result.reason), result.reason


class Classes(unittest.TestCase):
    def test_arp_both_sides(self):
        for variant in (reg.GRE, reg.UDP):
            for port in (0, 3, 4, 7):
                self.assertEqual(classify(variant, port, arp(port, reg.BROADCAST)), (reg.ARP, reg.NOT_LOCAL))
                self.assertEqual(classify(variant, port, arp(port, h.PORT_MAC[port])), (reg.ARP, reg.BAD_HEADER))
                self.assertEqual(classify(variant, port, arp(port, h.PORT_MAC[port ^ 1]))[0], None)

    def test_local_icmp_and_bfd(self):
        bfd = udp_header(49152, 3784, 32) + bytes(24)
        for variant in (reg.GRE, reg.UDP):
            self.assertEqual(classify(variant, 5, to_local(variant, 1, bytes(16))), (reg.LOCAL, reg.BAD_HEADER))
            self.assertEqual(classify(variant, 6, to_local(variant, reg.PROTO_UDP, bfd, port=6))[0], reg.LOCAL)
            # never on the MPLS side, never to another address or with a bad checksum
            self.assertIsNone(classify(variant, 1, to_local(variant, 1, bytes(16), port=1))[0])
            self.assertIsNone(classify(variant, 5, to_local(variant, 1, bytes(16), destination=h.LOCAL_IP ^ 1))[0])
            self.assertIsNone(classify(variant, 5, to_local(variant, 1, bytes(16), checksum=0x1234))[0])

    def test_tunnel_is_not_local(self):
        for variant in (reg.GRE, reg.UDP):
            sram = h.tables()
            h.route(sram, 300, next_hop=1, out_label=301)
            self.assertEqual(classify(variant, 5, tunnel(variant, h.entries((300, 0, 64))), sram),
                             (None, reg.FORWARDED))
        # a GRE packet in the UDP image and a UDP one to 6635 in the GRE image are not the tunnel
        self.assertEqual(classify(reg.UDP, 5, to_local(reg.UDP, reg.PROTO_GRE, bytes(16)))[0], reg.LOCAL)
        frame = to_local(reg.GRE, reg.PROTO_UDP, udp_header(1, reg.UDP_PORT, 16) + bytes(8))
        self.assertEqual(classify(reg.GRE, 5, frame)[0], reg.LOCAL)

    def test_exception_classes(self):
        for ttl in (0, 1):
            self.assertEqual(classify(reg.GRE, 2, h.mpls_frame(2, h.entries((300, 0, ttl)))),
                             (reg.TTL, reg.TTL_EXPIRED))
            self.assertEqual(classify(reg.UDP, 6, tunnel(reg.UDP, h.entries((300, 0, ttl)), 6)),
                             (reg.TTL, reg.TTL_EXPIRED))
        for label in (1, 13, 14):
            self.assertEqual(classify(reg.GRE, 0, h.mpls_frame(0, h.entries((label, 0, 64)))),
                             (reg.RESERVED, reg.RESERVED_LABEL))
            self.assertEqual(classify(reg.GRE, 4, tunnel(reg.GRE, h.entries((label, 0, 1)), 4)),
                             (reg.RESERVED, reg.RESERVED_LABEL))
        # forwarding disabled comes first, so nothing is expired
        config = h.config(reg.GRE, enable=False)
        frame = h.mpls_frame(2, h.entries((300, 0, 1)))
        result = encapsulate(config, 2, frame, h.tables())
        self.assertIsNone(punt_class(config, 2, frame, result.reason))


class Copies(unittest.TestCase):
    def test_caps(self):
        for punt_class_, cap in ((reg.ARP, 1000), (reg.LOCAL, 1000), (reg.TTL, 256), (reg.RESERVED, 256)):
            for length in (60, cap - 1, cap, cap + 1, 2000):
                frame = bytes(range(256)) * 8
                frame = frame[:length]
                copy = punt_copy(punt_class_, frame)
                self.assertEqual(copy, frame[:min(length, cap)])
                self.assertEqual(punt_words(punt_class_, frame), 1 + -(-len(copy) // 4))
                word = descriptor(punt_class_, frame)
                self.assertEqual(word & 0xFFF, length)
                self.assertEqual(word >> 12 & 0x3FF, len(copy))
                self.assertEqual(word >> 22, punt_class_)
        self.assertEqual(punt_words(reg.TTL, bytes(2000)), 65)
        self.assertEqual(punt_words(reg.ARP, bytes(2000)), 251)


class CoreMtu(unittest.TestCase):
    def setUp(self):
        self.sram = h.tables()
        h.route(self.sram, 300, next_hop=5, out_label=301)
        h.route(self.sram, 302, next_hop=2, out_label=303)

    def test_limit(self):
        frame = h.mpls_frame(1, h.entries((300, 0, 9)), payload=b"\x45" + bytes(985))
        total = len(frame) + 14
        for mtu, reason in ((0, reg.FORWARDED), (total, reg.FORWARDED), (total + 4, reg.FORWARDED),
                            (total - 1, reg.MTU_EXCEEDED), (total - 4, reg.MTU_EXCEEDED)):
            config = h.config(reg.GRE)
            config.core_mtu = mtu
            result = encapsulate(config, 1, frame, self.sram)
            self.assertEqual(result.reason, reason, mtu)
            if reason == reg.MTU_EXCEEDED:
                self.assertEqual(result.port, 5)

    def test_decapsulating_side_unchecked(self):
        config = h.config(reg.UDP)
        config.core_mtu = 100
        frame = tunnel(reg.UDP, h.entries((302, 0, 9))).ljust(400, b"\0")
        self.assertEqual(decapsulate(config, 5, frame, self.sram).reason, reg.FORWARDED)


def punt_case(enables=0xF, bursts=(256,) * 4, rates=(0,) * 4):
    case = Case("t", reg.GRE, "", 0)
    case.exception = True
    config = h.config(reg.GRE)
    config.punt_enable = enables
    config.punt_burst, config.punt_rate = tuple(bursts), tuple(rates)
    case.state = State(config, TableView(None, {}))
    case.punt.fill(config)
    return case


def punts(case, phase):
    case.evaluate(phase)
    return [(spec.punt.mode, spec.punt.punted, spec.punt.refused) if spec.punt else None for spec in phase.order]


class Admission(unittest.TestCase):
    def test_bucket_runs_empty(self):
        case = punt_case(bursts=(40, 256, 256, 256))
        phase = case.phase("p")
        for _ in range(4):
            phase.frame(1, arp(1, reg.BROADCAST), 200)
        phase.drain(100000, 1e7)
        outcomes = punts(case, phase)
        self.assertEqual([o[0] for o in outcomes], ["must", "must", None, None])
        self.assertEqual(outcomes[2][2], (True, True))
        self.assertEqual(case.punt.levels[(2, reg.ARP)], [8, 8])

    def test_rate_makes_refusal_uncertain(self):
        case = punt_case(bursts=(40, 256, 256, 256), rates=(8, 0, 0, 0))
        phase = case.phase("p")
        for _ in range(4):
            phase.frame(1, arp(1, reg.BROADCAST), 200)
        phase.drain(100000, 1e7)
        self.assertEqual([o[0] for o in punts(case, phase)], ["must", "must", "may", "may"])

    def test_part_space(self):
        # four exception copies of 65 words do not fit in 256 words before a pop
        case = punt_case(bursts=(4095,) * 4)
        phase = case.phase("p")
        for _ in range(5):
            phase.frame(2, h.mpls_frame(2, h.entries((300, 0, 1)), payload=bytes(600)), 100)
        phase.wait(50000)
        phase.drain(0, 1e7)
        self.assertEqual([o[0] for o in punts(case, phase)], ["must", "must", "must", None, None])

    def test_part_space_with_pops_is_uncertain(self):
        case = punt_case(bursts=(4095,) * 4)
        phase = case.phase("p")
        phase.drain(100000, 1e7)
        for _ in range(5):
            phase.frame(2, h.mpls_frame(2, h.entries((300, 0, 1)), payload=bytes(600)), 100)
        self.assertEqual([o[0] for o in punts(case, phase)], ["must", "must", "must", "may", "may"])

    def test_disabled_and_bad_frames(self):
        case = punt_case(enables=1 << reg.TTL)
        phase = case.phase("p")
        phase.frame(1, arp(1, reg.BROADCAST), 200)
        phase.frame(1, h.mpls_frame(1, h.entries((300, 0, 1))), 200, ("badfcs",))
        phase.frame(1, h.mpls_frame(1, h.entries((300, 0, 1))), 200, ("rxer=20",))
        phase.frame(1, h.mpls_frame(1, h.entries((300, 0, 0))), 200)
        phase.drain(100000, 1e7)
        self.assertEqual([o and o[0] for o in punts(case, phase)], [None, None, None, "must"])
        self.assertEqual(phase.order[1].ctx, {reg.RX_BAD})

    def test_toggle_window(self):
        case = punt_case(enables=0)
        phase = case.phase("p")
        from gwmodel import control
        phase.wait(20000)
        control.set_punt_control(phase, 0xF)
        for _ in range(12):
            phase.frame(0, arp(0, reg.BROADCAST), 250)
        phase.drain(100000, 1e7)
        modes = [o and o[0] for o in punts(case, phase)]
        # 2,720 ns a frame: those ending before the write are never punted
        self.assertEqual(modes[:8], [None] * 8)
        self.assertIn("may", modes)
        self.assertEqual(modes[-1], "must")

    def test_core_reset_flushes_and_fills(self):
        case = punt_case(bursts=(40, 256, 256, 256))
        phase = case.phase("p")
        phase.frame(1, arp(1, reg.BROADCAST), 200)
        phase.event(100000, "reset", "core")
        case.evaluate(phase)
        case.add_counts(phase)
        self.assertEqual(phase.punt_flushed, {2: [1, 1]})
        self.assertEqual(case.punt.levels[(2, reg.ARP)], [40, 40])
        self.assertEqual(case.punt.sequence, [1, 1])
        self.assertEqual(case.counters[reg.punt_counter(2, reg.PUNT_FLUSHED)], (1, 1))

    def test_frame_left_in_ring_is_an_error(self):
        case = punt_case()
        phase = case.phase("p")
        phase.frame(1, arp(1, reg.BROADCAST), 200)
        with self.assertRaises(ValueError):
            case.evaluate(phase)

    def test_irq_records_checked(self):
        from gwmodel import control
        case = punt_case()
        phase = case.phase("p")
        control.set_punt_control(phase, 0xF, irq=True)
        phase.frame(1, arp(1, reg.BROADCAST), 200)
        phase.irq(0)
        with self.assertRaises(ValueError):
            case.evaluate(phase)
        case = punt_case()
        phase = case.phase("p")
        control.set_punt_control(phase, 0xF, irq=True)
        phase.frame(1, arp(1, reg.BROADCAST), 200)
        phase.wait(20000)
        phase.irq(0)
        phase.drain(0, 1e7)
        phase.wait(2000)
        phase.irq(1)
        case.evaluate(phase)


class Inject(unittest.TestCase):
    def test_charged_once(self):
        # a ring of back-to-back minimum frames behind one 2,000-byte inject
        writers = [Writer(None, 0, 15, 672.0 * k, 672.0 * k + 600, 672.0 * k + 2600, wire_ns(60), True)
                   for k in range(200)]
        inject = Writer(None, 4, 500, 5000.0, 5000.0, 6000.0, wire_ns(2000), True)
        self.assertEqual(ring_bound(writers + [inject]), [])
        self.assertLess(max(w.finish for w in writers) - writers[-1].commit_hi, 2 * wire_ns(2000))

    def test_counted_in_transmit_counters(self):
        case = punt_case()
        phase = case.phase("p")
        from gwmodel import control
        command = control.inject_command(phase, 0, 3, 44)
        phase.inject(3, bytes(44), command)
        text = case.render()
        self.assertIn("injected 3 " + "00" * 60, text)
        self.assertIn("count %04x 1 1" % reg.port_counter(3, reg.TX_FRAMES), text)
        self.assertIn("count %04x 64 64" % reg.port_counter(3, reg.TX_BYTES), text)
        self.assertEqual(control.inject_command(phase, 1, 7, 2000).values, [0x07D00071])


class Records(unittest.TestCase):
    GOOD = ("variant gre\nphase a\nframe 5 0 - " + "00" * 60 + "\nspi drain 5000\nspi irq 0\n"
            "punt 5 0 local 60 must " + "00" * 60 + "\ninjected 2 " + "11" * 60 + "\n")

    def test_parsed(self):
        phase = parse(self.GOOD).phases[0]
        self.assertEqual(phase.spi, [("drain", 5000), ("irq", 0)])
        self.assertEqual(phase.punts, [(5, 0, reg.LOCAL, 60, "must", bytes(60))])
        self.assertEqual(phase.injected, [(2, b"\x11" * 60)])

    def test_rejected(self):
        good = self.GOOD
        for bad in (good.replace("local 60", "bfd 60"), good.replace(" must ", " might "),
                    good.replace("punt 5 0", "punt 1 0"), good.replace("punt 5 0", "punt 5 1"),
                    good.replace("local 60 must " + "00" * 60, "local 61 must " + "00" * 60),
                    good.replace("spi irq 0", "spi irq 2"), good.replace("spi drain 5000", "spi drain"),
                    good.replace("injected 2 " + "11" * 60, "injected 2 " + "11" * 59),
                    good.replace("punt 5 0 local 60 must " + "00" * 60,
                                 "punt 5 0 ttl 300 may " + "00" * 300)):
            with self.assertRaises(FormatError, msg=bad[-120:]):
                parse(bad)


if __name__ == "__main__":
    unittest.main()
