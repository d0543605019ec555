import argparse
import concurrent.futures
import json
import os
import re
import subprocess
import sys
import time
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
LIBRARY = "ihp-sg13g2/libs.ref"
CELLS = "sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
TECH_LEF = "sg13g2_stdcell/lef/sg13g2_tech.lef"
SRAMS = ["RM_IHPSG13_1P_256x64_c2_bm_bist", "RM_IHPSG13_2P_256x32_c2_bm_bist", "RM_IHPSG13_1P_512x32_c2_bm_bist",
         "RM_IHPSG13_1P_64x64_c2_bm_bist"]
VERDICT = {0: "equivalent", 1: "different"}


class Failure(Exception):
    pass


def libraries():
    kit = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / LIBRARY
    paths = [kit / CELLS] + [kit / f"sg13g2_sram/lib/{name}_slow_1p08V_125C.lib" for name in SRAMS]
    missing = [str(path) for path in paths if not path.is_file()]
    if missing:
        raise Failure("missing " + ", ".join(missing))
    return paths, kit / TECH_LEF


def unit_files(unit):
    if "files_from" in unit:
        return [ROOT / name for name in json.loads((ROOT / unit["files_from"]).read_text())["files"]]
    return [ROOT / name for name in unit["files"]]


def unit_defines(unit):
    defines = list(unit.get("defines", []))
    if "files_from" in unit:
        defines += json.loads((ROOT / unit["files_from"]).read_text()).get("defines", [])
    return [option for name in defines for option in ("-D", name)]


def patched(text, patches, where):
    for patch in patches:
        count = text.count(patch["old"])
        if count != 1:
            raise Failure(f"{where}: a patch text occurs {count} times, not once: {patch['old']!r}")
        text = text.replace(patch["old"], patch["new"])
    return text


def renamed(text, module, name, where):
    declaration = re.compile(rf"^module {module}\b", re.MULTILINE)
    if len(declaration.findall(text)) != 1:
        raise Failure(f"{where}: module {module} is not declared exactly once")
    return declaration.sub(f"module {name}", text)


def retyped(text, module, instance, name, where):
    pattern = re.compile(rf"^(\s*){module}(\s+(?:#\s*\([^;]*?\)\s*)?){instance}(\s*\()", re.MULTILINE)
    if len(pattern.findall(text)) != 1:
        raise Failure(f"{where}: instance {instance} of {module} is not found exactly once")
    return pattern.sub(lambda match: match.group(1) + name + match.group(2) + instance + match.group(3), text)


def source_of(files, module):
    found = [path for path in files if re.search(rf"^module {module}\b", path.read_text(), re.MULTILINE)]
    if len(found) != 1:
        raise Failure(f"module {module} is declared in {len(found)} of the unit's files")
    return found[0]


# The candidate is the unit with the mutant in one instance alone. Each module on the path from the unit's top
# to that instance gets a copy that instantiates the next copy; the top's copy keeps its name and replaces its file.
def candidate_sources(case, unit, files, folder):
    source = ROOT / case["source"]
    child, child_copy = case["module"], case["module"] + "_mutant"
    texts = {child_copy: patched(renamed(source.read_text(), child, child_copy, case["source"]), case["patches"],
                                 case["source"])}
    replaced = []
    if not case.get("path"):
        if child != unit["top"]:
            raise Failure("a mutant below the unit's top needs a path")
        texts = {child: renamed(texts[child_copy], child_copy, child, case["source"])}
        replaced.append(source)
    for step in reversed(case.get("path", [])):
        parent = source_of(files, step["module"])
        text = retyped(parent.read_text(), child, step["instance"], child_copy, str(parent))
        if step["module"] == unit["top"]:
            copy = step["module"]
            replaced.append(parent)
        else:
            copy = step["module"] + "_mutant"
            text = renamed(text, step["module"], copy, str(parent))
        texts[copy] = text
        child, child_copy = step["module"], copy
    if child != unit["top"]:
        raise Failure(f"the path does not start at the unit's top, {unit['top']}")
    written = []
    for name, text in texts.items():
        path = folder / "candidate" / f"{name}.sv"
        path.parent.mkdir(parents=True, exist_ok=True)
        path.write_text(text)
        written.append(path)
    return [path for path in files if path not in replaced] + written


def run(command, log, cwd=None, timeout=None):
    with log.open("w") as output:
        try:
            return subprocess.run(command, cwd=cwd, stdout=output, stderr=subprocess.STDOUT, timeout=timeout,
                                  env=dict(os.environ, TMPDIR="/tmp")).returncode
        except subprocess.TimeoutExpired:
            raise Failure(f"no answer after {timeout} s; see {log}")


