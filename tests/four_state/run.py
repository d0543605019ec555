import argparse
import json
import os
import shlex
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
HERE = Path(__file__).resolve().parent

PART_MACROS = ["RM_IHPSG13_2P_256x32_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist", "RM_IHPSG13_1P_512x32_c2_bm_bist"]
TOP_MACROS = PART_MACROS + ["RM_IHPSG13_1P_64x64_c2_bm_bist"]
MACRO_CORES = ["RM_IHPSG13_1P_core_behavioral_bm_bist", "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal"]


class Failure(Exception):
    pass


def kit_models(macros):
    if not os.environ.get("PDK_ROOT"):
        raise Failure("PDK_ROOT is not set")
    kit = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2" / "libs.ref"
    cells = [kit / "sg13g2_stdcell" / "verilog" / name for name in ("sg13g2_udp.v", "sg13g2_stdcell.v")]
    return cells + [kit / "sg13g2_sram" / "verilog" / f"{name}.v" for name in MACRO_CORES + macros]


def read_design(path):
    if not path.is_file():
        raise Failure(f"no design description {path}")
    design = json.loads(path.read_text())
    clock = next((clock for clock in design.get("clocks", []) if clock.get("port") == "core_clk"), None)
    if clock is None:
        raise Failure(f"{path} gives no core_clk period")
    return design, float(clock["period_ns"])


# The design's files, each replaced by a file of the same name where one is given.
def design_sources(design, name, replacements):
    files = [ROOT / path for path in design["files"]]
    for replacement in replacements:
        matches = [index for index, path in enumerate(files) if path.name == replacement.name]
        if len(matches) != 1:
            raise Failure(f"{replacement.name} replaces no file of {name}")
        files[matches[0]] = replacement
    return files


# The simulator template takes no defines, so they go into a file read ahead of all others. This
# relies on the simulator reading its files as one compilation unit.
def defines_files(defines, folder):
    if not defines:
        return []
    path = folder / "defines.sv"
    path.write_text("".join(f"`define {name.replace('=', ' ', 1)}\n" for name in defines))
    return [path]


def simulate(template, bench, files, plusargs, timeout):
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
    try:
        result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        raise Failure(f"the simulation took more than {timeout} s")
    except OSError as error:
        raise Failure(f"the simulator did not start: {error}")
    return result.returncode, (result.stdout + result.stderr).splitlines()


def main():
    parser = argparse.ArgumentParser(description="Four-state reset simulation of the top RTL or the placed partition.")
    parser.add_argument("--simulator", required=True, help="command with {top}, {files} and {plusargs}")
    parser.add_argument("--level", choices=["part", "top"], required=True)
    parser.add_argument("--design", default=str(ROOT / "design.json"),
                        help="design description: the top's files and defines, and the core clock period")
    parser.add_argument("--source", action="append", default=[], help="file in place of the design file of the same name")
    parser.add_argument("--netlist", default=str(ROOT / "build" / "trk_part" / "3_place.v"), help="placed partition netlist")
    parser.add_argument("--top-netlist", help="placed top netlist, run with the partition netlist in place of the RTL")
    parser.add_argument("--cycles", type=int, default=400, help="core cycles after reset")
    parser.add_argument("--timeout", type=int, default=600, help="seconds")
    arguments = parser.parse_args()

    try:
        design, period = read_design(Path(arguments.design))
        with tempfile.TemporaryDirectory(prefix="four_state_") as folder:
            if arguments.level == "top" and arguments.top_netlist:
                bench = "four_state_top_tb"
                files = kit_models(TOP_MACROS) + [Path(arguments.netlist).resolve(),
                                                  Path(arguments.top_netlist).resolve()]
                described = f"netlists {arguments.top_netlist} and {arguments.netlist}"
            elif arguments.level == "top":
                bench = "four_state_top_tb"
                sources = design_sources(design, arguments.design, [Path(name).resolve() for name in arguments.source])
                files = defines_files(design.get("defines", []), Path(folder)) + kit_models(TOP_MACROS) + sources
                described = f"RTL of {arguments.design}" + "".join(f", with {name}" for name in arguments.source)
                described += "".join(f", {name} defined" for name in design.get("defines", []))
            else:
                bench = "four_state_part_tb"
                files = kit_models(PART_MACROS) + [Path(arguments.netlist).resolve()]
                described = f"netlist {arguments.netlist}"
            files += [HERE / "known_check.sv", HERE / f"{bench}.sv"]
            print(f"{bench}: {described}, core period {period} ns")
            plusargs = [f"+cycles={arguments.cycles}", f"+period_ns={period}"]
            status, lines = simulate(arguments.simulator, bench, files, plusargs, arguments.timeout)
    except Failure as failure:
        print(f"FOUR STATE FAIL: {failure}")
        return 1

    print("\n".join(lines))
    passed = status == 0 and any(line.startswith("FOUR STATE PASS") for line in lines)
    passed = passed and not any("FOUR STATE FAIL" in line for line in lines)
    if not passed:
        print(f"FOUR STATE FAIL: {arguments.level}, the simulator ended with {status}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
