"""Random dump events for the loop update bench, and the check of its log against model/loop.py."""

import argparse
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


# SETTINGS AND TIMING

def random_settings(rng, profile):
    settings = {
        "dump_len": rng.randint(0, 31),
        "if_rate": rng.getrandbits(32),
        "pll_k1": rng.choice([1340, 0, 0xFFFF, rng.getrandbits(16)]),
        "pll_k2": rng.choice([27, 0, 0xFFFF, rng.getrandbits(16)]),
        "dll_kd": rng.choice([840, 0, 0xFFFF, rng.getrandbits(16)]),
        "window_max": rng.choice([0, 1, 2, 5, 100000, 0x1FFFF, rng.getrandbits(17)]),
        "hist_spacing": rng.choice([0, 1, 2, 3, 7]),
        "meas_interval": rng.choice([0, 1, 2, 5, 20]),
        "slope_threshold": rng.choice([0, 0xFFFFFFFF, 1 << rng.randint(10, 31), rng.getrandbits(32)]),
    }
    if profile == "default":
        settings.update(dump_len=1, if_rate=0, pll_k1=1340, pll_k2=27, dll_kd=840,
                        window_max=100000, hist_spacing=1000, meas_interval=100,
                        slope_threshold=0x01000000)
    return settings


def random_sum(rng):
    kind = rng.randrange(8)
    if kind == 0:
        return 0
    if kind == 1:
        return rng.choice([-(1 << 31), (1 << 31) - 1, -1, 1])
    if kind < 4:
        return rng.randint(-(1 << 12), 1 << 12)
    if kind < 6:
        return rng.randint(-(1 << 20), 1 << 20)
    return rng.randint(-(1 << 31), (1 << 31) - 1)


def random_events(rng, count, gap_max):
    blocks = [rng.getrandbits(32) for _ in range(CHANNELS)]
    started = [False] * CHANNELS
    events = []
    for _ in range(count):
        channel = rng.randrange(CHANNELS)
        first = not started[channel] or rng.randrange(200) == 0
        started[channel] = True
        if first:
            blocks[channel] = rng.getrandbits(32)
        else:
            step = rng.choice([1, 2, 40, 80, 800, rng.randint(1, 1000), rng.getrandbits(32)])
            blocks[channel] = (blocks[channel] + step) & MASK32
        ie, qe, ip, qp, il, ql = (random_sum(rng) for _ in range(6))
        if rng.randrange(10) == 0:
            ie, qe = il, ql
        if rng.randrange(10) == 0:
            qp = 0
        # Magnitude sums of 2^32, the widest the discriminators take
        if rng.randrange(40) == 0:
            ie, qe, il, ql = rng.choice([(-(1 << 31), -(1 << 31), 0, 0), (0, 0, -(1 << 31), -(1 << 31))])
        if rng.randrange(40) == 0:
            ip, qp = rng.choice([(0, -(1 << 31)), (-(1 << 31), -(1 << 31)), (-(1 << 31), 0), (0, 1)])
        events.append({
            "gap": rng.choice([0, 0, 0, 1, rng.randint(0, gap_max)]),
            "channel": channel,
            "band": rng.randrange(2),
            "pilot": rng.randrange(2),
            "first": int(first),
            "block": blocks[channel],
            "periods": rng.randint(1, 20),
            "epoch_time": rng.getrandbits(32),
            "code_frac": rng.getrandbits(32),
            "carrier_phase": rng.getrandbits(64),
            "ie": ie, "qe": qe, "ip": ip, "qp": qp, "il": il, "ql": ql,
        })
    return events


