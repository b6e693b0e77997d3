import unittest

import helpers
import genrunts
from gwmodel import registers as reg
from gwmodel.case import Case
from gwmodel.caseformat import FormatError, parse
from gwmodel.frames import parse_stack


def counts(text):
    return helpers.count_ranges(text)


class ReceiveFaults(unittest.TestCase):
    def render(self, frames):
        case = Case("t", reg.GRE, "", 0)
        phase = case.phase("p")
        # the first byte matches no port address, so every good frame is not_local
        for port, length, flags in frames:
            phase.frame(port, b"\x01" + bytes(length - 1), 20, flags)
        return counts(case.render())

    def test_runt_with_bad_fcs_counts_twice(self):
        found = self.render([(0, 30, ("badfcs",)), (4, 22, ("rxer=12",)), (5, 2100, ("badfcs",))])
        self.assertEqual(found[reg.port_counter(0, reg.RX_FCS)], (1, 1))
        self.assertEqual(found[reg.port_counter(0, reg.RX_RUNT)], (1, 1))
        self.assertEqual(found[reg.port_counter(0, reg.RX_GOOD)], (0, 0))
        self.assertEqual(found[reg.port_counter(4, reg.RX_ERROR)], (1, 1))
        self.assertEqual(found[reg.port_counter(4, reg.RX_RUNT)], (1, 1))
        self.assertEqual(found[reg.port_counter(5, reg.RX_FCS)], (1, 1))
        self.assertEqual(found[reg.port_counter(5, reg.RX_OVERSIZE)], (1, 1))
        # the context counts each frame once
        for port in (0, 4, 5):
            self.assertEqual(found[reg.context_counter(reg.context_index(port), reg.RX_BAD)], (1, 1))

    def test_single_faults_unchanged(self):
        found = self.render([(1, 30, ()), (2, 100, ("badfcs",)), (3, 100, ())])
        self.assertEqual(found[reg.port_counter(1, reg.RX_RUNT)], (1, 1))
        self.assertEqual(found[reg.port_counter(1, reg.RX_FCS)], (0, 0))
        self.assertEqual(found[reg.port_counter(2, reg.RX_FCS)], (1, 1))
        self.assertEqual(found[reg.port_counter(2, reg.RX_RUNT)], (0, 0))
        self.assertEqual(found[reg.port_counter(3, reg.RX_GOOD)], (1, 1))

    def test_lost_frame_may_count_each_fault(self):
        case = Case("t", reg.GRE, "", 0)
        spec = case.phase("p").frame(0, bytes(30), 0, ("badfcs",))
        spec.rx = {spec.rx_status(), None}
        case.add_counts(case.phases[0])
        self.assertEqual(case.counters[reg.port_counter(0, reg.RX_FCS)], (0, 1))
        self.assertEqual(case.counters[reg.port_counter(0, reg.RX_RUNT)], (0, 1))


class SourceLatency(unittest.TestCase):
    good = "variant gre\nphase a\nframe 1 0 - 00112233\n"

    def test_round_trip(self):
        case = Case("t", reg.UDP, "", 0)
        phase = case.phase("p")
        phase.latency(2000, {5: 2700, 0: 2600})
        self.assertEqual(phase.latency_text(), "latency 2000 0=2600 5=2700")
        parsed = parse(self.good + phase.latency_text() + "\n").phases[0]
        self.assertEqual(parsed.latency, 2000)
        self.assertEqual(parsed.latency_sources, {0: 2600, 5: 2700})
        self.assertEqual(parse(self.good + "latency 2000\n").phases[0].latency_sources, {})

    def test_rejects_malformed(self):
        for bad in ("latency 2000 0=", "latency 2000 8=100", "latency 2000 0=100 0=200", "latency 2000 3",
                    "latency 2000 0=0", "latency 2000 =5", "latency 0 1=100"):
            with self.assertRaises(FormatError, msg=bad):
                parse(self.good + bad + "\n")

    def test_case_limits_reach_every_phase(self):
        case = Case("t", reg.GRE, "", 0)
        case.latency_ns = 2000
        case.latency_sources = {0: 2700}
        case.phase("a").frame(1, bytes(64))
        text = case.render()
        self.assertIn("latency 2000 0=2700", text.splitlines())


