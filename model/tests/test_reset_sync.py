import random
import unittest

import helpers  # noqa: F401
import gencases
from gwmodel import registers as reg
from gwmodel.resetsync import PIN_NS, SOFT_END_NS, ResetCase


def new_case():
    rng = random.Random(11)
    case = ResetCase("t", reg.GRE, "", 11)
    net = gencases.standard_net(case, rng)
    net.setup(case.phase("setup"))
    return case, net


class PinReset(unittest.TestCase):
    def setUp(self):
        case, net = new_case()
        phase = case.phase("p")
        self.at = 100000
        phase.wait(self.at - 2000)
        phase.pin_reset(self.at, "full")
        phase.sync_spi("full")
        self.early = gencases.encap(net, phase, 0, egress=4, length=100, pop=False, depth=1)
        self.late = gencases.encap(net, phase, 1, egress=5, length=100, pop=False, depth=1, gap=20000)
        self.held = gencases.encap(net, phase, 2, egress=6, length=100, pop=False, depth=1, flags=("sync",))
        self.case, self.phase = case, phase
        self.text = case.render()

    def count(self, address):
        value = None
        for line in self.text.splitlines():
            if line.startswith("count %04x " % address):
                value = tuple(int(v) for v in line.split()[2:])
        return value

    def test_counts_before_the_reset_are_cleared(self):
        self.assertLess(self.early.end, 10000)
        self.assertEqual(self.early.ctx, {reg.FORWARDED})
        self.assertEqual(self.count(reg.port_counter(0, reg.RX_GOOD)), (0, 0))
        self.assertEqual(self.count(reg.port_counter(4, reg.TX_FRAMES)), (0, 0))

    def test_frames_until_the_ports_rejoin_may_be_lost(self):
        # nothing writes the configuration again, so forwarding stays off
        self.assertIn(None, self.late.ctx)
        self.assertNotIn(reg.FORWARDED, self.late.ctx)
        self.assertEqual(self.late.egress, {})
        self.assertEqual(self.count(reg.port_counter(1, reg.RX_GOOD)), (0, 1))

    def test_held_frame_starts_when_the_port_rejoins(self):
        # received normally, but the configuration is back at its reset values
        self.assertGreater(self.held.start, self.at + PIN_NS + 16384 * 8.0 - 1)
        self.assertEqual(self.held.rx, {reg.RX_GOOD})
        self.assertEqual(self.held.ctx, {reg.NOT_LOCAL})
        self.assertEqual(self.count(reg.port_counter(2, reg.RX_GOOD)), (1, 1))
        self.assertIn("spi sync full", self.text)
        self.assertIn("event %d reset full" % self.at, self.text)
        self.assertIn("frame 2 0 sync ", self.text)


class SoftReset(unittest.TestCase):
    def test_written_reset_acts_at_its_last_bit(self):
        case, net = new_case()
        phase = case.phase("p")
        phase.wait(27550)
        phase.soft_reset("port", 6)
        phase.sync_spi("port", 6)
        phase.read(reg.STATUS, 0, 0)
        held = gencases.decap(net, phase, 6, egress=1, length=100, pop=False, depth=1, flags=("sync",))
        text = case.render()
        self.assertIn("spi w 000c 00004000", text)
        self.assertIn("spi sync port 6", text)
        self.assertNotIn("event", text.split("phase p")[1])
        # the held frame starts after the port has rejoined
        self.assertEqual(held.rx, {reg.RX_GOOD})
        self.assertEqual(held.ctx, {reg.FORWARDED})
        self.assertEqual(set(held.egress), {1})
        self.assertEqual(held.tx_maybe, set())
        self.assertGreaterEqual(held.start, 30000)
        self.assertLess(held.start, 30000 + 1000 + SOFT_END_NS["port"])

    def test_frame_held_for_a_core_reset_is_expected(self):
        case, net = new_case()
        phase = case.phase("p")
        phase.wait(27550)
        phase.soft_reset("core")
        phase.sync_spi("core")
        phase.read(reg.STATUS, 0, 0)
        early = gencases.encap(net, phase, 2, egress=5, length=100, pop=False, depth=1)
        held = gencases.encap(net, phase, 1, egress=4, length=100, pop=False, depth=1, flags=("sync",))
        text = case.render()
        self.assertIn(None, early.ctx)
        self.assertEqual(held.rx, {reg.RX_GOOD})
        self.assertEqual(held.ctx, {reg.FORWARDED})
        self.assertEqual(held.tx_maybe, set())
        self.assertIn("frame 1 0 sync ", text)

    def test_frame_held_for_an_sram_reset_keeps_its_outcomes(self):
        case, net = new_case()
        phase = case.phase("p")
        phase.wait(27550)
        phase.soft_reset("sram")
        phase.sync_spi("sram")
        phase.read(reg.STATUS, 0, 0)
        held = gencases.encap(net, phase, 1, egress=4, length=100, pop=False, depth=1, flags=("sync",))
        case.render()
        self.assertEqual(held.ctx, {reg.FORWARDED, reg.LOOKUP_ABORTED})

    def test_busy_port_at_the_reset_end_is_refused(self):
        case, net = new_case()
        phase = case.phase("p")
        phase.wait(27550)
        phase.soft_reset("reg")
        phase.sync_spi("reg")
        phase.read(reg.ID, reg.ID_VALUE)
        gencases.encap(net, phase, 2, egress=5, length=1500, pop=False, depth=1, gap=3000)
        gencases.encap(net, phase, 2, egress=5, length=100, pop=False, depth=1, flags=("sync",))
        with self.assertRaises(ValueError):
            case.render()


if __name__ == "__main__":
    unittest.main()
