#!/usr/bin/env python3
import argparse
import json
import os
import re
import signal
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
GRADE_DEFINE = "GRADE_133"
MACRO_CORES = ["RM_IHPSG13_1P_core_behavioral_bm_bist.v", "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]
ERROR_LINE = re.compile(r"^\s*(ERROR\b|%Error|.*[Aa]ssertion failed)")

# The top's lanes 1 to 3 trail the reference by 0.445 to 0.46 sample in the bench's "trailing" case.
# Release 1.1's position step measures those gaps 13% long: the base may then take the far neighbour,
# which the tie band allows, and LANE_FRAC leaves its tolerance, which it does not.
TOP_LANES = {1, 2, 3}
TOP_ERROR = re.compile(r"^ERROR: .* trailing: lane (\d) (LANE_BASE|LANE_FRAC) .*")
TOP_RESIDUAL = re.compile(r"^ERROR: .* trailing: lane \d LANE_BASE .*\(residual -?[1-9]")

# The partition's lane positions at different phases against the core clock then differ by up to
# 0.13 sample, four times their tolerance. The integer part of a position is kept modulo 4 samples,
# so the offset of the first one need not show.
PART_ERROR = re.compile(r"^ERROR: .* lane position .*"
                        r"(from the count at the strobe|off the first measurement's offset)")


class Failure(Exception):
    pass


def read_design(name):
    path = ROOT / "designs" / name
    if not path.is_file():
        raise Failure(f"no design description {path}")
    design = json.loads(path.read_text())
    if GRADE_DEFINE not in (design.get("defines") or []):
        raise Failure(f"{path.name} does not define {GRADE_DEFINE}")
    return design


def deskew_run(design):
    for plusargs in design["bench"]["plusargs"]:
        if re.search(r"\+test=deskew(\s|$)", plusargs):
            return plusargs.split() + [f"+period_ns={design['clocks'][0]['period_ns']}"]
    raise Failure(f"{design['top']} has no +test=deskew run")


# The kit's models of the SRAMs and of the clock gate cell that the RTL instantiates
def kit_models(design):
    pdk_root = os.environ.get("PDK_ROOT")
    if not pdk_root:
        raise Failure("PDK_ROOT is not set")
    kit = Path(pdk_root) / "ihp-sg13g2" / "libs.ref"
    names = MACRO_CORES + [f"{name}.v" for name in design["macros"] if name.startswith("RM_IHPSG13")]
    files = [kit / "sg13g2_sram" / "verilog" / name for name in names]
    return files + [kit / "sg13g2_stdcell" / "verilog" / name for name in ("sg13g2_udp.v", "sg13g2_stdcell.v")]


def source_files(design):
    files = kit_models(design) + [ROOT / name for name in design["files"] + design["bench"]["files"]]
    missing = [str(path) for path in files if not path.is_file()]
    if missing:
        raise Failure("missing " + ", ".join(missing))
    return files


# The bench's initial procedures make one very large C++ file that takes minutes to optimize, so the
# model is compiled without optimization. A deskew run still takes seconds.
def build(design, folder, defines, threads, timeout):
    folder.mkdir(parents=True, exist_ok=True)
    top = design["bench"]["top"]
    command = ["verilator", "--binary", "--timing", "--timescale", design["bench"].get("timescale", "1ns/1ps"),
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-DFUNCTIONAL", "--top-module", top, "--Mdir", str(folder),
               "-j", str(threads), "--output-split-cfuncs", "1000", "-MAKEFLAGS", "OPT_FAST=-O0 OPT_GLOBAL=-O1"]
    command += [f"-D{name}" for name in defines]
    command += [str(path) for path in source_files(design)]
    start = time.monotonic()
    try:
        status = run_logged(command, folder / "build.log", timeout)
    except OSError as error:
        raise Failure(f"Verilator did not start: {error}")
    if status is None:
        raise Failure(f"the build in {folder} timed out after {timeout} s")
    binary = folder / f"V{top}"
    if status != 0 or not binary.is_file():
        raise Failure(f"the build in {folder} failed, see {folder / 'build.log'}")
    return binary, time.monotonic() - start


# Runs a command in its own process group, so that a time-out also ends the compilers or the
# simulation threads that it started. Returns the exit status, None on a time-out.
def run_logged(command, log, timeout):
    with open(log, "w") as output:
        output.write(" ".join(command) + "\n")
        output.flush()
        process = subprocess.Popen(command, cwd=ROOT, stdout=output, stderr=subprocess.STDOUT, start_new_session=True)
        try:
            return process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            return None


def simulate(binary, plusargs, log, timeout):
    start = time.monotonic()
    status = run_logged([str(binary)] + plusargs, log, timeout)
    lines = log.read_text(errors="replace").splitlines()[1:]
    return status, lines, time.monotonic() - start


def verdict(lines):
    verdicts = {line.strip() for line in lines} & {"BENCH PASS", "BENCH FAIL"}
    if not verdicts:
        return "no verdict"
    return "BENCH FAIL" if "BENCH FAIL" in verdicts else "BENCH PASS"


# Verilator prints its own report after the bench's last line.
def bench_lines(lines):
    return [line for line in lines if line.strip() and not line.startswith("- ")]


def judge_pass(status, lines):
    errors = [line for line in lines if ERROR_LINE.match(line)]
    kept = bench_lines(lines)
    if verdict(lines) != "BENCH PASS" or errors or status != 0 or not kept or kept[-1].strip() != "BENCH PASS":
        return False, f"{verdict(lines)}, exit {status}, {len(errors)} error lines"
    return True, "BENCH PASS"


# A failure counts only as the bench's own BENCH FAIL with the expected deskew errors.
def judge_top_fail(status, lines):
    if verdict(lines) != "BENCH FAIL":
        return False, f"{verdict(lines)}, exit {status}: the bench did not fail"
    lanes = {int(match.group(1)) for match in map(TOP_ERROR.match, lines) if match}
    if not TOP_LANES <= lanes:
        return False, f"BENCH FAIL, but no deskew error of the trailing case on lanes {sorted(TOP_LANES - lanes)}"
    residuals = sum(1 for line in lines if TOP_RESIDUAL.match(line))
    return True, f"BENCH FAIL, the trailing case failing on lanes {sorted(lanes)} ({residuals} residual errors)"


def judge_part_fail(status, lines):
    if verdict(lines) != "BENCH FAIL":
        return False, f"{verdict(lines)}, exit {status}: the bench did not fail"
    if not any(PART_ERROR.match(line) for line in lines):
        return False, "BENCH FAIL, but no lane position error"
    count = sum(1 for line in lines if PART_ERROR.match(line))
    return True, f"BENCH FAIL with {count} lane position errors"


def main():
    parser = argparse.ArgumentParser(description="Deskew runs of the 133.3 MHz grade's benches on RTL built with "
                                                 "and without the grade's values.")
    parser.add_argument("--build", default=str(ROOT / "build" / "grade_values"), help="build folder")
    parser.add_argument("--threads", type=int, default=4, help="threads for two builds at a time")
    parser.add_argument("--build-timeout", type=int, default=1200, help="seconds allowed for each build")
    parser.add_argument("--timeout", type=int, default=300, help="seconds allowed for each run")
    arguments = parser.parse_args()

    # BUILDS
    # Each bench is built with the grade's defines and with GRADE_133 taken out of them.
    folder = Path(arguments.build).resolve()
    report = []
    cases = []
    try:
        for name, judge_fail, kept in (("trk_top_g133.json", judge_top_fail, "trailing"),
                                       ("trk_part_g133.json", judge_part_fail, "lane position")):
            design = read_design(name)
            defines = list(design.get("defines") or [])
            plusargs = deskew_run(design)
            release_defines = [define for define in defines if define != GRADE_DEFINE]
            for with_grade in (True, False):
                top = design["bench"]["top"]
                cases.append({"label": f"{top} {'with' if with_grade else 'without'} {GRADE_DEFINE}",
                              "design": design, "plusargs": plusargs, "kept": kept,
                              "defines": defines if with_grade else release_defines,
                              "judge": judge_pass if with_grade else judge_fail,
                              "folder": folder / f"{top}.{'grade' if with_grade else 'release'}"})
        threads = max(1, arguments.threads // 2)
        with ThreadPoolExecutor(max_workers=2) as pool:
            jobs = [pool.submit(build, case["design"], case["folder"], case["defines"], threads,
                                arguments.build_timeout) for case in cases]
            try:
                for case, job in zip(cases, jobs):
                    case["binary"], case["build_s"] = job.result()
            except Failure:
                for job in jobs:
                    job.cancel()
                raise
    except Failure as failure:
        report.append(f"GRADE VALUES FAIL: {failure}")
        print("\n".join(report))
        return 1

    # RUNS
    failures = 0
    for case in cases:
        log = case["folder"] / "deskew.log"
        try:
            status, lines, seconds = simulate(case["binary"], case["plusargs"], log, arguments.timeout)
        except OSError as error:
            status, lines, seconds = None, [], 0.0
            reason = f"the run did not start: {error}"
        else:
            reason = f"timed out after {arguments.timeout} s"
        passed = False
        if status is not None:
            passed, reason = case["judge"](status, lines)
        failures += 0 if passed else 1
        outcome = "as expected" if passed else "NOT AS EXPECTED"
        report.append(f"{case['label']}, {' '.join(case['plusargs'])}: {outcome}: {reason} "
                      f"(build {case['build_s']:.0f} s, run {seconds:.1f} s, {log})")
        shown = [line for line in lines if line.startswith("ERROR") and case["kept"] in line]
        shown += [line for line in lines if line.startswith(("SUMMARY", "BENCH"))]
        report += ["    " + line for line in shown]

    report.append("GRADE VALUES PASS" if failures == 0 else
                  f"GRADE VALUES FAIL: {failures} of {len(cases)} runs not as expected")
    print("\n".join(report))
    return 0 if failures == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
