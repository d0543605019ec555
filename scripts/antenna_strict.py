import argparse
import os
import pathlib
import subprocess
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

# The kit's antenna deck passes a gate whenever its net holds any diode, and
# counts a driver that only a higher metal joins. The copy run here takes
# every gate's ratio without that credit, so that nets across a partition's
# edge, whose abstract carries no antenna figures, show up.
DECK_EDITS = (
    ("area(d) > 0.16 ? 1 : 0", "0"),
    ("{ var =>", '{ "d" => diode, var =>'),
    ("\"put('#{ratio_name}', area(#{var}) / area)\"",
     "\"put('#{ratio_name}', area(d) > 0.16 ? 0 : area(#{var}) / area)\""),
)


def strict_deck(kit_deck, target):
    text = kit_deck.read_text()
    for old, new in DECK_EDITS:
        if text.count(old) != 1:
            raise SystemExit("antenna deck: '%s' found %d times, expected once" % (old, text.count(old)))
        text = text.replace(old, new)
    lines = []
    for line in text.splitlines():
        if line.strip().startswith("script_dir ="):
            line = "script_dir = '%s'" % kit_deck.parent
        lines.append(line)
    target.write_text("\n".join(lines) + "\n")


def strip_cells(source, target, top, master):
    layout = db.Layout()
    layout.read(str(source))
    cell = layout.cell(top)
    removed = 0
    for instance in list(cell.each_inst()):
        if instance.cell.name == master:
            instance.delete()
            removed += 1
    layout.write(str(target))
    return removed


def read_report(path):
    root = ElementTree.parse(path).getroot()
    counts = {}
    for item in root.iter("item"):
        category = item.find("category").text.strip("'")
        counts[category] = counts.get(category, 0) + 1
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--strip", help="check a copy without the instances of this cell in the top")
    arguments = parser.parse_args()

    # The deck takes a relative report path from the input's folder
    out = pathlib.Path(arguments.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    kit_deck = pathlib.Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc"
    deck = out / "strict.drc"
    strict_deck(kit_deck, deck)

    gds = pathlib.Path(arguments.gds).resolve()
    if arguments.strip:
        stripped = out / ("%s.stripped.gds" % arguments.top)
        removed = strip_cells(gds, stripped, arguments.top, arguments.strip)
        print("removed %d instances of %s from %s" % (removed, arguments.strip, arguments.top))
        if removed == 0:
            return 2
        gds = stripped

    report = out / "antenna.lyrdb"
    report.unlink(missing_ok=True)
    command = ["klayout", "-b", "-r", str(deck), "-rd", "input=%s" % gds, "-rd", "topcell=%s" % arguments.top,
               "-rd", "report=%s" % report, "-rd", "threads=%d" % arguments.threads]
    with open(out / "klayout.log", "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not report.exists():
        print("antenna run failed (exit %d); see %s" % (result.returncode, out / "klayout.log"))
        return 2

    counts = read_report(report)
    print("Strict antenna check of %s in %s" % (arguments.top, arguments.gds))
    if not counts:
        print("no violations")
        return 0
    for category, count in sorted(counts.items()):
        print("%-24s %d" % (category, count))
    print("%d violations" % sum(counts.values()))
    return 1


if __name__ == "__main__":
    sys.exit(main())
