import argparse
import json
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
HERE = Path(__file__).resolve().parent

BENCH = [
    ROOT / "tb" / "trk_tb_pkg.sv",
    ROOT / "tb" / "front_end_model.sv",
    ROOT / "tb" / "axi_master.sv",
    HERE / "sample_write_probe.sv",
    HERE / "lane_latency_tb.sv",
]

MACROS = [
    "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
    "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
    "RM_IHPSG13_1P_64x64_c2_bm_bist.v",
    "RM_IHPSG13_1P_256x64_c2_bm_bist.v",
    "RM_IHPSG13_2P_256x32_c2_bm_bist.v",
    "RM_IHPSG13_1P_512x32_c2_bm_bist.v",
]

# Lane phases follow from the seed; the offsets sweep the lanes against the core clock.
RUNS = [
    "+seed=1 +ppm=100",
    "+seed=2 +ppm=-100",
    "+seed=3 +ppm=0",
    "+seed=4 +ppm=100",
]


def kit_path():
    pdk_root = os.environ.get("PDK_ROOT")
    if not pdk_root:
        sys.exit("PDK_ROOT is not set")
    return Path(pdk_root) / "ihp-sg13g2" / "libs.ref"


def read_design(path):
    if not path.is_file():
        sys.exit(f"LANE LATENCY FAIL: no design description {path}")
    design = json.loads(path.read_text())
    clock = next((clock for clock in design.get("clocks", []) if clock.get("port") == "core_clk"), None)
    if clock is None:
        sys.exit(f"LANE LATENCY FAIL: {path} gives no core_clk period")
    return design, float(clock["period_ns"])


def design_files(netlists, design):
    if netlists:
        return [Path(name).resolve() for name in netlists]
    return [ROOT / name for name in design["files"]]


def model_files(cells, liberty, build_dir):
    kit = kit_path()
    files = [kit / "sg13g2_sram" / "verilog" / name for name in MACROS]
    if cells:
        files += [Path(name).resolve() for name in cells]
    elif liberty:
        files += liberty_cells(Path(liberty).resolve(), build_dir)
    else:
        files += [kit / "sg13g2_stdcell" / "verilog" / "sg13g2_udp.v",
                  kit / "sg13g2_stdcell" / "verilog" / "sg13g2_stdcell.v"]
    return files


# Cell models from Liberty simulate a whole netlist many times faster than the kit's primitive-based
# ones. Liberty gives no function for the clock gates' latch, so those two cells keep the kit's models,
# copied into the build folder.
def liberty_cells(liberty, build_dir):
    kit = kit_path() / "sg13g2_stdcell" / "verilog"
    build_dir.mkdir(parents=True, exist_ok=True)
    cells = build_dir / "cells_liberty.v"
    gates = build_dir / "cells_clock_gates.v"
    script = f"read_liberty -ignore_miss_func {liberty}; write_verilog -noattr {cells}"
    result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True, timeout=600,
                            env=dict(os.environ, TMPDIR="/tmp"))
    if result.returncode != 0:
        sys.exit("LANE LATENCY FAIL: cell models from Liberty failed\n" + result.stderr)
    text = (kit / "sg13g2_stdcell.v").read_text()
    kept = []
    for name in ("sg13g2_lgcp_1", "sg13g2_slgcp_1"):
        match = re.search(rf"^module {name}\b.*?^endmodule", text, re.S | re.M)
        if not match:
            sys.exit(f"LANE LATENCY FAIL: no model of {name} in the kit")
        kept.append(match.group(0))
    gates.write_text("\n\n".join(kept) + "\n")
    return [kit / "sg13g2_udp.v", gates, cells]


