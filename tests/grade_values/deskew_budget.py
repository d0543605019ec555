#!/usr/bin/env python3
import argparse
import math
import os
import sys
import time
from concurrent.futures import ProcessPoolExecutor
from fractions import Fraction
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT))

from model import top  # noqa: E402

PERIODS = (7.5, 8.503)
TIE_BAND = 1 / 16
LANE_SAMPLE_NS = 24.435              # sample period at the lane's pin, for the skew term
STROBE_NS = 10000.0
SAMPLES_BEFORE_STROBE = 400
DELAY_CYCLES = 3                     # the model's default synchronizer delay
MERGE_NS = 1e-6                      # crossings closer than this count as one


class Failure(Exception):
    pass


# LANE AND CORE CLOCKS

def sample_period_ns(ppm):
    return float(Fraction(10**9) / top.SAMPLE_RATE) / (1 + ppm * 1e-6)


# The core clock runs at the grade's nominal frequency, which 8.503 ns only rounds
def core_period_ns(period):
    return float(Fraction(10**9) / top.core_frequency(period))


# ONE POSITION
# The phase is the time from the strobe's core edge to the next lane edge, 0 to one sample period.

def first_sample_ns(ppm, phase_ns):
    return STROBE_NS + phase_ns - SAMPLES_BEFORE_STROBE * sample_period_ns(ppm)


def true_position(period, ppm, phase_ns):
    return top.true_position(first_sample_ns(ppm, phase_ns), sample_period_ns(ppm), core_period_ns(period),
                             STROBE_NS, DELAY_CYCLES)


def measured_position(period, ppm, phase_ns):
    changes = top.counter_changes(first_sample_ns(ppm, phase_ns), sample_period_ns(ppm), core_period_ns(period),
                                  STROBE_NS, DELAY_CYCLES)
    count, fraction = top.lane_position(changes, period)
    return count + fraction / 65536


def position_error(period, ppm, phase_ns):
    error = measured_position(period, ppm, phase_ns) - true_position(period, ppm, phase_ns)
    if abs(error) > 0.5:
        raise Failure(f"the model's position at {period} ns, {ppm:+.4f} ppm, phase {phase_ns:.6f} ns is "
                      f"{error:+.4f} sample from the truth")
    return error


# CROSSINGS
# The measured position changes only where a lane edge meets a core edge, and between two such phases it
# is constant while the truth moves linearly, so the extremes are the limits at the ends of each piece.

def crossings(period, ppm):
    sample = sample_period_ns(ppm)
    core = core_period_ns(period)
    last = math.ceil((top.POSITION_CHANGES + 2) * sample / core) + DELAY_CYCLES + 2
    phases = sorted(math.fmod(math.fmod(cycle * core, sample) + sample, sample)
                    for cycle in range(-DELAY_CYCLES - 2, last + 1))
    merged = [phases[0]]
    for phase in phases[1:]:
        if phase - merged[-1] > MERGE_NS:
            merged.append(phase)
    if sample - merged[-1] + merged[0] <= MERGE_NS:
        merged.pop()
    return merged, sample


def exact_scan(task):
    """Worst errors of one lane at one ppm over every phase: (ppm, low, low phase, high, high phase, mean)."""
    period, ppm = task
    edges, sample = crossings(period, ppm)
    low = (math.inf, None)
    high = (-math.inf, None)
    weighted = 0.0
    for index, start in enumerate(edges):
        end = edges[index + 1] if index + 1 < len(edges) else edges[0] + sample
        middle = (start + end) / 2
        measured = measured_position(period, ppm, middle)
        for phase in (start, end):
            error = measured - true_position(period, ppm, phase)
            if abs(error) > 0.5:
                raise Failure(f"piece at {phase:.6f} ns of {ppm:+.4f} ppm is {error:+.4f} sample off")
            if error < low[0]:
                low = (error, math.fmod(phase, sample))
            if error > high[0]:
                high = (error, math.fmod(phase, sample))
        weighted += (measured - true_position(period, ppm, middle)) * (end - start)
    return ppm, low[0], low[1], high[0], high[1], weighted / sample, len(edges)


def coarse_scan(task):
    period, ppm, phases = task
    sample = sample_period_ns(ppm)
    errors = [position_error(period, ppm, (index + 0.381966) * sample / phases) for index in range(phases)]
    return ppm, min(errors), max(errors)


# RATIONAL RESONANCES
# Where a sample is close to p/q core cycles the changes meet only q core-clock phases.

