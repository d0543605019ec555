import argparse
import os
import shutil
import signal
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
HERE = Path(__file__).resolve().parent

# Script of each suite, with the variables that take its build folder and its thread count
SUITES = {
    "correlator": ("correlator/run.sh", "CORRELATOR_UNIT_DIR", "CORRELATOR_UNIT_JOBS"),
    "lane": ("lane/run.sh", "LANE_UNIT_DIR", "LANE_UNIT_JOBS"),
    "loop": ("loop/run.sh", "LOOP_UNIT_DIR", "LOOP_UNIT_JOBS"),
    "top": ("top/run_tests.sh", "TOP_UNIT_WORK", "TOP_UNIT_THREADS"),
}


def known_period(period):
    check = subprocess.run(["bash", "-c", 'root="$1"; source "$1/tests/unit/grade.sh"', "grade", str(ROOT)],
                           env=dict(os.environ, PERIOD=period), capture_output=True, text=True)
    return check.returncode == 0, check.stderr.strip()


def run_suite(name, period, folder, threads, timeout):
    script, folder_variable, thread_variable = SUITES[name]
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)
    env = dict(os.environ, PERIOD=period, **{folder_variable: str(folder), thread_variable: str(threads)})
    log_path = folder / "run.log"
    start = time.monotonic()
    with open(log_path, "w") as log:
        process = subprocess.Popen(["bash", str(HERE / script)], cwd=ROOT, env=env, stdout=subprocess.PIPE,
                                   stderr=subprocess.STDOUT, text=True, start_new_session=True)
        try:
            for line in process.stdout:
                log.write(line)
                print(f"  {line}", end="", flush=True)
            status = process.wait(timeout=max(1.0, timeout - (time.monotonic() - start)))
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            log.write(f"timed out after {timeout} s\n")
            status = None
    seconds = time.monotonic() - start
    if status is None:
        return False, f"timed out after {timeout} s", seconds
    return status == 0, f"exit {status}", seconds


def main():
    parser = argparse.ArgumentParser(description="Every unit bench at one core clock period.")
    parser.add_argument("--period", required=True, help="core clock period in ns, 8.503 or 7.5")
    parser.add_argument("--build", help="build folder (default build/unit/PERIOD)")
    parser.add_argument("--threads", type=int, default=4, help="build threads of each suite")
    parser.add_argument("--only", action="append", choices=sorted(SUITES), help="suite to run (repeatable)")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds allowed for each suite")
    arguments = parser.parse_args()

    known, message = known_period(arguments.period)
    if not known:
        print(f"UNIT FAIL: {message}")
        return 1
    build = Path(arguments.build or ROOT / "build" / "unit" / arguments.period).resolve()

    results = []
    for name in arguments.only or SUITES:
        print(f"{name} at {arguments.period} ns")
        passed, status, seconds = run_suite(name, arguments.period, build / name, arguments.threads,
                                            arguments.timeout)
        results.append((name, passed, status, seconds))

    print()
    for name, passed, status, seconds in results:
        print(f"{name:<12}{'pass' if passed else 'FAIL':<6}{seconds:7.1f} s   {status}")
    failed = [name for name, passed, _, _ in results if not passed]
    total = sum(seconds for *_, seconds in results)
    if failed:
        print(f"UNIT FAIL at {arguments.period} ns: {', '.join(failed)} ({total:.1f} s)")
        return 1
    print(f"UNIT PASS at {arguments.period} ns ({total:.1f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
