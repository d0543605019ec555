#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

CORNERS = ("slow", "fast")
# Clock or group of clocks balanced together: insertion and skew limits in ns.
LIMITS = {"core_clk+axi_clk": (5.1, 0.7), **{f"lane_clk{lane}": (2.7, 0.5) for lane in range(4)}}
LINE = re.compile(r"^(\w+)\s+tree\s+(\S+)\s+insertion\s+(-?[\d.]+)\s+to\s+(-?[\d.]+)\s+skew\s+(-?[\d.]+)\s+registers\s+(\d+)\s*$")


def main():
    parser = argparse.ArgumentParser(description="Holds the clock arrivals across both levels to the insertion and skew limits.")
    parser.add_argument("arrivals", type=Path, help="arrivals at every register of both levels, both corners")
    parser.add_argument("--core-skew-max", type=float, help="a tighter skew limit for core_clk with axi_clk, in ns")
    options = parser.parse_args()

    limits = dict(LIMITS)
    if options.core_skew_max is not None:
        insertion_limit, skew_limit = limits["core_clk+axi_clk"]
        limits["core_clk+axi_clk"] = (insertion_limit, min(skew_limit, options.core_skew_max))

    if not options.arrivals.is_file():
        print(f"FAIL clock trees: missing {options.arrivals}")
        return 1
    trees = {}
    for line in options.arrivals.read_text(errors="replace").splitlines():
        found = LINE.match(line.strip())
        if found:
            corner, clock, earliest, latest, skew, registers = found.groups()
            trees[corner, clock] = (float(earliest), float(latest), float(skew), int(registers))

    print("Clock trees across both levels: port to every register clock pin (ns)")
    print(f"{'corner':<6} {'clock':<17} {'insertion':>16} {'limit':>6} {'skew':>6} {'limit':>6} {'registers':>9}  verdict")
    failures = []
    for corner in CORNERS:
        for clock, (insertion_limit, skew_limit) in limits.items():
            if (corner, clock) not in trees:
                failures.append(f"{corner} {clock}: not in {options.arrivals}")
                print(f"{corner:<6} {clock:<17} {'-':>16} {insertion_limit:6.1f} {'-':>6} {skew_limit:6.2f} {'-':>9}  FAIL, missing")
                continue
            earliest, latest, skew, registers = trees[corner, clock]
            good = latest <= insertion_limit and skew <= skew_limit and registers > 0
            if not good:
                failures.append(f"{corner} {clock}: insertion up to {latest:.3f} (limit {insertion_limit}), skew {skew:.3f} (limit {skew_limit})")
            print(f"{corner:<6} {clock:<17} {earliest:7.3f} to {latest:5.3f} {insertion_limit:6.1f} {skew:6.3f} {skew_limit:6.2f} {registers:9d}  {'pass' if good else 'FAIL'}")
    for failure in failures:
        print(f"FAIL {failure}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