def resonances(period, low_ppm, high_ppm, largest_denominator):
    nominal = sample_period_ns(0) / core_period_ns(period)
    slow = nominal / (1 + low_ppm * 1e-6)
    fast = nominal / (1 + high_ppm * 1e-6)
    found = {}
    for denominator in range(1, largest_denominator + 1):
        for numerator in range(math.ceil(fast * denominator), math.floor(slow * denominator) + 1):
            ratio = Fraction(numerator, denominator)
            if ratio.denominator == denominator:
                found[(float(nominal / ratio) - 1) * 1e6] = f"{numerator}/{denominator}"
    return found


# SWEEP OF ONE GRADE

def ppm_grid(low, high, step):
    count = int(round((high - low) / step))
    return [round(low + index * step, 6) for index in range(count + 1)]


def sweep(period, arguments, pool):
    start = time.monotonic()
    grid = ppm_grid(arguments.low_ppm, arguments.high_ppm, arguments.ppm_step)
    coarse = list(pool.map(coarse_scan, [(period, ppm, arguments.phases) for ppm in grid], chunksize=8))
    if len(coarse) != len(grid):
        raise Failure(f"coarse sweep at {period} ns returned {len(coarse)} of {len(grid)} points")

    # Candidates: the widest coarse spreads, the range ends and the resonances inside the range
    widest = sorted(coarse, key=lambda row: row[2] - row[1], reverse=True)
    candidates = []
    for ppm, _, _ in widest:
        if all(abs(ppm - other) >= 1.0 for other in candidates):
            candidates.append(ppm)
        if len(candidates) == arguments.candidates:
            break
    resonant = resonances(period, arguments.low_ppm - 1, arguments.high_ppm + 1, arguments.denominator)
    inside = [ppm for ppm in resonant if arguments.low_ppm <= ppm <= arguments.high_ppm]
    candidates += [arguments.low_ppm, arguments.high_ppm] + inside
    candidates = sorted(set(round(ppm, 6) for ppm in candidates))
    exact = {row[0]: row for row in pool.map(exact_scan, [(period, ppm) for ppm in candidates])}

    # Fine steps around the two widest exact spreads
    best = sorted(exact.values(), key=lambda row: row[3] - row[1], reverse=True)[:2]
    fine = []
    for row in best:
        for index in range(-arguments.fine_points, arguments.fine_points + 1):
            ppm = round(row[0] + index * arguments.fine_step, 6)
            if arguments.low_ppm <= ppm <= arguments.high_ppm and ppm not in exact:
                fine.append(ppm)
    for row in pool.map(exact_scan, [(period, ppm) for ppm in sorted(set(fine))]):
        exact[row[0]] = row

    spread = max(exact.values(), key=lambda row: row[3] - row[1])
    one_lane = max(exact.values(), key=lambda row: max(-row[1], row[3]))
    worst_single = (one_lane[1], one_lane[2]) if -one_lane[1] > one_lane[3] else (one_lane[3], one_lane[4])
    coarse_widest = widest[0]
    return {
        "period": period,
        "grid": len(grid),
        "coarse_widest": (coarse_widest[0], coarse_widest[2] - coarse_widest[1]),
        "exact_count": len(exact),
        "pieces": spread[6],
        "spread": spread,
        "one_lane": (one_lane[0], worst_single[0], worst_single[1], one_lane[5]),
        "resonances": {ppm: name for ppm, name in resonant.items()},
        "seconds": time.monotonic() - start,
    }


# REPORT

def show_grade(result, arguments):
    period = result["period"]
    core = core_period_ns(period)
    lines = [f"core period {period} ns: core clock {float(top.core_frequency(period)) / 1e6:.3f} MHz "
             f"({core:.6f} ns), INC {top.samples_per_core_cycle(period)}"]
    ppm, width = result["coarse_widest"]
    lines.append(f"  coarse sweep {arguments.low_ppm:+g} to {arguments.high_ppm:+g} ppm in {arguments.ppm_step:g} "
                 f"ppm steps, {arguments.phases} phases each: widest spread {width:.5f} sample at {ppm:+.2f} ppm")
    near = ", ".join(f"{name} at {ppm:+.3f} ppm" for ppm, name in sorted(result["resonances"].items()))
    lines.append(f"  resonances up to q = {arguments.denominator} within 1 ppm of the range: {near or 'none'}")
    lines.append(f"  every phase at {result['exact_count']} ppm values ({result['pieces']} pieces a sample "
                 f"at the widest), {result['seconds']:.1f} s")
    ppm, error, phase, common = result["one_lane"]
    lines.append(f"  one lane: worst error {error:+.5f} sample at {ppm:+.3f} ppm, lane edge {phase:.6f} ns after "
                 f"the strobe edge, of which {common:+.5f} is common to every lane at that ppm and {error - common:+.5f} "
                 f"is not")
    ppm, low, low_phase, high, high_phase, common, _ = result["spread"]
    lines.append(f"  lane to lane: worst {high - low:.5f} sample at {ppm:+.3f} ppm, between a lane with its edge "
                 f"{low_phase:.6f} ns after the strobe edge ({low:+.5f}) and one at {high_phase:.6f} ns "
                 f"({high:+.5f}), both at the limit where a lane edge meets a core edge")
    lines.append(f"  about the common part at that ppm ({common:+.5f}): {low - common:+.5f} to {high - common:+.5f}")
    return lines


