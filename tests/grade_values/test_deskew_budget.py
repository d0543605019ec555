import contextlib
import io
import pathlib
import sys
import unittest

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import deskew_budget as budget  # noqa: E402

# A short sweep near the 7.5 ns resonance keeps the tests to a few seconds
SHORT = ["--periods", "7.5", "--low-ppm", "99.5", "--high-ppm", "100", "--ppm-step", "0.5", "--phases", "8",
         "--candidates", "1", "--fine-points", "0", "--jobs", "2"]


def run(arguments):
    output = io.StringIO()
    with contextlib.redirect_stdout(output):
        status = budget.main(arguments)
    return status, output.getvalue()


class ExactScan(unittest.TestCase):

    def test_limits_bound_every_phase(self):
        ppm, low, _, high, _, _, _ = budget.exact_scan((7.5, 100.0))
        sample = budget.sample_period_ns(ppm)
        errors = [budget.position_error(7.5, ppm, (index + 0.5) * sample / 997) for index in range(997)]
        self.assertGreaterEqual(min(errors), low - 1e-9)
        self.assertLessEqual(max(errors), high + 1e-9)
        self.assertLess(high - low - (max(errors) - min(errors)), 0.001)

    def test_worst_pair_at_the_resonance(self):
        _, low, _, high, _, _, _ = budget.exact_scan((7.5, 100.0))
        self.assertAlmostEqual(high - low, 0.01027, delta=0.0001)

    def test_crossings_cover_one_sample(self):
        edges, sample = budget.crossings(7.5, 0.0)
        self.assertGreater(len(edges), 3000)
        self.assertTrue(all(0.0 <= edge < sample for edge in edges))


class Verdict(unittest.TestCase):

    def test_passes_inside_the_band(self):
        status, output = run(SHORT)
        self.assertEqual(status, 0, output)
        self.assertIn("DESKEW BUDGET PASS", output)

    def test_fails_with_a_narrow_band(self):
        status, output = run(SHORT + ["--band", "0.035"])
        self.assertEqual(status, 1, output)
        self.assertIn("DESKEW BUDGET FAIL", output)

    def test_skew_term(self):
        _, output = run(SHORT + ["--skew-ns", "0.7"])
        self.assertIn("0.02865", output)


if __name__ == "__main__":
    unittest.main()
