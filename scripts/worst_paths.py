#!/usr/bin/env python3
import argparse
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
LEVELS = ("trk_part", "trk_top")
MODES = ("func", "shift")
CORNERS = ("slow", "fast")
PATHS = 5
NEAR_LIMIT = 0.3
HEADER = ("path list side rank slack check launch_clock capture_clock depth buffers "
          "launch_delay copies startpoint start_cell endpoint end_cell").split()
BUDGETS = {
    "lane_inputs": "``lane_data*`` inputs",
    "east_inputs": "east inputs (``aid_valid``, ``aid_data``, ``meas_ready``)",
    "east_outputs": "east outputs (``aid_ready``, ``meas_valid``, ``meas_data``)",
    "axi_inputs": "``s_axi_*`` inputs",
    "axi_outputs": "``s_axi_*`` outputs",
    "scan_inputs": "``scan_in*``",
    "scan_outputs": "``scan_out*``",
    "core_to_axi": "``core_clk`` to ``axi_clk``",
    "axi_to_core": "``axi_clk`` to ``core_clk``",
}
MARKER = ".. Generated above this line by scripts/worst_paths.py; the notes below are kept."

# PATH CLASSES
# First match wins. Each entry: side, check, clocks as "launch>capture",
# startpoint and endpoint (regular expressions, searched), what limits the
# path, and what would be tried next once it stands within NEAR_LIMIT of that
# limit.
PATH_CLASSES = [
    ("setup", "setup", ".", r"u_correlator\.slot_", r"u_correlator\.u_nco\.",
     "channel-load decode, a chain of repair buffers on its fanout, then the NCO phase adder",
     "register the channel-load decode one cycle ahead, so that the buffer chain starts at a register"),
    ("setup", "setup", ".", r"u_nco\.", r"u_nco\.",
     "NCO phase adder loop, 32-bit add and sector select in one cycle",
     "split the phase add into two 16-bit halves with a registered carry, as the high word already is"),
    ("setup", "setup", ".", r"u_loop_update\.state", r"u_loop_update\.",
     "loop-update sequencer state decode into its wide adders (divisor, integrator)",
     "register the sequencer's operand selects one state ahead"),
    ("setup", "setup", ".", r"u_smoother\.", r"u_smoother\.u_divider\.",
     "smoother divider, one subtract-and-compare step a cycle",
     "split each divider step over two cycles, since the divider has cycles to spare"),
    ("setup", "setup", ".", r"u_smoother\.", r"u_smoother\.smoothed",
     "smoother window update, a 33-bit add after the sign select",
     "register the sign select ahead of the add"),
    ("setup", "setup", ".", r"u_smoother\.", r"u_record\.",
     "record assembly from the smoothed value",
     "register the smoothed value's copy beside the record slots"),
    ("setup", "setup", ".", r"u_deskew_ctrl\.", r"u_deskew_ctrl\.",
     "deskew offset arithmetic, 48-bit subtract and add in one cycle",
     "register the lane difference ahead of the 48-bit add, since alignment is not time-critical"),
    ("setup", "setup", ".", r"u_macro/[AB]_DOUT", r".",
     "SRAM read access into the register beside its pins",
     "place the capturing register closer to the SRAM's pins, since no logic can be taken out"),
    ("setup", "setup", ".", r"^(aid_|meas_|dsk_|cfg_|epoch_|word_)", r".",
     "east input budget, 4.3 ns at the top and 1.5 ns at a partition",
     "place the first register nearer the east pins, or agree a smaller input delay"),
    ("setup", "setup", ".", r"^s_axi_", r".",
     "AXI input budget of 6.8 ns",
     "place the first register nearer the north pins"),
    ("setup", "setup", ".", r"^lane_data", r".",
     "lane input budget, 10.0 ns after the lane clock at the pin",
     "move the capture register nearer the lane pins"),
    ("setup", "setup", ".", r"^scan_in", r".",
     "scan input budget of 6.0 ns",
     "buffer the chain's route from the south edge"),
    ("setup", "output", ".", r".", r".",
     "output port budget",
     "drive the port straight from a register beside the pin"),
    ("setup", "recovery", ".", r".", r".",
     "reset tree from the port to the registers' reset pins",
     "split the reset tree, or give it a register stage nearer its loads"),
    ("setup", "max_delay", ".", r".", r".",
     "crossing bound of 8.5 ns between a lane clock and core_clk",
     "place the synchronizer's first stage nearer its source"),
    ("setup", "setup", ".", r".", r".",
     "register-to-register logic in one cycle",
     "retime or pipeline the path"),
    ("hold", "hold", r"^(core_clk>axi_clk|axi_clk>core_clk)$", r".", r".",
     "direct path between core_clk and axi_clk, whose edges are aligned",
     "add a delay cell at the capturing pin, because any skew between the two clock pins comes off this slack"),
    ("hold", "hold", ".", r".", r"u_macro/[AB]_(DIN|ADDR|BM|WEN|MEN|REN)",
     "SRAM input hold time, met by a hold buffer chain",
     "add 0.05 ns of hold uncertainty on the SRAM clock pins during repair only, so that repair leaves 0.15 ns there"),
    ("hold", "removal", ".", r".", r".",
     "reset removal at the registers' reset pins",
     "add delay on the last branches of the reset tree"),
    ("hold", "hold", ".", r"^s_axi_", r".",
     "zero minimum input delay at the AXI port",
     "add a delay cell after the port's input buffer, or agree a minimum input delay with the chip"),
    ("hold", "hold", ".", r"^(aid_|meas_|lane_|scan_|dsk_|cfg_|epoch_|word_)", r".",
     "minimum input delay at the port",
     "add a delay cell after the port's input buffer"),
    ("hold", "hold", ".", r".", r".",
     "short register-to-register path, such as a shift or scan step",
     "add a delay cell at the capturing pin"),
    ("hold", "output", ".", r".", r".",
     "zero minimum output delay at the port",
     "add a delay cell before the output"),
]


