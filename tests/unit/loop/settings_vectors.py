"""Dump events met by register writes for the loop settings bench, and the check of its log against model/loop.py."""

import argparse
import copy
import itertools
import json
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3]))

from model.correlator import Dump  # noqa: E402
from model.loop import Loop, Settings, record_beats  # noqa: E402

MASK32 = (1 << 32) - 1
MASK64 = (1 << 64) - 1
CHANNELS = 16

# Registers in the order of the vector file; PLL_GAIN holds K1 and K2
REGISTERS = ("IF_RATE", "PLL_GAIN", "DLL_GAIN", "WINDOW_MAX", "HIST_SPACING", "MEAS_INTERVAL", "SLOPE_THRESHOLD")
FIELDS = {
    "IF_RATE": ("if_rate",),
    "PLL_GAIN": ("pll_k1", "pll_k2"),
    "DLL_GAIN": ("dll_kd",),
    "WINDOW_MAX": ("window_max",),
    "HIST_SPACING": ("hist_spacing",),
    "MEAS_INTERVAL": ("meas_interval",),
    "SLOPE_THRESHOLD": ("slope_threshold",),
}
LOOP_REGISTERS = ("IF_RATE", "PLL_GAIN")


# SETTINGS

def differing_halves(rng, bits):
    # Two values whose upper and lower halves both differ
    half = bits // 2
    first = rng.getrandbits(bits)
    low = rng.randrange(1, 1 << half)
    high = rng.randrange(1, 1 << (bits - half))
    return first, first ^ (high << half | low)


