import unittest
from pathlib import Path

import helpers
import gencases
from gwmodel import control
from gwmodel import registers as reg
from gwmodel.case import Case, Writer, occupancy, ring_bound, wire_ns
from gwmodel.caseformat import FormatError, Matcher, parse

CASES = Path(__file__).resolve().parents[2] / "tests" / "cases"


def build(name):
    gencases.CASES.clear()
    gencases.register_cases()
    for case_name, factory in gencases.CASES:
        if case_name == name:
            return factory(case_name)
    raise KeyError(name)


class Format(unittest.TestCase):
    def test_rejects_malformed(self):
        good = "variant gre\nppm 0 0\nphase a\nframe 1 0 - 00112233\n"
        parse(good)
        for bad in ("ppm 0 0\n", "variant ip\n", good.replace("frame 1", "frame 8"),
                    good.replace("frame 1 0", "frame  1 0"), good.replace("00112233", "0011223"),
                    good.replace("00112233", "00AA2233"), good + "count 0600 3 2\n",
                    good + "spi w 100 00000001\n", good + "spi poll 011c 2 7\n",
                    good + "event 10 reset chip\n", good + "expect 4 0 00\n",
                    good.replace(" - ", " crc "), "variant udp\nframe 1 0 - 00\n",
                    good + "expect 4 1 1 " + "00" * 60 + "\n", good + "expect 4 1 " + "00" * 60 + "\n",
                    good + "latency 0\n", good + "latency 10\nlatency 20\n",
                    good + "mdio 2 0 0 0000\n", good + "mdio 0 32 0 0000\n", good + "mdio 0 0 0 000\n"):
            with self.assertRaises(FormatError, msg=bad):
                parse(bad)

    def test_new_records(self):
        text = ("variant gre\nphase a\nlatency 2000\nframe 1 0 - 00112233\nframe 1 0 - 4455\n"
                "expect 4 1 1 " + "00" * 60 + "\nmdio 1 3 31 8f1f\n")
        phase = parse(text).phases[0]
        self.assertEqual(phase.latency, 2000)
        self.assertEqual(phase.sources, [1])
        self.assertEqual(phase.mdio, [(1, 3, 31, 0x8F1F)])

    def test_mdio_phys(self):
        phys = control.MdioPhys()
        self.assertEqual(phys.read(1, 2, 3), 0x8203)
        self.assertEqual(phys.read(0, 7, 3), 0xFFFF)
        phys.write(0, 1, 4, 0x1234)
        phys.write(0, 9, 4, 0x1234)
        self.assertEqual(phys.read(0, 1, 4), 0x1234)
        self.assertEqual(phys.read(0, 9, 4), 0xFFFF)
        phys.reset(0)
        self.assertEqual(phys.read(0, 1, 4), 0x0104)
        self.assertEqual(control.mdio_command(1, 3, 4, read=True), 0x90640000)

    def test_spi_command_time(self):
        case = Case("t", reg.GRE, "", 0)
        phase = case.phase("p")
        command = control.stage_and_command(phase, 20, [1])
        phase.place_spi()
        # a six-word burst of 27 bytes, then the command's last bit
        self.assertEqual(command.start_lo, 27 * 800 + 250)
        self.assertEqual(phase.effect_window(command)[0], 27 * 800 + 250 + 5550)


