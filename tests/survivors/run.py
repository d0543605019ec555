import argparse
import concurrent.futures
import os
import re
import subprocess
import sys
import time
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
HERE = Path(__file__).resolve().parent

STATUS = {"PASS": "proved", "FAIL": "counterexample"}


class Failure(Exception):
    pass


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


# A module that the change cannot reach through, cut to its ports; its outputs become free inputs.
def port_shell(name):
    source = ROOT / "rtl" / f"{name}.sv"
    text = source.read_text()
    start = re.search(rf"^module {name}\b", text, re.MULTILINE)
    end = text.find("\n);\n", start.start() if start else 0)
    if not start or end < 0:
        raise Failure(f"{source}: no port list of module {name}")
    return text[start.start():end + 4] + "endmodule\n"


# The unit's files, its shells and the mutant module.
def write_sources(case, unit, folder):
    shells = unit.get("shells", [])
    files = [ROOT / name for name in unit["files"]]
    if shells:
        shell_file = folder / "shells.sv"
        shell_file.write_text("\n".join(port_shell(name) for name in shells))
        files.append(shell_file)
    source = ROOT / case["source"]
    mutant = renamed(source.read_text(), case["module"], case["module"] + "_mutant", case["source"])
    mutant = patched(mutant, case["patches"], case["source"])
    mutant_file = folder / (case["module"] + "_mutant.sv")
    mutant_file.write_text(mutant)
    files.append(mutant_file)
    missing = [str(path) for path in files if not path.is_file()]
    if missing:
        raise Failure("missing " + ", ".join(missing))
    return files, unit["top"]


# The design's own assertions are dropped, as in the mutant check, leaving those of the unit's miter. Unknown values
# from out-of-range selects become zero, as in the simulator, and every register starts at zero. Clocks are free
# inputs, so that the clock gates and asynchronous resets act as they do in the circuit.
def write_job(case, unit, folder, files, top, timeout):
    names = " ".join(path.name for path in files)
    lines = [
        "[options]",
        "mode prove",
        "multiclock on",
        f"timeout {timeout}",
        "",
        "[engines]",
        "abc pdr -l",
        "",
        "[script]",
        f"read_slang {names} --top {top}",
        f"prep -top {top}",
        "chformal -remove t:$check t:$assert t:$assume t:$cover %u %u %u a:src=*_miter.sv* %d",
        "setundef -undriven -anyseq",
        "flatten",
        "techmap",
        "opt -fast",
        "setundef -zero",
        "setundef -zero -init",
        "",
        "[files]",
    ] + [str(path) for path in files]
    job = folder / "proof.sby"
    job.write_text("\n".join(lines) + "\n")
    return job


def prove(case, units, build, timeout):
    name = case["name"]
    timeout = case.get("timeout", timeout)
    started = time.monotonic()
    try:
        if case.get("expect") not in STATUS.values():
            raise Failure(f"expect is {case.get('expect')!r}")
        unit = units[case["unit"]]
        folder = build / name
        folder.mkdir(parents=True, exist_ok=True)
        files, top = write_sources(case, unit, folder)
        job = write_job(case, unit, folder, files, top, timeout)
        log = folder / "proof.log"
        with log.open("w") as output:
            try:
                subprocess.run(["sby", "-f", "-d", str(folder / "proof"), str(job)], cwd=folder, stdout=output,
                               stderr=subprocess.STDOUT, timeout=timeout + 300,
                               env=dict(os.environ, TMPDIR="/tmp"))
            except subprocess.TimeoutExpired:
                raise Failure(f"no answer after {timeout + 300} s; see {log}")
        done = re.findall(r"DONE \((\w+), rc=\d+\)", log.read_text())
        if not done:
            raise Failure(f"no result line; see {log}")
        result = STATUS.get(done[-1])
        if result is None:
            raise Failure(f"the prover ended with {done[-1]}; see {log}")
    except (Failure, OSError, KeyError) as error:
        return name, False, f"error: {error}", time.monotonic() - started
    passed = result == case["expect"]
    return name, passed, f"{result}, expected {case['expect']}", time.monotonic() - started


def main():
    parser = argparse.ArgumentParser(description="Proofs that survivors of the mutant check change no output")
    parser.add_argument("--cases", type=Path, default=HERE / "cases.toml")
    parser.add_argument("--build", type=Path, required=True)
    parser.add_argument("--report", type=Path, required=True)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for a proof whose case gives none")
    parser.add_argument("--only", nargs="*", help="case names")
    args = parser.parse_args()

    config = tomllib.loads(args.cases.read_text())
    cases = [case for case in config["case"] if not args.only or case["name"] in args.only]
    if args.only and len(cases) != len(args.only):
        print("unknown case in --only", file=sys.stderr)
        return 1
    args.build.mkdir(parents=True, exist_ok=True)
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(lambda case: prove(case, config["unit"], args.build.resolve(), args.timeout), cases))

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
