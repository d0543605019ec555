#!/usr/bin/env python3
import argparse
import csv
import json
import os
import re
import subprocess
import sys
from pathlib import Path

LIMIT_PCT = 3.0
SUPPLY_V = 1.2
PART_MACROS = ["RM_IHPSG13_2P_256x32_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist", "RM_IHPSG13_1P_512x32_c2_bm_bist"]
TOP_MACROS = ["RM_IHPSG13_1P_64x64_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist"]


class Missing(Exception):
    pass


# SIGN-OFF FIGURES
def signoff_figures(path):
    """Worst drop and power from a sign-off report, or None where its ir check did not run."""
    if not path.is_file():
        return None
    report = json.loads(path.read_text())
    check = report.get("checks", {}).get("ir")
    if check is None or check.get("status") in (None, "n/a", "not run"):
        return None
    figures = {**report.get("figures", {}), **check.get("figures", {})}
    figures = {name: value["value"] if isinstance(value, dict) else value for name, value in figures.items()}
    if "ir_drop_pct" not in figures:
        raise Missing(f"{path} has an ir check but no ir_drop_pct")
    power = report.get("checks", {}).get("power", {}).get("figures", {}).get("power_mw", figures.get("power_mw"))
    if isinstance(power, dict):
        power = power["value"]
    return float(figures["ir_drop_pct"]), None if power is None else float(power) / 1000


# OWN FIGURES
def own_figures(level, build, out, threads, block_power=None, top_folder="trk_top", part_folder="trk_part"):
    """Worst drop of VDD and VSS at a cell pin, and total power, from the level's own session."""
    part, top = build / part_folder, build / top_folder
    inputs = {
        "trk_part": dict(DEF=part / "final.def", SPEF=part / "final.spef", SDC=Path("constraints/trk_part.func.sdc"), MACROS=PART_MACROS),
        "trk_top": dict(DEF=top / "final.def", SPEF=top / "final.spef", SDC=Path("constraints/trk_top.func.sdc"), MACROS=TOP_MACROS,
                        BLOCK_LEF=part / "views" / "trk_part.lef", BLOCK_LIB=part / "views" / "trk_part_typ.lib"),
    }[level]
    missing = [str(value) for value in inputs.values() if isinstance(value, Path) and not value.is_file()]
    if missing:
        raise Missing(f"{level}: missing {', '.join(missing)}")
    work = out / level
    work.mkdir(parents=True, exist_ok=True)
    env = dict(os.environ, OUT_DIR=str(work), BLOCK_POWER="" if block_power is None else f"{block_power:.6g}")
    env.update({name: " ".join(value) if isinstance(value, list) else str(value) for name, value in inputs.items()})
    log = work / "session.log"
    with log.open("w") as stream:
        result = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", str(threads), "-exit", "scripts/ir_share.tcl"],
                                env=env, stdout=stream, stderr=subprocess.STDOUT)
    text = log.read_text(errors="replace")
    if result.returncode != 0:
        raise Missing(f"{level}: the session failed, see {log}")
    total = re.search(r"^Total\s+\S+\s+\S+\s+\S+\s+(\S+)", text, re.M)
    if total is None:
        raise Missing(f"{level}: no power report in {log}")
    drops = {}
    for net in ("VDD", "VSS"):
        path = work / f"{net}.csv"
        if not path.is_file():
            raise Missing(f"{level}: no voltages for {net} in {work}")
        with path.open() as stream:
            volts = [float(row["Voltage"]) for row in csv.DictReader(stream)]
        if not volts:
            raise Missing(f"{level}: {path} holds no cell pins")
        drops[net] = max(SUPPLY_V - volt for volt in volts) if net == "VDD" else max(volts)
    return 100 * max(drops.values()) / SUPPLY_V, float(total[1]), drops


def main():
    parser = argparse.ArgumentParser(description="Sum of both levels' worst static drop against the requirement per rail.")
    parser.add_argument("--build", type=Path, default=Path("build"))
    parser.add_argument("--signoff", type=Path, default=Path("build/signoff"), help="folder of the sign-off runs, one per level")
    parser.add_argument("--part", default="trk_part", help="build folder of the routed partition, and name of its sign-off run")
    parser.add_argument("--top", default="trk_top", help="build folder of the routed top, and name of its sign-off run")
    parser.add_argument("--part-run", help="name of the partition's sign-off run, where it differs from its build folder")
    parser.add_argument("--top-run", help="name of the top's sign-off run, where it differs from its build folder")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--threads", type=int, default=4)
    options = parser.parse_args()

    rows, part_power = [], None
    try:
        for level in ("trk_part", "trk_top"):
            run = (options.top_run or options.top) if level == "trk_top" else (options.part_run or options.part)
            found = signoff_figures(options.signoff / run / "report.json")
            if found is not None:
                drop, power = found
                rows.append((level, drop, "sign-off", ""))
                if level == "trk_part":
                    part_power = power
                continue
            if level == "trk_top" and part_power is None:
                part_power = own_figures("trk_part", options.build, options.out, options.threads, part_folder=options.part)[1]
            drop, power, drops = own_figures(level, options.build, options.out, options.threads, part_power if level == "trk_top" else None,
                                             options.top, options.part)
            if level == "trk_part":
                part_power = power
            detail = f"VDD {1000 * drops['VDD']:.2f} mV, VSS {1000 * drops['VSS']:.2f} mV, {1000 * power:.1f} mW"
            rows.append((level, drop, "own", detail))
    except Missing as problem:
        print(f"FAIL static drop: {problem}")
        return 1

    print(f"Static drop, worst rail of each level, as a share of {SUPPLY_V} V")
    print(f"{'level':<10} {'drop %':>7}  {'source':<9} detail")
    for level, drop, source, detail in rows:
        print(f"{level:<10} {drop:7.3f}  {source:<9} {detail}")
    total = sum(row[1] for row in rows)
    good = total <= LIMIT_PCT
    print(f"{'sum':<10} {total:7.3f}  limit {LIMIT_PCT:g}%  {'pass' if good else 'FAIL'}")
    if part_power is not None and rows[1][2] == "own":
        print(f"each partition instance at the top draws {1000 * part_power:.1f} mW")
    return 0 if good else 1


if __name__ == "__main__":
    sys.exit(main())
