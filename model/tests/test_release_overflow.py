import random
import unittest

import helpers  # noqa: F401
import gencases
from gwmodel import registers as reg
from gwmodel.case import BYTE_NS, REJOIN_NS, RELEASE_SLACK_NS, Case
from gwmodel.resetsync import PIN_NS, ResetCase


def count(text, address):
    value = None
    for line in text.splitlines():
        if line.startswith("count %04x " % address):
            value = tuple(int(v) for v in line.split()[2:])
    return value


def overflows(text, port):
    return count(text, reg.port_counter(port, reg.RX_OVERFLOW))


def train(net, phase, port, frames, length=60, gap=0):
    return [gencases.either(net, phase, port, length=length, gap=gap, pop=False, depth=1) for _ in range(frames)]


class PortRelease(unittest.TestCase):
    def setUp(self):
        case, net, rng, _ = gencases.setup_case("t", reg.GRE, "", 5)
        phase = case.phase("p")

        # minimum frames at line rate, 672 ns apart, so the window of one
        # release holds the preambles of two of them
        self.dense = train(net, phase, 2, 40)
        phase.place_frames(2)
        self.dense_at = self.dense[20].start - 3 * BYTE_NS
        phase.event(self.dense_at, "reset", ("port", 2))

        # a 1,500-byte frame well past its SFD at the release
        self.long = train(net, phase, 3, 1, length=1500) + train(net, phase, 3, 1, gap=2000)
        phase.place_frames(3)
        self.long_at = self.long[0].start + 2000
        phase.event(self.long_at, "reset", ("port", 3))

        self.case, self.phase = case, phase
        self.text = case.render()

    def test_one_overflow_a_release(self):
        hit = [spec for spec in self.dense if spec.start + 9 * BYTE_NS >= self.dense_at
               and spec.start + 2 * BYTE_NS <= self.dense_at + RELEASE_SLACK_NS]
        self.assertEqual(len(hit), 2)
        for spec in hit:
            self.assertIn(None, spec.rx)
            self.assertIn(None, spec.ctx)
            self.assertNotIn(reg.RX_OVERFLOW, spec.rx)
        self.assertEqual(overflows(self.text, 2), (0, 1))

    def test_no_preamble_at_the_release(self):
        self.assertGreater(self.long[1].start, self.long_at + RELEASE_SLACK_NS)
        self.assertEqual(overflows(self.text, 3), (0, 0))

    def test_ports_without_a_release(self):
        for port in (0, 1, 4, 5, 6, 7):
            self.assertEqual(overflows(self.text, port), (0, 0), port)


class CoreRelease(unittest.TestCase):
    def setUp(self):
        case, net, rng, _ = gencases.setup_case("t", reg.GRE, "", 6)
        phase = case.phase("p")
        self.at = 20000
        phase.event(self.at, "reset", "core")

        # Port 0 sends a 1,518-byte frame, which a TX MAC may still be sending
        # at the request. Port 2 starts a frame 3 us after the request, and
        # port 5 one 20 us after it.
        train(net, phase, 0, 1, length=1518, gap=500)
        self.inside = train(net, phase, 2, 1, gap=int((self.at + 3000) / BYTE_NS))[0]
        self.after = train(net, phase, 5, 1, gap=int((self.at + 20000) / BYTE_NS))[0]
        self.case, self.phase = case, phase
        self.text = case.render()

    def test_drain_widens_the_window(self):
        drain = Case.drain_ns(self.phase)
        self.assertGreater(drain, 1518 * BYTE_NS)
        self.assertGreater(self.inside.start, self.at + RELEASE_SLACK_NS)
        self.assertLess(self.inside.start, self.at + drain)
        self.assertGreater(self.after.start, self.at + drain + RELEASE_SLACK_NS)
        self.assertEqual(overflows(self.text, 2), (0, 1))
        self.assertEqual(overflows(self.text, 5), (0, 0))

    def test_every_port_released(self):
        self.assertEqual(sorted(port for port, _, _ in self.phase.releases), list(range(8)))


