"""The release tests must fail against a model with a planted fault. Each
mutant runs its test in a copy of the model tree, in a subprocess."""

import unittest

from helpers import run_mutant

MUTANTS = (
    ("gwmodel/case.py", "            phase.release_overflows.append((port, certain))",
     "            phase.release_overflows += [(port, certain)] * len(candidates)",
     "PortRelease.test_one_overflow_a_release"),
    ("gwmodel/case.py", "if \"sync\" not in spec.flags\n                          and spec.start", "if spec.start",
     "HeldFrame.test_frame_held_for_the_release"),
    ("gwmodel/case.py", "latest = ns + self.drain_ns(phase) + RELEASE_SLACK_NS", "latest = ns + RELEASE_SLACK_NS",
     "CoreRelease.test_drain_widens_the_window"),
    ("gwmodel/case.py", "certain = len(candidates) == 1 and", "certain = False and",
     "CertainRelease.test_release_inside_the_preamble"),
    ("gwmodel/case.py", "spec.start + 9 * byte >= lo]", "spec.start + 20 * byte >= lo]",
     "CertainRelease.test_release_after_the_sfd"),
    ("gwmodel/case.py", "elif kind == \"clock\" and arg[1] == \"run\":", "elif False:",
     "ClockRelease.test_rejoin"),
    ("gwmodel/resetsync.py", "rejoin = ns + PIN_NS + REJOIN_NS", "rejoin = ns + PIN_NS",
     "HeldFrame.test_frame_held_for_the_release"),
)


def run(test, mutation=None):
    return run_mutant("test_release_overflow", test, mutation, ("gencases.py",))


class ReleaseMutants(unittest.TestCase):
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
