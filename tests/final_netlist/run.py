import argparse
import hashlib
import json
import os
import re
import shlex
import shutil
import signal
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]

TESTS = ["deskew", "deskew_return", "lane_reset"]
RUNS = 4
PARTITIONS = 4
MACRO_CORES = ["RM_IHPSG13_1P_core_behavioral_bm_bist", "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal"]
CLOCK_GATES = ["sg13g2_lgcp_1", "sg13g2_slgcp_1"]
SCAN_HOLDS = ["scan_en", "test_mode"]
KEPT_LINE = re.compile(r"(ERROR|SUMMARY|DESKEW \d+ lane alignments|.*\berror:)")

# Faults of the self-test, each planted in a copy of the top netlist, with the run that must fail.
# The phase swap moves lane 2's measured fraction by a quarter sample whenever the two bits differ.
# The tied load keeps partition 2 off every new grid. The deskew runs cannot see that, because
# LANE_BASE and LANE_FRAC are registers of the top, so the fault is given to deskew_return, whose
# block time checks fail on it.
FAULTS = [
    ("u_part2", "lane_phase", "swap", "deskew"),
    ("u_part2", "dsk_load", "tie", "deskew_return"),
]


class Failure(Exception):
    pass


def kit_path():
    if not os.environ.get("PDK_ROOT"):
        raise Failure("PDK_ROOT is not set")
    return Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2" / "libs.ref"


def read_design(design):
    if not design.is_file():
        raise Failure(f"no design file {design}")
    return json.loads(design.read_text())


# The deskew runs of the sign-off bench, with the first clock's period added last as sign-off does.
def bench_runs(design):
    period = design["clocks"][0]["period_ns"]
    runs = []
    for plusargs in design["bench"]["plusargs"]:
        match = re.search(r"\+test=(\S+)", plusargs)
        if match and match.group(1) in TESTS:
            runs.append(plusargs.split() + [f"+period_ns={period}"])
    found = sorted({re.search(r"\+test=(\S+)", " ".join(run)).group(1) for run in runs})
    if found != sorted(TESTS) or len(runs) != RUNS:
        raise Failure(f"the bench has {len(runs)} runs of {found}, expected {RUNS} of {sorted(TESTS)}")
    return runs


def bench_files(design):
    files = [ROOT / name for name in design["bench"]["files"]]
    top_bench = next((path for path in files if path.stem == design["bench"]["top"]), None)
    if top_bench is None or not top_bench.is_file():
        raise Failure(f"no bench file for {design['bench']['top']}")

    # Scan must stay off for the whole run, so the bench may set each hold only once, to 0.
    text = top_bench.read_text()
    for port in SCAN_HOLDS:
        settings = re.findall(rf"^\s*{port}\s*<?=\s*([^;]+);", text, re.M)
        if settings != ["1'b0"]:
            raise Failure(f"{top_bench.name} sets {port} to {settings}, expected 1'b0 once")
    return files


def copy_netlist(source, target):
    if not source.is_file():
        raise Failure(f"no netlist {source}")
    shutil.copyfile(source, target)
    text = target.read_text()
    if not text.rstrip().endswith("endmodule"):
        raise Failure(f"{source} ends before its last endmodule")
    return text


# Cell models from Liberty, with the kit's own models for the clock gates, whose latch Liberty leaves
# without a function.
def cell_models(liberty, folder):
    kit = kit_path() / "sg13g2_stdcell" / "verilog"
    if not liberty.is_file():
        raise Failure(f"no Liberty {liberty}")
    cells = folder / "cells_liberty.v"
    gates = folder / "cells_clock_gates.v"
    script = f"read_liberty -ignore_miss_func {liberty}; write_verilog -noattr {cells}"
    result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True, timeout=600,
                            env=dict(os.environ, TMPDIR="/tmp"))
    if result.returncode != 0:
        raise Failure("cell models from Liberty failed\n" + result.stderr)
    kit_text = (kit / "sg13g2_stdcell.v").read_text()
    kept = []
    for name in CLOCK_GATES:
        match = re.search(rf"^module {name}\b.*?^endmodule", kit_text, re.S | re.M)
        if not match:
            raise Failure(f"no model of {name} in the kit")
        kept.append(match.group(0))
    gates.write_text("\n\n".join(kept) + "\n")
    return [kit / "sg13g2_udp.v", gates, cells]


def sram_models(design):
    folder = kit_path() / "sg13g2_sram" / "verilog"
    names = MACRO_CORES + [name for name in design["macros"] if name.startswith("RM_IHPSG13")]
    return [folder / f"{name}.v" for name in names]