class RuntCase(unittest.TestCase):
    @classmethod
    def setUpClass(cls):
        cls.case = dict(genrunts.runt_cases((("gre", reg.GRE),)))["ci_runts_gre"]("ci_runts_gre")
        cls.text = cls.case.render()
        cls.parsed = parse(cls.text)

    def test_latency_records(self):
        for phase in self.parsed.phases[1:]:
            self.assertEqual(phase.latency, genrunts.LATENCY_NS)
            self.assertEqual(phase.latency_sources,
                             {port: genrunts.LATENCY_RUNT_NS for port in genrunts.RUNT_PORTS})

    def test_runt_kinds(self):
        mpls, core = genrunts.RUNT_PORTS
        short = stacked = header = bad = 0
        for phase in self.parsed.phases[1:]:
            for port, gap, flags, data in phase.frames:
                if len(data) >= reg.MIN_FRAME:
                    continue
                self.assertIn(port, genrunts.RUNT_PORTS)
                bad += "badfcs" in flags
                if port == mpls:
                    self.assertEqual(data[12:14], reg.ETH_MPLS.to_bytes(2, "big"))
                    entries = parse_stack(data[14:])
                    self.assertTrue(entries and entries[-1].s and entries[0].label >= 16 and entries[0].ttl > 1)
                    if len(data) == 22:
                        short += len(entries) == 1
                    else:
                        self.assertLess(14 + 4 * len(entries), len(data))
                        self.assertIn(len(entries), (2, 3, 4))
                elif len(data) >= genrunts.CORE_HEADERS + 4:
                    entries = parse_stack(data[genrunts.CORE_HEADERS:])
                    self.assertTrue(entries and entries[-1].s)
                    stacked += 1
                else:
                    header += 1
        self.assertGreater(min(short, stacked, header), 50)
        self.assertGreater(bad, 50)

    def test_other_ports_at_line_rate(self):
        for phase in self.parsed.phases[1:]:
            for port, gap, flags, data in phase.frames:
                if port in genrunts.RUNT_PORTS:
                    continue
                self.assertEqual(flags, ())
                offset = 14 if port < 4 else genrunts.CORE_HEADERS
                self.assertEqual(len(parse_stack(data[offset:])), genrunts.DEPTH)
                self.assertEqual(len(data), 60 if port < 4 else 65)

    def test_forwarded_frames_of_runt_ports_spaced(self):
        for phase in self.case.phases[1:]:
            for port in genrunts.RUNT_PORTS:
                ends = [spec.end for spec in phase.frames[port] if spec.egress]
                self.assertGreater(len(ends), 10)
                for early, late in zip(ends, ends[1:]):
                    self.assertGreaterEqual(late - early, genrunts.PROBE_SPACING_NS)

    def test_counters_exact_outside_policy_drops(self):
        sources = [port for port in genrunts.MPLS_PORTS if port not in genrunts.RUNT_PORTS]
        loose = set()
        for port in sources:
            loose |= {reg.port_counter(port + 4, reg.TX_FRAMES), reg.port_counter(port + 4, reg.TX_BYTES),
                      reg.context_counter(reg.context_index(port), reg.FORWARDED),
                      reg.context_counter(reg.context_index(port), reg.RING_FULL)}
        checked = 0
        for line in self.text.splitlines():
            if line.startswith("count "):
                _, address, low, high = line.split(" ")
                if int(address, 16) not in loose:
                    self.assertEqual(low, high, address)
                    checked += 1
        self.assertGreater(checked, 192)


if __name__ == "__main__":
    unittest.main()
