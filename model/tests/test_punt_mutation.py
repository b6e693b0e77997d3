"""The punt tests must fail against a model with a planted fault. Each mutant
runs the punt tests in a copy of the model tree, in a subprocess."""

import unittest

from helpers import run_mutant

MUTANTS = (
    ("gwmodel/gateway.py", "(own or destination == reg.BROADCAST)", "own", "Classes.test_arp_both_sides"),
    ("gwmodel/gateway.py", "    if header.protocol != tunnel:\n        return True",
     "    if header.protocol != tunnel:\n        return False", "Classes.test_local_icmp_and_bfd"),
    ("gwmodel/registers.py", "COPY_CAP = (1000, 1000, 256, 256)", "COPY_CAP = (1000, 1000, 260, 260)",
     "Copies.test_caps"),
    ("gwmodel/gateway.py", "28 + len(body) > config.core_mtu", "28 + len(body) >= config.core_mtu",
     "CoreMtu.test_limit"),
    ("gwmodel/case.py", "        if status == reg.RX_GOOD:\n            spec.punt_classes",
     "        if True:\n            spec.punt_classes", "Admission.test_disabled_and_bad_frames"),
    ("gwmodel/punt.py", "bool(e >> punt_class & 1)", "True", "Admission.test_toggle_window"),
    ("gwmodel/punt.py", "if level[1] < words or", "if", "Admission.test_bucket_runs_empty"),
    ("gwmodel/punt.py", "            flushed[0] += 1\n", "", "Admission.test_core_reset_flushes_and_fills"),
    ("gwmodel/case.py", "            charged[writer.ring].add(id(inject))", "            pass",
     "Inject.test_charged_once"),
    ("gwmodel/caseformat.py", "len(copy) != min(length, reg.COPY_CAP[punt_class])", "False",
     "Records.test_rejected"),
)


def run(test, mutation=None):
    return run_mutant("test_punt", test, mutation, ())


class PuntMutants(unittest.TestCase):
    def test_reference_passes(self):
        for _, _, _, test in MUTANTS:
            result = run(test)
            self.assertEqual(result.returncode, 0, test + result.stderr[-400:])

    def test_every_mutant_fails(self):
        for path, old, new, test in MUTANTS:
            result = run(test, (path, old, new))
            self.assertNotEqual(result.returncode, 0, "%s survived %s" % (test, old))
            self.assertIn("FAILED", result.stderr, test)


if __name__ == "__main__":
    unittest.main()