def budget_table(results, arguments):
    skew = arguments.skew_ns / LANE_SAMPLE_NS
    half = arguments.band / 2
    rows = [["", *[f"{result['period']} ns" for result in results]]]
    totals = []
    measurement = []
    for result in results:
        _, low, _, high, _, _, _ = result["spread"]
        measurement.append(high - low)
        totals.append(high - low + skew)
    rows.append(["measurement, lane to lane", *[f"{value:.5f}" for value in measurement]])
    rows.append([f"core_clk skew {arguments.skew_ns:g} ns / {LANE_SAMPLE_NS} ns", *[f"{skew:.5f}" for _ in results]])
    rows.append(["total", *[f"{value:.5f}" for value in totals]])
    rows.append(["tie band", *[f"{arguments.band:.5f}" for _ in results]])
    rows.append(["margin", *[f"{arguments.band - value:+.5f}" for value in totals]])
    rows.append([f"half a margin (total <= {half:.5f})",
                 *["kept" if value <= half else f"lost by {value - half:.5f}" for value in totals]])
    rows.append(["band covers the total", *["yes" if value <= arguments.band else "NO" for value in totals]])
    rows.append(["skew for half a margin, ns",
                 *[f"{max(0.0, half - value) * LANE_SAMPLE_NS:.3f}" for value in measurement]])
    width = max(len(row[0]) for row in rows) + 2
    lines = ["deskew error budget, in samples"]
    lines += ["  " + row[0].ljust(width) + "".join(cell.rjust(18) for cell in row[1:]) for row in rows]
    return lines, totals


def main(argv=None):
    parser = argparse.ArgumentParser(description="Worst lane position error of the deskew measurement against "
                                                 "the tie band, from the model, at each core period.")
    parser.add_argument("--periods", type=float, nargs="+", default=list(PERIODS), help="core periods in ns")
    parser.add_argument("--skew-ns", type=float, default=0.7, help="core_clk skew across the partitions")
    parser.add_argument("--band", type=float, default=TIE_BAND, help="tie band in samples")
    parser.add_argument("--low-ppm", type=float, default=-100.0)
    parser.add_argument("--high-ppm", type=float, default=100.0)
    parser.add_argument("--ppm-step", type=float, default=0.1, help="step of the coarse sweep")
    parser.add_argument("--phases", type=int, default=48, help="phases at each step of the coarse sweep")
    parser.add_argument("--candidates", type=int, default=6, help="widest coarse points scanned at every phase")
    parser.add_argument("--denominator", type=int, default=100, help="largest q of the resonances scanned")
    parser.add_argument("--fine-step", type=float, default=0.01, help="ppm step around the widest points")
    parser.add_argument("--fine-points", type=int, default=5, help="fine steps on each side")
    parser.add_argument("--jobs", type=int, default=min(4, os.cpu_count() or 1), help="processes, at most 4")
    arguments = parser.parse_args(argv)
    if not 1 <= arguments.jobs <= 4:
        parser.error("--jobs must be 1 to 4")
    if arguments.low_ppm > arguments.high_ppm or arguments.ppm_step <= 0 or arguments.phases < 1:
        parser.error("empty sweep")

    start = time.monotonic()
    results = []
    try:
        with ProcessPoolExecutor(max_workers=arguments.jobs) as pool:
            for period in arguments.periods:
                results.append(sweep(period, arguments, pool))
    except (Failure, ValueError) as failure:
        print(f"DESKEW BUDGET FAIL: {failure}")
        return 1

    for result in results:
        print("\n".join(show_grade(result, arguments)))
    lines, totals = budget_table(results, arguments)
    print("\n".join(lines))
    over = [f"{result['period']} ns ({total:.5f})" for result, total in zip(results, totals) if total > arguments.band]
    seconds = time.monotonic() - start
    if over:
        print(f"DESKEW BUDGET FAIL: the error exceeds the {arguments.band:g}-sample tie band at {', '.join(over)} "
              f"({seconds:.0f} s)")
        return 1
    print(f"DESKEW BUDGET PASS ({seconds:.0f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