def check_netlists(top_text, part_text):
    instances = re.findall(r"^\s*trk_part\s+(\S+)\s*\(", top_text, re.M)
    if len(instances) != PARTITIONS:
        raise Failure(f"the top netlist places trk_part {len(instances)} times, expected {PARTITIONS}")
    if re.findall(r"^module\s+(\w+)", part_text, re.M) != ["trk_part"]:
        raise Failure("the partition netlist does not hold module trk_part alone")
    header = top_text[:top_text.find(";")]
    missing = [port for port in SCAN_HOLDS if not re.search(rf"\b{port}\b", header)]
    if missing:
        raise Failure("the top netlist has no port " + ", ".join(missing))


def instance_span(top_text, instance):
    start = re.search(rf"^\s*trk_part\s+{instance}\s*\(", top_text, re.M)
    if not start:
        raise Failure(f"no instance {instance} in the top netlist")
    return start.end(), top_text.find(");", start.end())


def tie_pin(body, instance, pin):
    tied, count = re.subn(rf"\.{pin}\s*\([^(){{}}]*\)", f".{pin}(1'b0)", body)
    if count != 1:
        raise Failure(f"{instance} connects {pin} {count} times")
    return tied, f"{instance}.{pin} tied to 1'b0"


def swap_bits(body, instance, pin):
    connections = list(re.finditer(rf"\.{pin}\s*\(\s*\{{([^{{}}]*)\}}\s*\)", body))
    if len(connections) != 1:
        raise Failure(f"{instance} has {len(connections)} bus connections of {pin}")
    nets = [net.strip() for net in connections[0].group(1).split(",")]
    if len(set(nets)) != len(nets) or len(nets) < 2:
        raise Failure(f"{instance}.{pin} has no two distinct nets at its top")
    nets[0], nets[1] = nets[1], nets[0]

    # Escaped names end at white space, so each keeps a space before the comma.
    joined = ",\n    ".join(net + " " if net.startswith("\\") else net for net in nets)
    swapped = body[:connections[0].start()] + f".{pin}({{{joined}}})" + body[connections[0].end():]
    return swapped, f"{instance}.{pin}[{len(nets) - 1}] and [{len(nets) - 2}] swapped"


def plant_fault(top_text, instance, pin, kind):
    start, end = instance_span(top_text, instance)
    plant = tie_pin if kind == "tie" else swap_bits
    body, described = plant(top_text[start:end], instance, pin)
    return top_text[:start] + body + top_text[end:], described


def simulate(template, bench, files, plusargs, timeout, log):
    missing = [str(path) for path in files if not path.is_file()]
    if missing:
        raise Failure("missing " + ", ".join(missing))
    command = []
    for word in shlex.split(template):
        if word == "{top}":
            command.append(bench)
        elif word == "{files}":
            command += [str(path) for path in files]
        elif word == "{plusargs}":
            command += plusargs
        else:
            command.append(word)
    if bench not in command:
        raise Failure("the simulator command has no {top}")

    start = time.monotonic()
    with open(log, "w") as output, open(log.with_suffix(".err"), "w") as messages:
        output.write(" ".join(command) + "\n")
        output.flush()
        try:
            process = subprocess.Popen(command, cwd=ROOT, stdout=output, stderr=messages, start_new_session=True)
        except OSError as error:
            raise Failure(f"the simulator did not start: {error}")

        # The simulator runs its own workers, so a time-out ends its whole process group.
        try:
            status = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            status = None
    seconds = time.monotonic() - start
    printed = log.read_text(errors="replace").splitlines()[1:]
    warned = log.with_suffix(".err").read_text(errors="replace").splitlines()
    return status, printed, warned, seconds


# A run passes on exit 0 with BENCH PASS as the bench's last line, and no failure or error anywhere.
def judge(status, printed, warned, timeout):
    if status is None:
        return False, f"timed out after {timeout} s"
    lines = printed + warned
    verdicts = [line.strip() for line in lines if line.strip() in ("BENCH PASS", "BENCH FAIL")]
    errors = [line for line in lines if re.match(r"\s*(ERROR\b|%Error|.*\berror:|.*[Aa]ssertion failed)", line)]
    if not verdicts:
        return False, f"no verdict, exit {status}"
    if "BENCH FAIL" in verdicts:
        return False, f"BENCH FAIL, exit {status}"
    if errors:
        return False, f"{len(errors)} error lines, exit {status}"
    if status != 0:
        return False, f"BENCH PASS but exit {status}"
    last = [line.strip() for line in printed if line.strip()]
    if not last or last[-1] != "BENCH PASS":
        return False, "BENCH PASS is not the last line"
    return True, "BENCH PASS"


def summary_time(lines):
    for line in lines:
        match = re.search(r"^SUMMARY .*time_us=([0-9.]+)", line)
        if match:
            return float(match.group(1))
    return None


