import argparse
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
HERE = Path(__file__).resolve().parent

PART_MACROS = ["RM_IHPSG13_2P_256x32_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist", "RM_IHPSG13_1P_512x32_c2_bm_bist"]
TOP_MACROS = ["RM_IHPSG13_1P_64x64_c2_bm_bist"]
MACRO_CORES = ["RM_IHPSG13_1P_core_behavioral_bm_bist", "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal"]
PARTITIONS = 4
PART_CHAINS = 5
TOP_CHAINS = [20, 21, 22]
CHAIN_LINE = re.compile(r"^scan chain (\d+): (\d+) flops on (\S+)$")


class Failure(Exception):
    pass


def kit_models(macros):
    if not os.environ.get("PDK_ROOT"):
        raise Failure("PDK_ROOT is not set")
    kit = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2" / "libs.ref"
    cells = [kit / "sg13g2_stdcell" / "verilog" / name for name in ("sg13g2_udp.v", "sg13g2_stdcell.v")]
    return cells + [kit / "sg13g2_sram" / "verilog" / f"{name}.v" for name in MACRO_CORES + macros]


# Chain lengths as the stitch wrote them into the placement log.
def stitched_lengths(log, expected):
    if not log.is_file():
        raise Failure(f"no placement log {log}")
    lengths = {}
    for line in log.read_text().splitlines():
        match = CHAIN_LINE.match(line.strip())
        if match:
            lengths[int(match.group(1))] = int(match.group(2))
    if sorted(lengths) != sorted(expected):
        raise Failure(f"{log} lists chains {sorted(lengths)}, expected {sorted(expected)}")
    return lengths


def scan_flops(netlist):
    """Scan flops of a netlist, less the spare groups' flops, whose clock is tied low until an ECO takes one."""
    if not netlist.is_file():
        raise Failure(f"no netlist {netlist}")
    names = re.findall(r"^\s*sg13g2_sdfrbpq_\d+\s+(\S+)", netlist.read_text(), re.MULTILINE)
    spares = [name for name in names if name.lstrip("\\").startswith("spare_")]
    if spares:
        print(f"spare flops left out: {len(spares)}")
    return len(names) - len(spares)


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
    parser = argparse.ArgumentParser(description="Scan shift through every chain of the placed netlists.")
    parser.add_argument("--simulator", required=True, help="command with {top}, {files} and {plusargs}")
    parser.add_argument("--level", choices=["part", "top"], required=True)
    parser.add_argument("--part-dir", default=str(ROOT / "build" / "trk_part"), help="the partition's build folder")
    parser.add_argument("--top-dir", default=str(ROOT / "build" / "trk_top"), help="the top's build folder")
    parser.add_argument("--part-netlist", help="partition netlist in place of the placed one")
    parser.add_argument("--top-netlist", help="top netlist in place of the placed one")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=600, help="seconds")
    arguments = parser.parse_args()

    part_dir, top_dir = Path(arguments.part_dir), Path(arguments.top_dir)
    part_netlist = Path(arguments.part_netlist or part_dir / "3_place.v")
    top_netlist = Path(arguments.top_netlist or top_dir / "3_place.v")
    try:
        part_lengths = stitched_lengths(part_dir / "logs" / "3_place.log", range(PART_CHAINS))
        if arguments.level == "part":
            lengths = part_lengths
            netlists = [part_netlist]
            macros = PART_MACROS
            bench = "scan_part_tb"
            flops = scan_flops(part_netlist)
            expected_flops = sum(part_lengths.values())
        else:
            top_lengths = stitched_lengths(top_dir / "logs" / "3_place.log", TOP_CHAINS)
            lengths = dict(top_lengths)
            for partition in range(PARTITIONS):
                for chain, length in part_lengths.items():
                    lengths[PART_CHAINS * partition + chain] = length
            netlists = [part_netlist, top_netlist]
            macros = PART_MACROS + TOP_MACROS
            bench = "scan_top_tb"
            flops = scan_flops(top_netlist)
            expected_flops = sum(top_lengths.values())

        # Every scan flop of the level must lie on a chain that the simulation shifts.
        print(f"scan flops in {netlists[-1]}: {flops}, on the level's own chains: {expected_flops}")
        if flops != expected_flops:
            raise Failure("scan flops and chain lengths disagree")

        files = kit_models(macros) + netlists + [HERE / "scan_shifter.sv", HERE / f"{bench}.sv"]
        plusargs = [f"+seed={arguments.seed}"] + [f"+length{chain}={length}" for chain, length in sorted(lengths.items())]
        status, lines = simulate(arguments.simulator, bench, files, plusargs, arguments.timeout)
    except Failure as failure:
        print(f"SCAN SHIFT FAIL: {failure}")
        return 1

    print("\n".join(lines))
    passed = status == 0 and any(line.startswith("SCAN SHIFT PASS") for line in lines)
    passed = passed and not any("SCAN SHIFT FAIL" in line for line in lines)
    if not passed:
        print(f"SCAN SHIFT FAIL: {arguments.level}, the simulator ended with {status}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
