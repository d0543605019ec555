import argparse
import sys
from pathlib import Path

TOLERANCE_NS = 0.001


def read_slacks(path):
    if not Path(path).is_file():
        sys.exit(f"sdc check: no result {path}")
    slacks = {}
    for line in Path(path).read_text().splitlines():
        corner, side, rest = (line.split(" ", 2) + ["", ""])[:3]
        key, _, value = rest.rpartition(" ")
        if side not in ("setup", "hold") or not key or (corner, side, key) in slacks:
            sys.exit(f"sdc check: unreadable or repeated line in {path}: {line}")
        try:
            slacks[corner, side, key] = None if value == "none" else float(value)
        except ValueError:
            sys.exit(f"sdc check: unreadable slack in {path}: {line}")
    corners = list(dict.fromkeys(corner for corner, _, _ in slacks))
    if not corners:
        sys.exit(f"sdc check: {path} is empty")
    for corner in corners:
        for side in ("setup", "hold"):
            if slacks.get((corner, side, "worst")) is None:
                sys.exit(f"sdc check: {path} has no worst {side} slack at {corner}")
    return slacks, corners


def main():
    parser = argparse.ArgumentParser(description="Slack of the hand-off constraints against the project's")
    parser.add_argument("--dir", required=True, help="folder of project_MODE.txt and handoff_MODE.txt")
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--own-hold-min", type=float, required=True,
                        help="least hold slack of the top's own paths, in ns, in both sessions at every corner")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    folder = Path(args.dir)
    header = ("mode", "corner", "project setup", "hand-off setup", "project hold", "hand-off hold", "own hold", "compared", "differ")
    table = ["{:6} {:6} {:>14} {:>15} {:>13} {:>14} {:>9} {:>9} {:>7}".format(*header)]
    failures = []
    for mode in args.modes:
        project, corners = read_slacks(folder / f"project_{mode}.txt")
        handoff, _ = read_slacks(folder / f"handoff_{mode}.txt")
        if project.keys() != handoff.keys():
            extra = sorted(project.keys() ^ handoff.keys())[:5]
            failures.append(f"{mode}: the two sessions report different paths, such as {extra}")
        for corner in corners:
            keys = sorted(key for key in project.keys() & handoff.keys() if key[0] == corner)
            differ = 0
            for key in keys:
                left, right = project[key], handoff[key]
                if (left is None) != (right is None) or (left is not None and abs(left - right) > TOLERANCE_NS):
                    differ += 1
                    failures.append(f"{mode} {' '.join(key)}: project {left}, hand-off {right}")
            # The top's own hold paths, in either session, keep the least slack.
            own = [slacks.get((corner, "hold", "own")) for slacks in (project, handoff)]
            if None in own:
                failures.append(f"{mode} {corner}: no hold path of the top's own logic was timed")
                own_text = "none"
            else:
                own_text = f"{min(own):.4f}"
                if min(own) < args.own_hold_min:
                    failures.append(f"{mode} {corner}: the top's own hold {min(own):.4f} ns is below {args.own_hold_min:.3f} ns")
            table.append(
                f"{mode:6} {corner:6} {project[corner, 'setup', 'worst']:>14.4f} {handoff[corner, 'setup', 'worst']:>15.4f} "
                f"{project[corner, 'hold', 'worst']:>13.4f} {handoff[corner, 'hold', 'worst']:>14.4f} {own_text:>9} {len(keys):>9} {differ:>7}"
            )
    report = "\n".join(table) + "\n"
    report += "".join(f"FAIL {failure}\n" for failure in failures[:40])
    if len(failures) > 40:
        report += f"... and {len(failures) - 40} more\n"
    Path(args.out).write_text(report)
    print(report, end="")
    if failures:
        sys.exit(f"sdc check: {len(failures)} failures: slacks that differ by more than {TOLERANCE_NS * 1000:.0f} ps, or own hold below {args.own_hold_min:.3f} ns")
    print(f"sdc check: every slack agrees within {TOLERANCE_NS * 1000:.0f} ps, and the top's own hold keeps {args.own_hold_min:.3f} ns")


if __name__ == "__main__":
    main()