class Failure(Exception):
    pass


def classify(path):
    clocks = f"{path['launch_clock']}>{path['capture_clock']}"
    for side, check, clock_pair, start, end, limit, step in PATH_CLASSES:
        if (side == path["side"] and check == path["check"] and re.search(clock_pair, clocks)
                and re.search(start, path["startpoint"]) and re.search(end, path["endpoint"])):
            return limit, step
    raise Failure(f"no path class for {path['side']} {path['check']} {path['startpoint']} -> {path['endpoint']}")


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise Failure(f"{where}: '{text}' is not a number") from None


def parse(report, level, mode, corner):
    if not report.is_file():
        raise Failure(f"missing report {report}")
    lines = report.read_text().splitlines()
    found = {"paths": [], "inputs": []}
    ended = False
    for index, line in enumerate(lines, 1):
        where = f"{report}:{index}"
        if ended:
            raise Failure(f"{where}: text after the end line")
        fields = line.split("\t") if "\t" in line else line.split(" ")
        key = fields[0]
        if key in ("level", "mode", "corner", "partition_exceptions") and len(fields) == 2:
            found[key] = fields[1]
        elif key == "input" and len(fields) == 5:
            found["inputs"].append({"name": fields[1], "file": fields[2], "time": fields[3], "size": fields[4]})
        elif fields == HEADER:
            found["header"] = True
        elif key == "path" and len(fields) == len(HEADER) and "header" in found:
            path = dict(zip(HEADER, fields))
            for field in ("slack", "launch_delay"):
                path[field] = number(path[field], where)
            for field in ("rank", "depth", "buffers", "copies"):
                path[field] = int(number(path[field], where))
            if path["side"] not in ("setup", "hold") or path["list"] not in ("all", "own"):
                raise Failure(f"{where}: unknown side or list in '{line}'")
            found["paths"].append(path)
        elif key == "budget" and len(fields) == 4 and level == "trk_top":
            found.setdefault("budgets", {})[fields[1]] = [None if value == "-" else number(value, where)
                                                          for value in fields[2:]]
        elif line == "end":
            ended = True
        else:
            raise Failure(f"{where}: unparsed line '{line}'")
    if not ended:
        raise Failure(f"{report}: no end line, the session did not finish")
    for key, value in (("level", level), ("mode", mode), ("corner", corner)):
        if found.get(key) != value:
            raise Failure(f"{report}: {key} is {found.get(key)}, expected {value}")
    if level == "trk_top" and sorted(found.get("budgets", {})) != sorted(BUDGETS):
        raise Failure(f"{report}: port groups {sorted(found.get('budgets', {}))}, expected {sorted(BUDGETS)}")
    lists = ("all", "own") if level == "trk_top" else ("all",)
    for name in lists:
        for side in ("setup", "hold"):
            ranks = [path["rank"] for path in found["paths"] if path["list"] == name and path["side"] == side]
            if ranks != list(range(1, PATHS + 1)):
                raise Failure(f"{report}: {name} {side} paths ranked {ranks}, expected 1 to {PATHS}")
    return found