def settings_pair(rng):
    # Windows reach a few tens of dumps, so both window limits turn some updates. The slope
    # thresholds are set from the slope sums of the events, which the two close DLL gains keep alike.
    first = {"dump_len": 1, "dll_kd": 840, "window_max": rng.randint(3, 8),
             "hist_spacing": rng.choice([1, 2]), "meas_interval": rng.choice([1, 2, 3]),
             "slope_threshold": 1 << 20}
    first["if_rate"], if_other = differing_halves(rng, 32)
    first["pll_k1"], k1_other = differing_halves(rng, 16)
    first["pll_k2"], k2_other = differing_halves(rng, 16)
    second = dict(first, if_rate=if_other, pll_k1=k1_other, pll_k2=k2_other,
                  dll_kd=first["dll_kd"] + rng.randint(1, 200),
                  window_max=first["window_max"] + rng.randint(1, 3),
                  hist_spacing=3 - first["hist_spacing"],
                  meas_interval=first["meas_interval"] % 3 + 1,
                  slope_threshold=first["slope_threshold"] * 3 // 2)
    return first, second


def random_sum(rng):
    kind = rng.randrange(6)
    if kind == 0:
        return rng.randint(-(1 << 12), 1 << 12)
    if kind < 3:
        return rng.randint(-(1 << 20), 1 << 20)
    return rng.randint(-(1 << 31), (1 << 31) - 1)


# EVENTS AND WRITES

def random_events(rng, count, alternating):
    # One start per channel, then dumps one to a few blocks apart; the loop update is kept busy
    blocks = [rng.getrandbits(32) for _ in range(CHANNELS)]
    started = [False] * CHANNELS
    events = []
    for _ in range(count):
        channel = rng.randrange(CHANNELS)
        first = not started[channel]
        started[channel] = True
        if not first:
            blocks[channel] = (blocks[channel] + rng.choice([1, 2, 40, rng.randint(1, 100)])) & MASK32
        # Writes of the alternating registers, in cycles after the event is taken
        writes = []
        for _ in range(rng.randint(1, 4)):
            offset = rng.randrange(0, 160)
            for step, register in enumerate(alternating):
                writes.append((offset + step * rng.randint(1, 6), REGISTERS.index(register)))
        events.append({
            "gap": rng.choice([0, 0, 0, 1, rng.randint(0, 40)]),
            "channel": channel,
            "band": rng.randrange(2),
            "pilot": rng.randrange(2),
            "first": int(first),
            "block": blocks[channel],
            "periods": rng.randint(1, 3),
            "epoch_time": rng.getrandbits(32),
            "code_frac": rng.getrandbits(32),
            "carrier_phase": rng.getrandbits(64),
            "ie": random_sum(rng), "qe": random_sum(rng), "ip": random_sum(rng),
            "qp": random_sum(rng), "il": random_sum(rng), "ql": random_sum(rng),
            "writes": sorted(writes),
        })
    return events


def dump_of(e):
    return Dump(channel=e["channel"], band="L5" if e["band"] else "L1", pilot=e["pilot"],
                block=e["block"], periods=e["periods"], epoch_time=e["epoch_time"],
                code_frac=e["code_frac"], carrier_phase=e["carrier_phase"],
                ie=e["ie"], qe=e["qe"], ip=e["ip"], qp=e["qp"], il=e["il"], ql=e["ql"])


def slope_thresholds(case):
    # A third and two thirds up the slope sums' magnitudes at the first values
    settings = Settings(**case["settings"][0])
    loops = [None] * CHANNELS
    slopes = []
    for e in case["events"]:
        channel = e["channel"]
        if e["first"]:
            start_rates = case["memory"][channel * 16 + 15]
            loops[channel] = Loop(start_rates & MASK32, start_rates >> 32)
        outputs, _ = loops[channel].update(dump_of(e), case["aid"][channel], settings)
        if outputs["slope"] is not None:
            slopes.append(abs(outputs["slope"]))
    slopes.sort()
    if len(slopes) < 3:
        return case["settings"][0]["slope_threshold"], case["settings"][1]["slope_threshold"]
    return slopes[len(slopes) // 3], slopes[2 * len(slopes) // 3]


def generate(seed, count, path, every):
    rng = random.Random(seed)
    alternating = REGISTERS if every else LOOP_REGISTERS
    first, second = settings_pair(rng)
    memory = [rng.getrandbits(64) for _ in range(CHANNELS * 16)]
    for channel in range(CHANNELS):
        # The start rates stand in word 6 as well as word 15, wherever the first update takes them from
        memory[channel * 16 + 6] = memory[channel * 16 + 15]
    case = {
        "seed": seed,
        "grant_mode": seed % 3,
        "ready_mode": seed % 2,
        "aid_latency_max": rng.choice([0, 3, 40]),
        "alternating": list(alternating),
        "settings": [first, second],
        "aid": [rng.getrandbits(32) for _ in range(CHANNELS)],
        "memory": memory,
        "events": random_events(rng, count, alternating),
    }
    first["slope_threshold"], second["slope_threshold"] = slope_thresholds(case)
    names = ("dump_len", "if_rate", "pll_k1", "pll_k2", "dll_kd", "window_max", "hist_spacing",
             "meas_interval", "slope_threshold")
    lines = ["%d %d %d" % (case["grant_mode"], case["ready_mode"], case["aid_latency_max"])]
    lines += [" ".join("%x" % values[name] for name in names) for values in (first, second)]
    lines += ["%08x" % value for value in case["aid"]]
    lines += ["%016x" % value for value in case["memory"]]
    lines.append("%d" % len(case["events"]))
    for e in case["events"]:
        fields = [e["channel"], e["band"], e["pilot"], e["first"], e["block"], e["periods"],
                  e["epoch_time"], e["code_frac"], e["carrier_phase"]]
        fields += [e[name] & MASK32 for name in ("ie", "qe", "ip", "qp", "il", "ql")]
        writes = ["%d %d" % write for write in e["writes"]]
        lines.append(" ".join(["%d" % e["gap"]] + ["%x" % value for value in fields]
                              + ["%d" % len(writes)] + writes))
    Path(path).write_text("\n".join(lines) + "\n")
    Path(path).with_suffix(".json").write_text(json.dumps(case))


# CHECK

def loop_words(loop):
    return [
        loop.code_rate << 32 | loop.carr_rate,
        loop.last_block << 32 | loop.integrator,
        loop.cmc_sum & MASK64,
        (loop.restarted << 55 | loop.history_count << 49 | loop.window << 32 | loop.smoothed & MASK32),
        loop.history_pointer << 32 | loop.since_record << 16 | loop.since_entry,
        loop.dll & MASK32,
    ]


def candidates(case):
    # Every register whole, at either of its values, each register independently
    first, second = case["settings"]
    for choice in itertools.product((0, 1), repeat=len(case["alternating"])):
        values = dict(first)
        for register, pick in zip(case["alternating"], choice):
            for name in FIELDS[register]:
                values[name] = (first, second)[pick][name]
        yield choice, Settings(**values)


def describe(case, choice):
    return ", ".join("%s %s" % (register, "AB"[pick]) for register, pick in zip(case["alternating"], choice))


def read_log(log):
    writes = []
    records = []
    drops = None
    for line in Path(log).read_text().split("\n"):
        words = line.split()
        if not words:
            continue
        if words[0] == "W":
            writes.append((int(words[1]), int(words[2]), int(words[3], 16)))
        elif words[0] == "R":
            records.append(tuple(int(word, 16) for word in words[1:5]))
        elif words[0] == "D":
            drops = int(words[1])
    return writes, records, drops


def check(vectors, log):
    case = json.loads(Path(vectors).with_suffix(".json").read_text())
    got_writes, got_records, drops = read_log(log)
    options = list(candidates(case))
    loops = [None] * CHANNELS
    want_records = []
    failures = []
    decided = [[0, 0] for _ in case["alternating"]]
    events = case["events"]
    if len(got_writes) != 6 * len(events):
        failures.append("%d words written back, %d expected" % (len(got_writes), 6 * len(events)))
    for index, e in enumerate(events):
        got = got_writes[6 * index:6 * index + 6]
        if len(got) < 6:
            break
        channel = e["channel"]
        if e["first"]:
            start_rates = case["memory"][channel * 16 + 15]
            loops[channel] = Loop(start_rates & MASK32, start_rates >> 32)
        dump = dump_of(e)
        match = None
        picks = set()
        tried = []
        for choice, settings in options:
            loop = copy.deepcopy(loops[channel])
            _, record = loop.update(dump, case["aid"][channel], settings)
            words = loop_words(loop)
            tried.append((choice, words))
            if got == [(channel, 6 + word, value) for word, value in enumerate(words)]:
                match = match or (choice, loop, record)
                picks.add(choice)
        if match is None:
            failures.append("event %d (channel %d, %s): the write-back matches no whole value of %s"
                            % (index, channel, "L5" if e["band"] else "L1", " and ".join(case["alternating"])))
            failures.append("  got      rates %016x PLL %016x CMC %016x window %016x counters %016x DLL %016x"
                            % tuple(value for _, _, value in got))
            # The candidates nearest to the write-back, by words equal
            tried.sort(key=lambda item: -sum(value == word for (_, _, value), word in zip(got, item[1])))
            for choice, words in tried[:4]:
                failures.append("  %-8s rates %016x PLL %016x CMC %016x window %016x counters %016x DLL %016x"
                                % ((describe(case, choice),) + tuple(words)))
            break
        choice, loops[channel], record = match
        for index in range(len(choice)):
            values = {pick[index] for pick in picks}
            if len(values) == 1:
                decided[index][values.pop()] += 1
        if record is not None:
            want_records.append(tuple(record_beats(0, record)))

    # Records left out are the dropped ones; the rest keep their order
    position = 0
    for got in got_records:
        while position < len(want_records) and want_records[position] != got:
            position += 1
        if position == len(want_records):
            if not failures:
                failures.append("record %s is not among the expected ones, in order"
                                % " ".join("%016x" % beat for beat in got))
            break
        position += 1
    if drops is None:
        failures.append("log has no drop count")
    elif not failures and len(got_records) + drops != len(want_records):
        failures.append("%d records and %d drops, %d records expected" % (len(got_records), drops, len(want_records)))
    if failures:
        for failure in failures:
            print("MISMATCH", failure)
        print("CHECK FAIL seed %d" % case["seed"])
        return 1
    # Updates that only one value of the register explains
    spread = ", ".join("%s %d/%d" % (register, counts[0], counts[1])
                       for register, counts in zip(case["alternating"], decided))
    print("CHECK PASS seed %d: %d events, %d records, %d dropped; updates that only value A/B explains: %s"
          % (case["seed"], len(events), len(got_records), drops, spread))
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    make = commands.add_parser("generate")
    make.add_argument("--seed", type=int, required=True)
    make.add_argument("--events", type=int, default=1000)
    make.add_argument("--every", action="store_true", help="alternate every shared register the update reads")
    make.add_argument("vectors")
    compare = commands.add_parser("check")
    compare.add_argument("vectors")
    compare.add_argument("log")
    args = parser.parse_args()
    if args.command == "generate":
        generate(args.seed, args.events, args.vectors, args.every)
        return 0
    return check(args.vectors, args.log)


if __name__ == "__main__":
    sys.exit(main())
