#!/usr/bin/env python3
"""Times of the bench runs in a sign-off output folder, as reStructuredText tables.

For each run of the design's bench (and of an extra bench, if the folder has one), the
simulator's wall time on the RTL (bench), with coverage, and on the synthesized and final
netlists (gatesim: the longest of the four starts), read from the logs that sign-off keeps;
then the seconds of each function check from report.json. A run or check that the folder
lacks prints as "not run". A log without the simulator's wall-time line fails the script.

    python3 scripts/bench_times.py build/signoff/trk_top_g133 [more folders ...]
"""

import argparse
import json
import pathlib
import re
import sys

WALL = re.compile(r"walltime ([0-9.]+) s")
CHECKS = ("bench", "gatesim", "coverage", "mutants")


def wall(path):
    text = path.read_text(errors="replace")
    found = WALL.findall(text)
    if not found:
        raise ValueError(f"{path}: no wall-time line")
    return float(found[-1])


def run_names(folder):
    names = []
    for log in sorted((folder / "bench").glob("run.*.log")):
        names.append(log.name[len("run."):-len(".log")])
    return names


def coverage_time(folder, name):
    times = [wall(log) for log in (folder / "coverage").glob(f"*/{name}.log")]
    return max(times) if times else None


def gatesim_time(folder, netlist, name):
    times = [wall(log) for log in (folder / "gatesim" / netlist).glob(f"run.{name}.*.log")
             if not log.name.endswith(".cmd")]
    return max(times) if times else None


def show(value):
    return "not run" if value is None else f"{value:.1f}"


def table(folder):
    names = run_names(folder)
    if not names:
        raise ValueError(f"{folder}: no bench run logs")
    lines = [f"``{folder}``", "", ".. list-table::", "   :header-rows: 1", "",
             "   * - Run", "     - RTL (s)", "     - Coverage (s)", "     - Synthesized netlist (s)",
             "     - Final netlist (s)"]
    total = 0.0
    for name in names:
        rtl = wall(folder / "bench" / f"run.{name}.log")
        total += rtl
        lines += [f"   * - ``{name}``", f"     - {rtl:.1f}", f"     - {show(coverage_time(folder, name))}",
                  f"     - {show(gatesim_time(folder, 'synth', name))}",
                  f"     - {show(gatesim_time(folder, 'final', name))}"]
    extra = sorted((folder / "coverage").glob("*/*.log"))
    extra_names = sorted({log.name[:-len(".log")] for log in extra} - set(names) - {"build", "compile"})
    for name in extra_names:
        lines += [f"   * - ``{name}`` (extra bench)", "     - not run", f"     - {show(coverage_time(folder, name))}",
                  "     - not run", "     - not run"]
    lines += ["", f"RTL runs together: {total:.1f} s. Gate-level times are the longest of the four starts.", ""]
    report = json.loads((folder / "report.json").read_text())
    checks = report.get("checks", {})
    lines += ["Checks: " + ", ".join(
        f"{check} {checks[check]['seconds']:.0f} s ({checks[check]['status']})" if check in checks
        else f"{check} not run" for check in CHECKS), ""]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("folders", nargs="+", type=pathlib.Path)
    arguments = parser.parse_args()
    try:
        for folder in arguments.folders:
            print(table(folder))
    except (OSError, ValueError, KeyError) as error:
        print(f"bench_times: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