class GeneratedCases(unittest.TestCase):
    def test_committed_ci_cases_are_current(self):
        gencases.CASES.clear()
        gencases.register_cases()
        names = [name for name, _ in gencases.CASES if name.startswith("ci_")]
        self.assertGreater(len(names), 10)
        for name, factory in gencases.CASES:
            if name.startswith("ci_"):
                path = CASES / (name + ".case")
                self.assertTrue(path.exists(), path)
                self.assertEqual(path.read_text(), factory(name).render(), name)

    def test_every_length_sent(self):
        wanted = set(gencases.lengths_list(False))
        self.assertIn(2000, wanted)
        for name in ("ci_lengths_gre.case", "ci_lengths_udp.case"):
            parsed = parse((CASES / name).read_text())
            for side in (range(0, 4), range(4, 8)):
                sent = {len(data) for phase in parsed.phases for port, gap, flags, data in phase.frames
                        if port in side}
                self.assertEqual(sent, wanted, name)

    def test_deterministic(self):
        self.assertEqual(build("ci_basic_udp").render(), build("ci_basic_udp").render())

    def test_every_case_parses_and_matches_itself(self):
        # the long cases are written at run time and are not in the repository
        for path in sorted(CASES.glob("ci_*.case")):
            parsed = parse(path.read_text())
            self.assertTrue(parsed.phases, path.name)
            for phase in parsed.phases:
                matcher = Matcher(phase)
                for kind, port, source, alternatives in phase.egress:
                    self.assertEqual(matcher.offer(port, alternatives[-1]), 1, (path.name, phase.name))
                self.assertEqual(matcher.missing(), 0)

    def test_frames_unique_per_port(self):
        for path in sorted(CASES.glob("ci_*.case")):
            for phase in parse(path.read_text()).phases:
                seen = {}
                for kind, port, source, alternatives in phase.egress:
                    for frame in alternatives:
                        owner = seen.setdefault((port, frame), source)
                        self.assertEqual(owner, source, path.name)

    def test_missing_expect_detected(self):
        text = (CASES / "ci_basic_gre.case").read_text()
        phase = parse(text).phases[-1]
        matcher = Matcher(phase)
        for kind, port, source, alternatives in phase.egress[:-1]:
            matcher.offer(port, alternatives[0])
        self.assertEqual(matcher.missing(), 1)
        kind, port, source, alternatives = phase.egress[0]
        wrong = bytearray(alternatives[0])
        wrong[20] ^= 1
        self.assertEqual(Matcher(phase).offer(port, bytes(wrong)), 0)


class RingBound(unittest.TestCase):
    def writer(self, ring, words, start, end, served=True):
        return Writer(None, ring, words, start, end, end + 2000, wire_ns(words * 4) if served else 0, served)

    def test_overlap_counts(self):
        writers = [self.writer(0, 400, 0, 100), self.writer(0, 400, 200, 300), self.writer(0, 400, 400, 500)]
        self.assertEqual(len(ring_bound(writers)), 3)
        self.assertEqual(ring_bound(writers[:2]), [])

    def test_spread_out_fits(self):
        writers = [self.writer(0, 400, 100000 * i, 100000 * i + 100) for i in range(5)]
        self.assertEqual(ring_bound(writers), [])

    def test_other_rings_do_not_fill_this_one(self):
        writers = [self.writer(ring, 500, 0, 100) for ring in range(4)]
        self.assertEqual(ring_bound(writers), [])

    def test_occupancy_drains_with_the_wire(self):
        writer = self.writer(0, 500, 0, 100)
        writer.finish = 20000.0
        self.assertEqual(occupancy(writer, 0.0), 500)
        self.assertEqual(occupancy(writer, 19968.0), 2)

    def test_two_source_burst_has_no_drop(self):
        case = build("ci_burst_gre")
        case.render()
        burst = case.phases[1]
        self.assertEqual(burst.name, "burst2")
        self.assertEqual(len(burst.order), 4)
        for spec in burst.order:
            self.assertEqual(spec.ctx, {reg.FORWARDED})
            self.assertFalse(spec.tx_maybe)

    def test_congestion_allows_counted_drops(self):
        case = build("ci_burst_gre")
        case.render()
        congest = [p for p in case.phases if p.name == "congest"][0]
        flagged = [s for s in congest.order if reg.RING_FULL in s.ctx]
        self.assertTrue(flagged)
        for spec in flagged:
            self.assertTrue(spec.tx_maybe)
            self.assertTrue(set(spec.egress) <= spec.tx_maybe)
        # the first frame of each source finds its ring empty
        for port in range(4):
            self.assertEqual(congest.frames[port][0].ctx, {reg.FORWARDED})


