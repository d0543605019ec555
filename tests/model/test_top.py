import pathlib
import sys
import unittest

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2]))

from model import top  # noqa: E402
from model.loop import record_beats  # noqa: E402

CORE_PERIODS = (8.503, 7.5)
SAMPLE_NS = 1e3 / 40.92


def position(core_period, first_sample_ns, sample_ns=SAMPLE_NS, strobe_ns=10000.0):
    # The core clock runs at the grade's nominal frequency
    core_ns = 1e9 / float(top.core_frequency(core_period))
    changes = top.counter_changes(first_sample_ns, sample_ns, core_ns, strobe_ns)
    count, phase = top.lane_position(changes, core_period)
    return count + phase / 65536.0, count << 16 | phase


class Grades(unittest.TestCase):

    def test_release_grade(self):
        self.assertEqual(top.core_frequency(8.503), 117_600_000)
        self.assertEqual(top.samples_per_core_cycle(8.503), 1494473314)
        self.assertEqual(top.default_epoch_period(8.503), 117600)

    def test_fast_grade(self):
        self.assertAlmostEqual(float(top.core_frequency(7.5)), 133.333333e6, delta=1.0)
        self.assertEqual(top.samples_per_core_cycle(7.5), 1318125463)
        self.assertEqual(top.default_epoch_period(7.5), 133333)

    def test_period_from_a_description(self):
        self.assertEqual(top.samples_per_core_cycle(float("7.50")), 1318125463)
        self.assertEqual(top.default_epoch_period(8.503000000000001), 117600)

    def test_other_periods_refused(self):
        for period in (8.5, 8.5034, 7.0, 10.0):
            with self.assertRaises(ValueError):
                top.core_frequency(period)
            with self.assertRaises(ValueError):
                top.default_epoch_period(period)


class LanePosition(unittest.TestCase):

    def test_relative_position(self):
        for period in CORE_PERIODS:
            reference, _ = position(period, 0.0)
            for shift in (0.1, 0.37, 0.5, 0.93, 1.5, 40.2):
                with self.subTest(period=period, shift=shift):
                    moved, _ = position(period, -shift * SAMPLE_NS)
                    self.assertAlmostEqual(moved - reference, shift, delta=0.01)

    def test_absolute_position(self):
        for period in CORE_PERIODS:
            core_ns = 1e9 / float(top.core_frequency(period))
            for offset in (3.0, 11.7, 20.1):
                with self.subTest(period=period, offset=offset):
                    measured, _ = position(period, offset)
                    expected = top.true_position(offset, SAMPLE_NS, core_ns, 10000.0)
                    self.assertAlmostEqual(measured, expected, delta=0.01)

    def test_fast_lanes_measure_alike(self):
        fast = SAMPLE_NS / (1 + 100e-6)
        for period in CORE_PERIODS:
            with self.subTest(period=period):
                first, _ = position(period, 5.0, fast)
                second, _ = position(period, 5.0 - 0.25 * fast, fast)
                self.assertAlmostEqual(second - first, 0.25, delta=0.01)

    def test_step_of_the_other_grade_drifts(self):
        # Changes taken at 7.5 ns but summed with 1.1's step miss the truth
        changes = top.counter_changes(3.0, SAMPLE_NS, 7.5, 10000.0)
        expected = top.true_position(3.0, SAMPLE_NS, 7.5, 10000.0)
        count, phase = top.lane_position(changes, 8.503)
        self.assertGreater(abs(count + phase / 65536.0 - expected), 0.1)
        count, phase = top.lane_position(changes, 7.5)
        self.assertAlmostEqual(count + phase / 65536.0, expected, delta=0.01)

    def test_wrong_change_count(self):
        with self.assertRaises(ValueError):
            top.lane_position([(1, 1)] * 1000, 8.503)

    def test_period_without_a_grade(self):
        changes = top.counter_changes(3.0, SAMPLE_NS, 8.0, 10000.0)
        with self.assertRaises(ValueError):
            top.lane_position(changes, 8.0)