def run_bench(simulator, bench, files, plusargs, timeout, logs, report):
    label = " ".join(plusargs)
    log = logs / ("_".join(word.strip("+").replace("=", "-") for word in plusargs[:-1]) + ".log")
    try:
        status, printed, warned, seconds = simulate(simulator, bench, files, plusargs, timeout, log)
    except Failure as failure:
        report.append(f"{label}: FAIL ({failure})")
        return False, str(failure)
    passed, reason = judge(status, printed, warned, timeout)
    simulated = summary_time(printed)
    simulated_text = f", {simulated:.1f} us simulated" if simulated is not None else ""
    report.append(f"{label}: {'pass' if passed else 'FAIL'} ({reason}) in {seconds:.0f} s{simulated_text}")
    report += ["    " + line for line in printed + warned if KEPT_LINE.match(line)][:12]
    return passed, reason


def main():
    parser = argparse.ArgumentParser(description="Deskew runs of the top bench on the routed flat netlist.")
    parser.add_argument("--simulator", required=True, help="command with {top}, {files} and {plusargs}")
    parser.add_argument("--design", default=str(ROOT / "design.json"),
                        help="the top's design description: bench, runs, macros and the core clock period")
    parser.add_argument("--top-netlist", default=str(ROOT / "build" / "trk_top" / "final.v"))
    parser.add_argument("--part-netlist", default=str(ROOT / "build" / "trk_part" / "final.v"))
    parser.add_argument("--liberty", help="Liberty for the cell models, the kit's typical one unless given")
    parser.add_argument("--build", default=str(ROOT / "build" / "final_netlist"), help="build folder")
    parser.add_argument("--timeout", type=int, default=1200, help="seconds allowed for each run")
    parser.add_argument("--report", help="report file, netlists.txt or self_test.txt in the build folder by default")
    parser.add_argument("--self-test", action="store_true",
                        help="plant each fault in a copy of the top netlist and expect its run to fail")
    arguments = parser.parse_args()

    build = Path(arguments.build).resolve()
    folder = build / ("self_test" if arguments.self_test else "netlists")
    report_path = Path(arguments.report) if arguments.report else build / f"{folder.name}.txt"
    verdict_name = "FINAL NETLIST SELF-TEST" if arguments.self_test else "FINAL NETLIST DESKEW"
    report = []

    # INPUTS
    try:
        logs = folder / "logs"
        logs.mkdir(parents=True, exist_ok=True)
        top_copy = folder / "trk_top.final.v"
        part_copy = folder / "trk_part.final.v"
        top_text = copy_netlist(Path(arguments.top_netlist), top_copy)
        part_text = copy_netlist(Path(arguments.part_netlist), part_copy)
        check_netlists(top_text, part_text)
        for source, copy in ((arguments.top_netlist, top_copy), (arguments.part_netlist, part_copy)):
            digest = hashlib.sha256(copy.read_bytes()).hexdigest()[:16]
            report.append(f"netlist {source}: sha256 {digest}")

        design = read_design(Path(arguments.design).resolve())
        runs = bench_runs(design)
        bench = design["bench"]["top"]
        liberty = Path(arguments.liberty) if arguments.liberty else (
            kit_path() / "sg13g2_stdcell" / "lib" / "sg13g2_stdcell_typ_1p20V_25C.lib")
        models = cell_models(liberty.resolve(), folder) + sram_models(design) + [part_copy]
        testbench = bench_files(design)

        faulted = []
        if arguments.self_test:
            for number, (instance, pin, kind, test) in enumerate(FAULTS):
                text, described = plant_fault(top_text, instance, pin, kind)
                copy = folder / f"trk_top.fault{number}.v"
                copy.write_text(text)
                plusargs = next(run for run in runs if f"+test={test}" in run)
                faulted.append((described, copy, plusargs))
    except Failure as failure:
        report.append(f"{verdict_name} FAIL: {failure}")
        return finish(report, report_path, 1)

    # SELF-TEST
    # A fault counts as caught only when the bench itself fails the run, not on a crash or time-out.
    if arguments.self_test:
        missed = 0
        for described, copy, plusargs in faulted:
            report.append(f"fault: {described}")
            passed, reason = run_bench(arguments.simulator, bench, models + [copy] + testbench, plusargs,
                                       arguments.timeout, logs, report)
            missed += 0 if not passed and reason.startswith("BENCH FAIL") else 1
        report.append(f"{verdict_name} PASS: {len(faulted)} faults failed their runs" if missed == 0 else
                      f"{verdict_name} FAIL: {missed} of {len(faulted)} faults not caught by the bench")
        return finish(report, report_path, 0 if missed == 0 else 1)

    # RUNS
    failures = 0
    for plusargs in runs:
        passed, reason = run_bench(arguments.simulator, bench, models + [top_copy] + testbench, plusargs,
                                   arguments.timeout, logs, report)
        failures += 0 if passed else 1
    report.append(f"{verdict_name} PASS: {len(runs)} runs" if failures == 0 else
                  f"{verdict_name} FAIL: {failures} of {len(runs)} runs failed")
    return finish(report, report_path, 0 if failures == 0 else 1)


def finish(report, path, status):
    text = "\n".join(report)
    print(text)
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text(text + "\n")
    return status


if __name__ == "__main__":
    sys.exit(main())
