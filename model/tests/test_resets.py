import unittest

import helpers  # noqa: F401
import gencases
from gwmodel import registers as reg


class PortReset(unittest.TestCase):
    def setUp(self):
        case, net, rng, _ = gencases.setup_case("t", reg.GRE, "", 7)
        phase = case.phase("p")
        # two sources queue four 1518-byte frames for port 4, which is reset at 20 us
        self.queued = [gencases.encap(net, phase, port, egress=4, length=1518, gap=0, pop=False, depth=2)
                       for port in (0, 1) for _ in range(2)]
        # port 3 is reset 8 us into a 2000-byte frame, port 6 among short frames
        self.cut = gencases.encap(net, phase, 3, egress=5, length=2000, pop=False, depth=2)
        self.next = gencases.encap(net, phase, 3, egress=5, length=100, pop=False, depth=2)
        self.near = [gencases.decap(net, phase, 6, egress=1, length=100, pop=False, depth=1, gap=40)
                     for _ in range(60)]
        self.bad = gencases.decap(net, phase, 6, egress=1, length=100, pop=False, depth=1, gap=40,
                                  flags=("badfcs",))
        self.near += [gencases.decap(net, phase, 6, egress=1, length=100, pop=False, depth=1, gap=40)
                      for _ in range(30)]
        phase.place_frames(6)
        self.at6 = self.bad.end - 500
        phase.event(20000, "reset", ("port", 4))
        phase.event(8000, "reset", ("port", 3))
        phase.event(self.at6, "reset", ("port", 6))
        self.case, self.phase = case, phase
        self.text = case.render()

    def count(self, address):
        value = None
        for line in self.text.splitlines():
            if line.startswith("count %04x " % address):
                value = tuple(int(v) for v in line.split()[2:])
        return value

    def test_committed_frames_are_sent(self):
        self.assertLess(self.queued[0].end, 20000)
        for spec in self.queued:
            self.assertEqual(spec.ctx, {reg.FORWARDED})
            self.assertEqual(set(spec.egress), {4})
            self.assertFalse(spec.tx_maybe)
        self.assertEqual(self.count(reg.port_counter(4, reg.TX_FRAMES)), (4, 4))

    def test_frame_on_the_wire_is_not_let_in(self):
        self.assertLess(self.cut.start + 4000, 8000)
        self.assertGreater(self.cut.end, 8000 + 5000)
        self.assertEqual(self.cut.rx, {None})
        self.assertEqual(self.cut.ctx, {reg.RX_BAD})
        self.assertEqual(self.cut.egress, {})
        self.assertEqual(self.next.ctx, {reg.FORWARDED})
        self.assertFalse(self.next.tx_maybe)
        for k in range(6):
            wanted = (1, 1) if k == reg.RX_GOOD else (0, 0)
            self.assertEqual(self.count(reg.port_counter(3, k)), wanted, k)
        self.assertEqual(self.count(reg.context_counter(reg.context_index(3), reg.RX_BAD)), (1, 1))

    def test_frames_near_a_reset(self):
        hit = [spec for spec in self.near + [self.bad] if None in spec.rx]
        self.assertGreater(len(hit), 3)
        for spec in self.near + [self.bad]:
            self.assertNotIn(reg.RX_OVERFLOW, spec.rx)
        # a frame flushed from the receive FIFO is counted by no port counter
        self.assertEqual(self.bad.rx, {reg.RX_FCS, None})
        # the frame after the bad one may be on the wire at the release
        self.assertEqual(self.count(reg.port_counter(6, reg.RX_OVERFLOW)), (0, 1))
        self.assertEqual(self.count(reg.port_counter(6, reg.RX_FCS)), (0, 1))
        low, high = self.count(reg.port_counter(6, reg.RX_GOOD))
        self.assertEqual(high - low, len(hit) - 1)


if __name__ == "__main__":
    unittest.main()