def short(name):
    # The synthesis suffix of a register name ($_DFFE_PN0P_ and the like) carries no meaning here.
    return re.sub(r"\$_[A-Z0-9]+(_[A-Z0-9]+)*_", "", name)


def folded(name):
    name = re.sub(r"^u_part\d/", "u_part*/", name)
    return re.sub(r"^u_column\d\.", "u_column*.", name)


def commit():
    result = subprocess.run(["git", "rev-parse", "--short", "HEAD"], cwd=ROOT, capture_output=True, text=True)
    if result.returncode != 0:
        raise Failure(f"git rev-parse failed: {result.stderr.strip()}")
    return result.stdout.strip()


def table(paths, title):
    rows = [title, "", ".. list-table::", "   :header-rows: 1", "   :widths: 6 7 30 30 12 6 22 22", "",
            "   * - Path", "     - Slack (ns)", "     - Startpoint", "     - Endpoint", "     - Check",
            "     - Depth", "     - Limited by", "     - Next, within 0.3 ns"]
    for path in paths:
        limit, step = classify(path)
        clocks = path["launch_clock"] if path["launch_clock"] == path["capture_clock"] else \
            f"{path['launch_clock']} to {path['capture_clock']}"
        start = short(path["startpoint"])
        end = short(path["endpoint"])
        if path["copies"] > 1:
            start = folded(start)
            end = folded(end)
        if path["start_cell"].startswith("RM_"):
            limit = f"{limit} ({path['launch_delay']:.2f} ns access)"
        elif path["start_cell"] == "port":
            limit = f"{limit}, arriving {path['launch_delay']:.2f} ns after the edge"
        if path["copies"] > 1:
            limit = f"{limit}, in {path['copies']} copies"
        rows += [f"   * - {path['side']} {path['rank']}",
                 f"     - {path['slack']:+.3f}",
                 f"     - ``{start}``",
                 f"     - ``{end}``",
                 f"     - {path['check'].replace('_', ' ')}, {clocks}",
                 f"     - {path['depth']} ({path['buffers']})",
                 f"     - {limit}",
                 f"     - {step if path['slack'] < NEAR_LIMIT else ''}".rstrip()]
    return rows + [""]