class Deskew(unittest.TestCase):

    def test_first_alignment(self):
        deskew = top.Deskew()
        x = {1: 0x0001_2345_0000, 2: 0x0001_2346_8000, 3: 0x0001_2344_7FFF}
        loads = deskew.align(x)
        first_block = (0x00012345 >> 10) + 3
        self.assertEqual(loads[1], (1024 * first_block, first_block))
        self.assertEqual(deskew.base[2], 2)                       # half a sample rounds up
        self.assertEqual(deskew.fraction[2], -0x8000)
        self.assertEqual(deskew.base[3], 0xFFFFFFFF)
        self.assertEqual(deskew.fraction[3], 0x7FFF)
        self.assertEqual(loads[3], ((0xFFFFFFFF + 1024 * first_block) & 0xFFFFFFFF, first_block))

    def test_returning_lane_keeps_the_instant(self):
        deskew = top.Deskew()
        deskew.align({0: 0x0000_1000_0000, 1: 0x0000_1000_6000, 2: 0x0000_0FFF_A000})
        self.assertEqual((deskew.base[1], deskew.fraction[1]), (0, 0x6000))
        self.assertEqual((deskew.base[2], deskew.fraction[2]), (0, -0x6000))

        # Lane 0, the reference, comes back 0.3 sample later in a new count
        deskew.lane_down(0)
        deskew.block_time = 500
        loads = deskew.align({0: 0x0000_0020_4CCD, 1: 0x0077_0000_0000, 2: 0x0076_FFFF_4000})
        self.assertEqual(list(loads), [0])
        xi = (0x6000 + 0x0000_0020_4CCD - 0x0077_0000_0000) % 2**48
        base = ((xi + 0x8000) >> 16) & 0xFFFFFFFF
        self.assertEqual(deskew.base[0], base)
        self.assertEqual(loads[0], ((base + 1024 * 502) & 0xFFFFFFFF, 502))

    def test_aligned_lanes_are_left_alone(self):
        deskew = top.Deskew()
        deskew.align({0: 0x10000, 1: 0x20000})
        self.assertEqual(deskew.align({0: 0x50000, 1: 0x90000}), {})

    def test_tie_band(self):
        # Lanes measured as tie-band cases round to 0 or 1, never further
        for period in CORE_PERIODS:
            for shift in (0.47, 0.5, 0.53):
                with self.subTest(period=period, shift=shift):
                    deskew = top.Deskew()
                    _, x_reference = position(period, 0.0)
                    _, x_moved = position(period, shift * SAMPLE_NS)
                    deskew.align({0: x_reference, 1: x_moved})
                    self.assertIn(deskew.base[1], (0, 0xFFFFFFFF))


class Timebase(unittest.TestCase):

    def test_strobes(self):
        self.assertEqual(top.strobe_cycles([], 400000, 8.503), [4096, 121696, 239296, 356896])
        self.assertEqual(top.strobe_cycles([(5000, 10)], 128000, 8.503), [4096, 121696, 125792])
        self.assertEqual(top.strobe_cycles([(100, 5000)], 20000, 8.503), [4096, 9096, 14096, 19096])

    def test_strobes_of_the_fast_grade(self):
        self.assertEqual(top.strobe_cycles([], 410000, 7.5), [4096, 137429, 270762, 404095])
        self.assertEqual(top.strobe_cycles([(5000, 10)], 142000, 7.5), [4096, 137429, 141525])
        self.assertEqual(top.strobe_cycles([(100, 5000)], 20000, 7.5), [4096, 9096, 14096, 19096])

    def test_strobes_need_a_grade(self):
        with self.assertRaises(ValueError):
            top.strobe_cycles([], 400000, 8.0)

    def test_epoch_period_floor(self):
        self.assertEqual(top.effective_epoch_period(0), 4096)
        self.assertEqual(top.effective_epoch_period(0x1000000), 4096)
        self.assertEqual(top.effective_epoch_period(117600), 117600)


class Aiding(unittest.TestCase):

    def test_entries(self):
        table = top.AidingTable()
        self.assertEqual(table.read(3, 15), 0)
        table.write(top.aiding_word(3, 15, 0x89ABCDEF))
        table.write(top.aiding_word(3, 14, 5))
        table.write(top.aiding_word(3, 15, 0x11))
        self.assertEqual(table.read(3, 15), 0x11)
        self.assertEqual(table.read(3, 14), 5)


class Collector(unittest.TestCase):

    def setUp(self):
        self.records = []
        for partition, channel, time in ((0, 1, 10), (0, 1, 20), (2, 4, 15), (2, 4, 25), (3, 0, 5)):
            record = {
                "partition": partition, "channel": channel, "band": 0, "pilot": 0, "restarted": 0,
                "history": 1, "window": 1, "epoch_time": time, "code_frac": 0, "carrier_phase": 0,
                "carr_rate": 0, "code_rate": 0, "correction": 0,
            }
            record["beats"] = record_beats(partition, record)
            self.records.append(record)

    def stream(self, order):
        beats = []
        for index in order:
            beats.extend(self.records[index]["beats"])
        return beats

    def test_channels_may_mix(self):
        self.assertEqual(top.check_records(self.records, self.stream([2, 0, 4, 3, 1])), [])

    def test_channel_order_kept(self):
        self.assertTrue(top.check_records(self.records, self.stream([1, 0, 2, 3, 4])))

    def test_missing_record(self):
        self.assertTrue(top.check_records(self.records, self.stream([0, 1, 2, 4])))

    def test_drops(self):
        self.assertEqual(top.check_records(self.records, self.stream([0, 3, 4]), drops_allowed=True), [])
        self.assertTrue(top.check_records(self.records, self.stream([1, 0]), drops_allowed=True))

    def test_split_record(self):
        self.assertTrue(top.check_records(self.records, self.stream([0, 1])[:-1]))


if __name__ == "__main__":
    unittest.main()