def generate(seed, count, path):
    rng = random.Random(seed)
    profile = "default" if seed % 5 == 0 else "random"
    case = {
        "seed": seed,
        "grant_mode": seed % 3,
        "ready_mode": (seed // 3) % 3,
        "aid_latency_max": rng.choice([0, 3, 40]),
        "settings": random_settings(rng, profile),
        "aid": [rng.getrandbits(32) for _ in range(CHANNELS)],
        "memory": [rng.getrandbits(64) for _ in range(CHANNELS * 16)],
        "events": random_events(rng, count, 300),
    }
    s = case["settings"]
    lines = ["%d %d %d" % (case["grant_mode"], case["ready_mode"], case["aid_latency_max"])]
    lines.append(" ".join("%x" % s[name] for name in (
        "dump_len", "if_rate", "pll_k1", "pll_k2", "dll_kd", "window_max",
        "hist_spacing", "meas_interval", "slope_threshold")))
    lines += ["%08x" % value for value in case["aid"]]
    lines += ["%016x" % value for value in case["memory"]]
    lines.append("%d" % len(case["events"]))
    for e in case["events"]:
        fields = [e["channel"], e["band"], e["pilot"], e["first"], e["block"], e["periods"],
                  e["epoch_time"], e["code_frac"], e["carrier_phase"]]
        fields += [e[name] & MASK32 for name in ("ie", "qe", "ip", "qp", "il", "ql")]
        lines.append("%d " % e["gap"] + " ".join("%x" % value for value in fields))
    Path(path).write_text("\n".join(lines) + "\n")
    Path(path).with_suffix(".json").write_text(json.dumps(case))


# EXPECTED WRITE-BACKS AND RECORDS

def expected(case):
    settings = Settings(**case["settings"])
    memory = list(case["memory"])
    loops = [None] * CHANNELS
    writes = []
    records = []
    for e in case["events"]:
        channel = e["channel"]
        if e["first"]:
            # The first update after a start takes its start rates from word 6, where the correlator put them
            start_rates = memory[channel * 16 + 6]
            loops[channel] = Loop(start_rates & MASK32, start_rates >> 32)
        loop = loops[channel]
        dump = Dump(channel=channel, band="L5" if e["band"] else "L1", pilot=e["pilot"],
                    block=e["block"], periods=e["periods"], epoch_time=e["epoch_time"],
                    code_frac=e["code_frac"], carrier_phase=e["carrier_phase"],
                    ie=e["ie"], qe=e["qe"], ip=e["ip"], qp=e["qp"], il=e["il"], ql=e["ql"])
        outputs, record = loop.update(dump, case["aid"][channel], settings)
        words = [
            loop.code_rate << 32 | loop.carr_rate,
            loop.last_block << 32 | loop.integrator,
            loop.cmc_sum & MASK64,
            (loop.restarted << 55 | loop.history_count << 49 | loop.window << 32
             | loop.smoothed & MASK32),
            loop.history_pointer << 32 | loop.since_record << 16 | loop.since_entry,
            loop.dll & MASK32,
        ]
        writes += [(channel, 6 + index, word) for index, word in enumerate(words)]
        memory[channel * 16 + 6:channel * 16 + 12] = words
        if record is not None:
            records.append(tuple(record_beats(0, record)))
    return writes, records


def check(vectors, log):
    case = json.loads(Path(vectors).with_suffix(".json").read_text())
    want_writes, want_records = expected(case)
    got_writes = []
    got_records = []
    drops = None
    for line in Path(log).read_text().split("\n"):
        words = line.split()
        if not words:
            continue
        if words[0] == "W":
            got_writes.append((int(words[1]), int(words[2]), int(words[3], 16)))
        elif words[0] == "R":
            got_records.append(tuple(int(word, 16) for word in words[1:5]))
        elif words[0] == "D":
            drops = int(words[1])
    failures = []
    if drops is None:
        failures.append("log has no drop count")
    if len(got_writes) != len(want_writes):
        failures.append("%d words written back, %d expected" % (len(got_writes), len(want_writes)))
    for index, (got, want) in enumerate(zip(got_writes, want_writes)):
        if got != want:
            failures.append("write %d (event %d): channel %d word %d %016x, expected channel %d word %d %016x"
                            % ((index, index // 6) + got + want))
            break
    # Records left out are the dropped ones; the rest keep their order
    position = 0
    for got in got_records:
        while position < len(want_records) and want_records[position] != got:
            position += 1
        if position == len(want_records):
            failures.append("record %s is not among the expected ones, in order"
                            % " ".join("%016x" % beat for beat in got))
            break
        position += 1
    if drops is not None and len(got_records) + drops != len(want_records):
        failures.append("%d records and %d drops, %d records expected"
                        % (len(got_records), drops, len(want_records)))
    events = len(case["events"])
    if failures:
        for failure in failures:
            print("MISMATCH", failure)
        print("CHECK FAIL seed %d" % case["seed"])
        return 1
    print("CHECK PASS seed %d: %d events, %d words, %d records, %d dropped"
          % (case["seed"], events, len(got_writes), len(got_records), drops))
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    make = commands.add_parser("generate")
    make.add_argument("--seed", type=int, required=True)
    make.add_argument("--events", type=int, default=2000)
    make.add_argument("vectors")
    compare = commands.add_parser("check")
    compare.add_argument("vectors")
    compare.add_argument("log")
    args = parser.parse_args()
    if args.command == "generate":
        generate(args.seed, args.events, args.vectors)
        return 0
    return check(args.vectors, args.log)


if __name__ == "__main__":
    sys.exit(main())