def render(reports, found, notes_from, command):
    lines = ["Worst paths of both levels", "==========================", ""]
    inputs = {}
    for level in LEVELS:
        for item in found[(level, MODES[0], CORNERS[0])]["inputs"]:
            if not item["name"].endswith("_SDC"):
                inputs[item["file"]] = item["time"]
    lines += [
        f"Generated by ``{command}`` at commit {commit()}, from the reports that "
        f"``scripts/worst_paths.tcl`` wrote into ``{reports}``, one timing session for each level, mode and corner. "
        "The sessions read these routed netlists and extracted parasitics (times of change in UTC):",
        "",
    ]
    lines += [f"- ``{name}``, {time}" for name, time in inputs.items()]
    lines += [
        "",
        "The partition is timed alone with its own constraints. The top is timed flat with the four partitions "
        f"and the partitions' register exceptions under each instance ({found[('trk_top', 'func', 'slow')]['partition_exceptions']} "
        "in the functional mode). Each list holds the worst path to each of the five worst endpoints. "
        "A path that appears in several partitions is listed once, under its worst copy. Setup covers setup, "
        "recovery, output and maximum-delay checks, hold covers hold and removal. Depth counts the cells on the "
        "data path after the startpoint, with the buffers, inverters and delay cells among them in parentheses. "
        "Register names are given without their synthesis suffix.",
        "",
    ]
    for level in LEVELS:
        title = {"trk_part": "Partition, timed alone", "trk_top": "Top, timed flat with the four partitions"}[level]
        lines += [title, "-" * len(title), ""]
        for mode in MODES:
            for corner in CORNERS:
                paths = found[(level, mode, corner)]["paths"]
                heading = f"``{mode}``, {corner} corner"
                if level == "trk_part":
                    lines += table([p for p in paths if p["list"] == "all"], f"{heading}\n{'~' * len(heading)}")
                else:
                    lines += table([p for p in paths if p["list"] == "all"],
                                   f"{heading}, every path\n{'~' * (len(heading) + 12)}")
                    lines += table([p for p in paths if p["list"] == "own"],
                                   f"{heading}, paths not inside one partition\n{'~' * (len(heading) + 32)}")
    title = "Top port groups and clock pairs"
    lines += [title, "-" * len(title), "",
              "Worst setup and hold slack in ns over each group, from the same flat sessions.", "",
              ".. list-table::", "   :header-rows: 1", "", "   * - Group"]
    lines += [f"     - ``{mode}`` {corner}" for mode in MODES for corner in CORNERS]
    for name, label in BUDGETS.items():
        lines.append(f"   * - {label}")
        for mode in MODES:
            for corner in CORNERS:
                setup, hold = found[("trk_top", mode, corner)]["budgets"][name]
                if setup is None and hold is None:
                    cell = "not timed"
                else:
                    cell = " / ".join("not timed" if value is None else f"{value:+.3f}" for value in (setup, hold))
                lines.append(f"     - {cell}")
    lines += ["", MARKER]
    notes = ""
    if notes_from.is_file():
        text = notes_from.read_text()
        if MARKER in text:
            notes = text.split(MARKER, 1)[1]
    return "\n".join(lines) + (notes if notes else "\n")


def main():
    parser = argparse.ArgumentParser(description="Worst-path reports into runs/worst_paths.rst.")
    parser.add_argument("--reports", required=True, help="folder of LEVEL_MODE_CORNER.txt from scripts/worst_paths.tcl")
    parser.add_argument("--out", default=str(ROOT / "runs" / "worst_paths.rst"))
    parser.add_argument("--notes", help="record whose notes below the marker are kept; default the output itself")
    arguments = parser.parse_args()
    reports = Path(arguments.reports)
    out = Path(arguments.out)
    command = "python3 scripts/worst_paths.py " + " ".join(sys.argv[1:])
    try:
        found = {}
        for level in LEVELS:
            for mode in MODES:
                for corner in CORNERS:
                    found[(level, mode, corner)] = parse(reports / f"{level}_{mode}_{corner}.txt", level, mode, corner)
        text = render(arguments.reports, found, Path(arguments.notes) if arguments.notes else out, command)
    except Failure as failure:
        print(f"FAIL {failure}")
        return 1
    out.write_text(text)
    print(f"{out}: {sum(len(item['paths']) for item in found.values())} paths from {len(found)} reports")
    return 0


if __name__ == "__main__":
    sys.exit(main())