def quoted(names):
    return "[" + ", ".join(f"'{name}'" for name in names) + "]"


def check(case, units, build, budget, threads):
    name = case["name"]
    started = time.monotonic()
    try:
        if case.get("expect") not in VERDICT.values():
            raise Failure(f"expect is {case.get('expect')!r}")
        unit = units[case["unit"]]
        folder = build / name
        inputs = folder / "in"
        inputs.mkdir(parents=True, exist_ok=True)
        libs, tech_lef = libraries()
        lib_options = [option for path in libs for option in ("--lib", str(path))]
        files = unit_files(unit)
        defines = unit_defines(unit)
        candidate = candidate_sources(case, unit, files, folder)

        # REFERENCE AND CANDIDATE
        if run(["gatesyn", "ref", "--top", unit["top"], *lib_options, "-o", str(inputs / "gold.v"), *defines,
                *map(str, files)], folder / "reference.log"):
            raise Failure(f"the reference was not written; see {folder / 'reference.log'}")
        if run(["gatesyn", "--top", unit["top"], *lib_options, "--lef", str(tech_lef), "--threads", str(threads),
                "--same-polarity", "--stages", str(inputs / "stages"), "-o", str(inputs / "net.v"),
                *defines, *map(str, candidate)], folder / "synthesis.log"):
            raise Failure(f"the candidate was not synthesized; see {folder / 'synthesis.log'}")

        # PROOF FROM RESET
        # Both designs leave the reset together and then take any inputs; every output must agree in every
        # cycle, and the SRAMs' pins count as outputs.
        resets = ", ".join(f"{port}: 0" for port in unit["resets"])
        constants = ", ".join(f"{port}: 0" for port in unit.get("constants", []))
        job = [
            "input_paths:",
            "  - ['in/gold.v', 'in/gold.v.boxes']",
            "  - ['in/net.v', 'in/gold.v.boxes']",
            f"verilog_design1_top: '{unit['top']}'",
            f"verilog_design2_top: '{unit['top']}'",
            f"liberty_files: {quoted(libs)}",
            "mode: reset",
            "registers: free",
            "coarse_cells: true",
            f"clock: {quoted(unit['clocks'])}",
            "control_rule: off",
            f"constants: {{{constants}}}",
            f"reset: {{{resets}}}",
            f"reset_cycles: {unit.get('reset_cycles', 4)}",
            "hints: ['in/stages']",
            f"budget_wall_s: {case.get('budget', budget)}",
            f"threads: {threads}",
            "report_json: 'report.json'",
            "log_file: 'proof.log'",
        ]
        (folder / "job.yaml").write_text("\n".join(job) + "\n")
        code = run(["eqcheck", "--config", "job.yaml"], folder / "run.log", cwd=folder,
                   timeout=case.get("budget", budget) + 600)
        verdict = VERDICT.get(code)
        if verdict is None:
            raise Failure(f"the check ended with exit {code}; see {folder / 'run.log'}")
    except (Failure, OSError, KeyError) as error:
        return name, False, f"error: {error}", time.monotonic() - started
    return name, verdict == case["expect"], f"{verdict}, expected {case['expect']}", time.monotonic() - started


def main():
    parser = argparse.ArgumentParser(description="Proofs that survivors of the mutant check change no output")
    parser.add_argument("--cases", type=Path, default=ROOT / "tests/survivors/cases.toml")
    parser.add_argument("--build", type=Path, required=True)
    parser.add_argument("--report", type=Path, required=True)
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--threads", type=int, default=4, help="threads of each case")
    parser.add_argument("--budget", type=int, default=2400, help="seconds for a proof whose case gives none")
    parser.add_argument("--only", nargs="*", help="case names")
    args = parser.parse_args()

    config = tomllib.loads(args.cases.read_text())
    cases = [case for case in config["case"] if not args.only or case["name"] in args.only]
    if args.only and len(cases) != len(args.only):
        print("unknown case in --only", file=sys.stderr)
        return 1
    # The equivalence checker refuses paths through a symbolic link.
    build = args.build.resolve()
    build.mkdir(parents=True, exist_ok=True)
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(lambda case: check(case, config["unit"], build, args.budget, args.threads), cases))

    lines = []
    for case, (name, passed, detail, seconds) in zip(cases, results):
        survivor = case.get("survivor", "not a survivor (the unit's own failing case)")
        lines.append(f"{'PASS' if passed else 'FAIL'}  {name:28s} {detail}, {seconds:.0f} s; {survivor}")
    failed = sum(1 for _, passed, _, _ in results if not passed)
    lines.append(f"{len(results) - failed} of {len(results)} cases as expected")
    args.report.parent.mkdir(parents=True, exist_ok=True)
    args.report.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