class Counters(unittest.TestCase):
    def test_ranges(self):
        case = Case("t", reg.GRE, "", 0)
        case.bump(0x600, True, True)
        case.bump(0x600, False, True)
        case.bump(0x41C, True, True, 64, 68)
        self.assertEqual(case.counters[0x600], (1, 2))
        self.assertEqual(case.counters[0x41C], (64, 68))

    def test_drops_case_counts(self):
        case = build("ci_drops_gre")
        text = case.render()
        counts = {}
        for line in text.splitlines():
            if line.startswith("count "):
                _, address, low, high = line.split(" ")
                counts[int(address, 16)] = (int(low), int(high))
        for context in range(8):
            self.assertEqual(counts[reg.context_counter(context, reg.RING_FULL)], (0, 0))
            self.assertEqual(counts[reg.context_counter(context, reg.LOOKUP_ABORTED)], (0, 0))
        reserved = sum(counts[reg.context_counter(c, reg.RESERVED_LABEL)][0] for c in range(8))
        # 16 reserved labels a side, plus one with TTL 0 a side (reserved comes first)
        self.assertEqual(reserved, 34)
        for port in range(8):
            self.assertEqual(counts[reg.port_counter(port, reg.RX_RUNT)], (1, 1))
            self.assertEqual(counts[reg.port_counter(port, reg.RX_OVERSIZE)], (1, 1))


class LongDrops(unittest.TestCase):
    EARLY = {reg.NOT_LOCAL, reg.BAD_HEADER, reg.FWD_DISABLED, reg.RESERVED_LABEL, reg.TTL_EXPIRED}

    def test_oversize_frames_dropped_before_lookup(self):
        for name in ("ci_longdrop_gre", "ci_longdrop_udp"):
            case = build(name)
            counts = helpers.count_ranges(case.render())
            oversize = {port: 0 for port in range(8)}
            reasons = {side: set() for side in (0, 1)}
            for phase in case.phases[1:]:
                for port, specs in phase.frames.items():
                    for index, spec in enumerate(specs):
                        if len(spec.data) <= reg.MAX_FRAME:
                            continue
                        oversize[port] += 1
                        self.assertEqual(spec.rx, {reg.RX_OVERSIZE}, name)
                        self.assertEqual(spec.ctx, {reg.RX_BAD}, name)
                        self.assertFalse(spec.egress)
                        # the parser drops it, so it never writes a ring
                        self.assertFalse(spec.writes)
                        early = {result.reason for result in spec.results}
                        self.assertEqual(len(early), 1)
                        self.assertLessEqual(early, self.EARLY)
                        reasons[port >= 4] |= early

                        good = specs[index + 1]
                        self.assertEqual((len(good.data), good.gap), (100, 8))
                        expected = {reg.FWD_DISABLED} if phase.name == "fwd_disabled" else {reg.FORWARDED}
                        self.assertEqual(good.ctx, expected, (name, phase.name, port))
                        self.assertFalse(good.tx_maybe)
            self.assertEqual(reasons[0], self.EARLY)
            self.assertEqual(reasons[1], self.EARLY)

            first = case.phases[1]
            self.assertEqual(first.name, "not_local")
            for port in range(8):
                lengths = [len(spec.data) for spec in first.frames[port]]
                self.assertEqual(lengths, [2100, 100] if port in (1, 7) else [])
                if lengths:
                    destination = int.from_bytes(first.frames[port][0].data[0:6], "big")
                    self.assertEqual(bin(destination ^ case.state.config.port_mac[port]).count("1"), 1)
            for port in range(8):
                self.assertEqual(counts[reg.port_counter(port, reg.RX_OVERSIZE)], (oversize[port],) * 2)
                low, high = counts[reg.context_counter(reg.context_index(port), reg.RX_BAD)]
                self.assertEqual((low, high), (oversize[port],) * 2)
            for context in range(8):
                self.assertEqual(counts[reg.context_counter(context, reg.RING_FULL)], (0, 0))

    def test_shorter_frames_count_their_own_reason(self):
        case = gencases.case_long_drops("t", reg.UDP, 5, length=1900)
        counts = helpers.count_ranges(case.render())
        for phase in case.phases[1:]:
            for spec in phase.order:
                if len(spec.data) == 1900:
                    self.assertEqual(spec.rx, {reg.RX_GOOD})
                    self.assertEqual(len(spec.ctx), 1)
                    self.assertLessEqual(spec.ctx, self.EARLY)
        for port in range(8):
            self.assertEqual(counts[reg.port_counter(port, reg.RX_OVERSIZE)], (0, 0))
            self.assertEqual(counts[reg.context_counter(reg.context_index(port), reg.RX_BAD)], (0, 0))


if __name__ == "__main__":
    unittest.main()