def build(files, options, build_dir, threads):
    missing = [str(path) for path in files if not path.is_file()]
    if missing:
        print("LANE LATENCY FAIL: missing " + ", ".join(missing))
        return None
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "-DFUNCTIONAL"] + options + ["--top", "lane_latency_tb", "-Mdir", str(build_dir),
               "-j", str(threads)] + [str(path) for path in files]
    build_dir.mkdir(parents=True, exist_ok=True)
    with open(build_dir / "build.log", "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=3600)
    if result.returncode != 0:
        print(f"LANE LATENCY FAIL: the build failed, see {build_dir / 'build.log'}")
        return None
    return build_dir / "Vlane_latency_tb"


def run(binary, plusargs, period, limit, blocks, timeout):
    arguments = plusargs.split() + [f"+limit={limit}", f"+blocks={blocks}", f"+period_ns={period}"]
    try:
        result = subprocess.run([str(binary)] + arguments, cwd=ROOT, capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        return False, ["timed out"]
    lines = result.stdout.splitlines()
    passed = result.returncode == 0 and "LATENCY PASS" in lines and "LATENCY FAIL" not in lines
    kept = [line for line in lines if line.startswith(("LANE LATENCY", "ERROR", "LATENCY"))]
    return passed, kept


def main():
    parser = argparse.ArgumentParser(description="Lane latency and same-cycle write of trk_top.")
    parser.add_argument("--netlist", action="append", help="netlist file in place of the RTL (repeatable)")
    parser.add_argument("--design", default=str(ROOT / "design.json"),
                        help="design description: its RTL files, defines and core clock period")
    parser.add_argument("--cells", action="append", help="cell model file in place of the kit's (repeatable)")
    parser.add_argument("--liberty", help="Liberty file to make the cell models from, for netlists")
    parser.add_argument("--build", default=str(ROOT / "build" / "lane_latency"), help="build folder")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--period", help="core clock period in ns (default: the design's)")
    parser.add_argument("--limit", default="18", help="latency limit in core cycles")
    parser.add_argument("--blocks", type=int, default=3, help="blocks measured in each run")
    parser.add_argument("--timeout", type=int, default=600, help="seconds allowed for each run")
    parser.add_argument("--report", help="file for the report")
    arguments = parser.parse_args()

    design, design_period = read_design(Path(arguments.design).resolve())
    period = design_period if arguments.period is None else float(arguments.period)
    # The RTL's constants hold for the design's own period alone.
    if not arguments.netlist and abs(period - design_period) > 1e-6:
        print(f"LANE LATENCY FAIL: the RTL of {arguments.design} is built for {design_period} ns, not {period} ns")
        return 1
    options = [f"-D{name}" for name in design.get("defines", [])]
    options += [f"-I{ROOT / folder}" for folder in design.get("inc", [])]

    files = (model_files(arguments.cells, arguments.liberty, Path(arguments.build))
             + design_files(arguments.netlist, design) + BENCH)
    binary = build(files, options, Path(arguments.build), arguments.threads)
    if binary is None:
        return 1

    report = []
    worst = 0.0
    lane_worst = [0.0] * 4
    lane_lines = 0
    failures = 0
    for plusargs in RUNS:
        passed, lines = run(binary, plusargs, period, arguments.limit, arguments.blocks, arguments.timeout)
        report.append(f"{plusargs}: {'pass' if passed else 'FAIL'}")
        report += ["    " + line for line in lines]
        for line in lines:
            match = re.search(r"last lane to the write [0-9.]+ to ([0-9.]+) core cycles", line)
            if match:
                worst = max(worst, float(match.group(1)))
            match = re.search(r"per lane, largest: ([0-9.]+) ([0-9.]+) ([0-9.]+) ([0-9.]+) core cycles", line)
            if match:
                lane_worst = [max(old, float(new)) for old, new in zip(lane_worst, match.groups())]
                lane_lines += 1
        failures += 0 if passed else 1
    if lane_lines != len(RUNS):
        report.append(f"per-lane figures read from {lane_lines} of {len(RUNS)} runs")
        failures += 1
    lane = max(range(4), key=lambda index: lane_worst[index])
    report.append(f"largest latency from the last lane of a word {worst:.2f} core cycles, limit {arguments.limit}")
    report.append(f"largest latency from a lane's own pin {lane_worst[lane]:.2f} core cycles (lane {lane}), limit {arguments.limit}")
    report.append("LANE LATENCY PASS" if failures == 0 else f"LANE LATENCY FAIL: {failures} runs failed")
    text = "\n".join(report)
    print(text)
    if arguments.report:
        Path(arguments.report).write_text(text + "\n")
    return 0 if failures == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