class ClockRelease(unittest.TestCase):
    def test_rejoin(self):
        case, net, rng, _ = gencases.setup_case("t", reg.GRE, "", 7)
        phase = case.phase("p")
        stop, run = 20000, 40000
        phase.event(stop, "clock", (5, "stop"))
        phase.event(run, "clock", (5, "run"))
        # the stream stands still while the clock is stopped
        early = train(net, phase, 5, 1, gap=int((stop + REJOIN_NS) / BYTE_NS))[0]
        late = train(net, phase, 4, 1, gap=int((run + REJOIN_NS) / BYTE_NS))[0]
        text = case.render()
        self.assertGreater(early.start, run + REJOIN_NS - 100)
        self.assertLess(early.start, run + REJOIN_NS + RELEASE_SLACK_NS)
        self.assertEqual(overflows(text, 5), (0, 1))
        # port 4 keeps its clock
        self.assertGreaterEqual(late.start, run + REJOIN_NS)
        self.assertEqual(overflows(text, 4), (0, 0))


class KnownRelease(Case):
    """One release of port 1, known to a byte time, `offset` byte times after
    the first preamble byte of its first frame."""

    offset = 5

    def receive_releases(self, phase):
        if not phase.frames[1]:
            return []
        start = phase.frames[1][0].start
        release = start + self.offset * BYTE_NS
        return [(1, release, release + BYTE_NS)]


class CertainRelease(unittest.TestCase):
    def render(self, offset):
        case = KnownRelease("t", reg.GRE, "", 8)
        net = gencases.standard_net(case, random.Random(8))
        net.setup(case.phase("setup"))
        case.offset = offset
        phase = case.phase("p")
        spec = train(net, phase, 1, 1, gap=100)[0]
        return case.render(), spec

    def test_release_inside_the_preamble(self):
        text, spec = self.render(5)
        self.assertEqual(overflows(text, 1), (1, 1))
        self.assertEqual(spec.rx, {None})
        self.assertEqual(spec.ctx, {None})
        self.assertEqual(spec.egress, {})
        self.assertEqual(count(text, reg.port_counter(1, reg.RX_GOOD)), (0, 0))

    def test_release_at_the_edge_of_the_preamble(self):
        text, spec = self.render(1)
        self.assertEqual(overflows(text, 1), (0, 1))
        self.assertEqual(count(text, reg.port_counter(1, reg.RX_GOOD)), (0, 1))

    def test_release_after_the_sfd(self):
        text, spec = self.render(10)
        self.assertEqual(overflows(text, 1), (0, 0))
        self.assertEqual(spec.rx, {reg.RX_GOOD})


class HeldFrame(unittest.TestCase):
    def test_frame_held_for_the_release(self):
        rng = random.Random(9)
        case = ResetCase("t", reg.GRE, "", 9)
        net = gencases.standard_net(case, rng)
        net.setup(case.phase("setup"))
        phase = case.phase("p")
        at = 30000
        phase.wait(at - 2000)
        phase.pin_reset(at, "full")
        phase.sync_spi("full")
        rejoin = at + PIN_NS + REJOIN_NS
        # port 2 is held for its rejoin, port 3 is on the wire at it
        held = gencases.either(net, phase, 2, length=60, pop=False, depth=1, flags=("sync",))
        under_way = train(net, phase, 3, 1, gap=int((rejoin + 500) / BYTE_NS))[0]
        text = case.render()
        self.assertGreaterEqual(held.start, rejoin)
        self.assertEqual(overflows(text, 2), (0, 0))
        self.assertLess(under_way.start, rejoin + RELEASE_SLACK_NS)
        self.assertEqual(overflows(text, 3), (0, 1))


if __name__ == "__main__":
    unittest.main()
