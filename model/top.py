import math
from fractions import Fraction

from .fixed import MASK32, signed, wrap

LANES = 4
PARTITIONS = 4

SAMPLE_RATE = Fraction(40_920_000)
POSITION_CHANGES = 1024
FIRST_STROBE = 4096
SHORTEST_EPOCH_PERIOD = 4096


# CORE CLOCK GRADES
# Nominal core frequency of each grade by its clock period in ns. The grade's constants follow
# from the nominal frequency, which the rounded period does not give exactly (1e6 / 8.503 is not 117,600).
GRADES = {
    8.503: Fraction(117_600_000),
    7.5: Fraction(400_000_000, 3),
}


def core_frequency(core_period_ns):
    for period, frequency in GRADES.items():
        if abs(core_period_ns - period) < 1e-6:
            return frequency
    raise ValueError("no grade has a core period of %s ns" % core_period_ns)


def samples_per_core_cycle(core_period_ns):
    return round(2**32 * SAMPLE_RATE / core_frequency(core_period_ns))


def default_epoch_period(core_period_ns):
    return round(core_frequency(core_period_ns) / 1000)


# LANE POSITION

def lane_position(changes, core_period_ns):
    if len(changes) != POSITION_CHANGES:
        raise ValueError("a position takes %d counter changes" % POSITION_CHANGES)
    step = samples_per_core_cycle(core_period_ns)
    first = changes[0][0]
    total = 0
    for count, cycle in changes:
        total += ((count - first) & MASK32) * 2**32 - cycle * step
    total = signed(total, 44)
    position = wrap(first * 2**32 + (total >> 10), 64)
    return position >> 32, (position >> 16) & 0xFFFF


def counter_changes(first_sample_ns, sample_period_ns, core_period_ns, strobe_ns, delay_cycles=3):
    """(n_i, c_i) as a partition sees them: sample n is counted at first_sample_ns + n * sample_period_ns,
    and the change is seen delay_cycles core edges after the first edge at or after that time."""
    changes = []
    lead = (delay_cycles + 1) * core_period_ns
    sample = max(0, math.ceil((strobe_ns - lead - first_sample_ns) / sample_period_ns))
    while len(changes) < POSITION_CHANGES:
        written = first_sample_ns + sample * sample_period_ns
        cycle = math.ceil((written - strobe_ns) / core_period_ns) + delay_cycles
        if cycle >= 1:
            changes.append((sample + 1, cycle))
        sample += 1
    return changes


def true_position(first_sample_ns, sample_period_ns, core_period_ns, strobe_ns, delay_cycles=3):
    # Samples counted at the strobe, less the synchronizer delay and the mean wait
    # for a core edge, both the same in every lane
    instant = strobe_ns - (delay_cycles + 0.5) * core_period_ns
    return (instant - first_sample_ns) / sample_period_ns + 1


# DESKEW

class Deskew:

    def __init__(self):
        self.base = [0] * LANES
        self.fraction = [0] * LANES
        self.aligned = [False] * LANES
        self.block_time = 0

    def lane_down(self, lane):
        self.aligned[lane] = False

    def align(self, positions):
        """positions maps each answering lane to x = {lane_count, lane_phase}; returns
        the loads {lane: (dsk_base, dsk_block)} for the lanes that were not aligned."""
        new = sorted(lane for lane in positions if not self.aligned[lane])
        if not new:
            return {}
        was_aligned = any(self.aligned)
        if was_aligned:
            reference = min(lane for lane in positions if self.aligned[lane])
        else:
            reference = min(positions)
            self.base[reference] = 0
            self.fraction[reference] = 0
        base_r = self.base[reference]
        fraction_r = self.fraction[reference]
        x_r = positions[reference]

        if was_aligned:
            first_block = wrap(self.block_time + 2, 32)
        else:
            first_block = (wrap((x_r >> 16) - base_r, 32) >> 10) + 3

        loads = {}
        for lane in new:
            xi = wrap((base_r << 16) + fraction_r + (positions[lane] - x_r), 48)
            base = wrap((xi + 0x8000) >> 16, 32)
            fraction = signed(xi - (base << 16), 48)
            self.base[lane] = base
            self.fraction[lane] = fraction
            self.aligned[lane] = True
            loads[lane] = (wrap(base + 1024 * first_block, 32), wrap(first_block, 32))
        return loads


# EPOCH TIMEBASE

def effective_epoch_period(value):
    value &= 0xFFFFFF
    return max(value, SHORTEST_EPOCH_PERIOD)


def strobe_cycles(period_writes, until, core_period_ns):
    """Core cycles after the reset at which epoch_strobe is high; period_writes is a
    list of (cycle, value) register writes, each used from the strobe after it."""
    writes = sorted(period_writes)
    period = default_epoch_period(core_period_ns)
    strobes = []
    cycle = FIRST_STROBE
    while cycle < until:
        strobes.append(cycle)
        while writes and writes[0][0] <= cycle:
            period = effective_epoch_period(writes.pop(0)[1])
        cycle += period
    return strobes


# AIDING TABLE

class AidingTable:

    def __init__(self):
        self.entries = {}

    def write(self, word):
        partition = (word >> 62) & 3
        channel = (word >> 58) & 15
        self.entries[(partition, channel)] = word & MASK32

    def read(self, partition, channel):
        return self.entries.get((partition, channel), 0)


def aiding_word(partition, channel, rate):
    return (partition & 3) << 62 | (channel & 15) << 58 | (rate & MASK32)


# COLLECTOR ORDER

def check_records(expected, beats, drops_allowed=False):
    """Compares the beats seen at the east port with the records the partitions made.
    Records of one channel must keep their order; those of different channels may mix.
    Returns a list of problems, empty when the stream is right."""
    problems = []
    if len(beats) % 4:
        problems.append("%d beats is not a whole number of records" % len(beats))
    seen = {}
    for index in range(0, len(beats) - len(beats) % 4, 4):
        record = tuple(beats[index:index + 4])
        key = (record[0] >> 62, (record[0] >> 58) & 15)
        seen.setdefault(key, []).append(record)
    made = {}
    for record in expected:
        key = (record["partition"], record["channel"])
        made.setdefault(key, []).append(tuple(record["beats"]))
    for key in sorted(set(seen) | set(made)):
        got = seen.get(key, [])
        want = made.get(key, [])
        if drops_allowed:
            position = 0
            for record in got:
                while position < len(want) and want[position] != record:
                    position += 1
                if position == len(want):
                    problems.append("partition %d channel %d: record out of order or unknown" % key)
                    break
                position += 1
        elif got != want:
            problems.append("partition %d channel %d: %d records, %d expected, first difference at %d" % (
                key[0], key[1], len(got), len(want),
                next((i for i, (a, b) in enumerate(zip(got, want)) if a != b), min(len(got), len(want)))))
    return problems
