#!/usr/bin/env python3
import argparse
import fnmatch
import json
import math
import os
import re
import sys
from collections import Counter
from pathlib import Path

KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
CELL_LEF = KIT / "sg13g2_stdcell" / "lef" / "sg13g2_stdcell.lef"
TECH_LEF = KIT / "sg13g2_stdcell" / "lef" / "sg13g2_tech.lef"
SRAM_LEF = KIT / "sg13g2_sram" / "lef"

# GROUP
MIX = Counter({
    "inv_1": 2, "inv_4": 1, "nand2_1": 2, "nor2_1": 2, "a21oi_1": 1, "o21ai_1": 1, "mux2_1": 1, "xor2_1": 1,
    "dlygate4sd1_1": 2, "dlygate4sd3_1": 1, "sdfrbpq_1": 1, "antennanp": 1, "tielo": 1, "tiehi": 1,
})
SPARE = re.compile(r"spare_(\d+)_(\d+)_(\w+)$")
TIE_NET = re.compile(r"spare_(\d+)_(low|high)$")
FILLER = re.compile(r"sg13g2_(fill|decap)_")
TIE_LAYERS = {"Metal1", "Via1", "Metal2"}
REACH_UM = 100.0

# LEVELS
# Units: name, patterns, patterns left out, groups needed within REACH_UM.
LEVELS = {
    "trk_part": {
        "groups": 35,
        "cells": 630,
        "spread_um": 250.0,
        "sram_um": 10.0,
        "units": [
            ("part_regs", ["u_part_regs.*"], [], 1),
            ("loop_update", ["u_loop_update.*"], ["u_loop_update.u_*"], 1),
            ("smoother", ["u_loop_update.u_smoother.*"], [], 1),
            ("lane_capture_core", ["u_lane_capture.u_core_side_reset.*", "u_lane_capture.u_write_pointer_sync.*",
                                   "u_lane_capture.u_sample_count_sync.*", "u_lane_capture.u_running_sync.*",
                                   "u_lane_capture.read_pointer*"], [], 1),
        ],
    },
    "trk_top": {
        "groups": 25,
        "cells": 450,
        "partitions": ["u_part0", "u_part1", "u_part2", "u_part3"],
        "units": [(f"column_stage_{stage}", [f"u_column{stage}.*"], [], 1) for stage in range(4)] + [
            ("axi_regs", ["u_axi_regs.*"], [], 3),
            ("top_regs", ["u_top_regs.*"], [], 3),
            ("meas_collector", ["u_meas_collector.*"], [], 3),
            ("deskew_ctrl", ["u_deskew_ctrl.*"], [], 3),
        ],
        "reserve_units": ["axi_regs", "top_regs", "meas_collector"],
    },
}


# LEF
class Master:
    def __init__(self, name):
        self.name, self.kind, self.width, self.height, self.pins = name, "", 0.0, 0.0, {}


def read_lef(path, masters, vias):
    master, pin, via, skipped = None, None, None, None
    with open(path, errors="replace") as lines:
        for line in lines:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            key = words[0].upper()
            if skipped:
                if key == "END" and words[1:2] == [skipped]:
                    skipped = None
            elif key == "PROPERTYDEFINITIONS":
                skipped = words[0]
            elif master:
                if key == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == master.name:
                        master = None
                elif key == "PIN" and len(words) > 1:
                    pin = words[1]
                    master.pins[pin] = ["INPUT", "SIGNAL"]
                elif pin and key == "DIRECTION":
                    master.pins[pin][0] = words[1].upper()
                elif pin and key == "USE":
                    master.pins[pin][1] = words[1].upper()
                elif key == "CLASS" and pin is None:
                    master.kind = words[1].upper()
                elif key == "SIZE" and len(words) >= 4:
                    master.width, master.height = float(words[1]), float(words[3])
            elif via:
                if key == "END" and len(words) > 1 and words[1] == via:
                    via = None
                elif key == "LAYER" and len(words) > 1:
                    vias[via].add(words[1])
            elif key == "MACRO" and len(words) == 2:
                master = masters[words[1]] = Master(words[1])
            elif key == "VIA" and len(words) > 1 and words[-1] != ";":
                via = words[1]
                vias[via] = set()


# DEF
COMMENT = re.compile(r"(?m)(^|\s)#.*$")
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}


def plain(name):
    return name.replace("\\", "")


class Component:
    def __init__(self, name, master, status, x, y, orient):
        self.name, self.master, self.status, self.x, self.y, self.orient = name, master, status, x, y, orient


class Design:
    def __init__(self, path):
        self.problems, self.sections, self.counts, self.seen = [], set(), {}, Counter()
        self.name, self.scale, self.ended = None, None, False
        self.components, self.regions, self.vias, self.nets, self.routes = {}, {}, {}, {}, {}
        self._read(Path(path).read_text(errors="replace"))

    def _read(self, text):
        section = None
        for chunk in COMMENT.sub(" ", text).split(";"):
            head = chunk.lstrip()[:1]
            if section in ("SPECIALNETS", "PINS", "GROUPS", "NONDEFAULTRULES", "BLOCKAGES", "FILLS") and head == "-":
                self.seen[section] += 1
                continue
            if section == "NETS" and head == "-" and "spare_" not in chunk:
                self.seen[section] += 1
                continue
            words = chunk.split()
            while len(words) >= 2 and words[0] == "END":
                if words[1] == section:
                    section = None
                elif words[1] == "DESIGN" and section is None:
                    self.ended = True
                else:
                    self.problems.append(f"unexpected END {words[1]}")
                words = words[2:]
            if not words:
                continue
            if self.ended:
                self.problems.append(f"text after END DESIGN: {' '.join(words[:6])}")
            elif section is None:
                try:
                    section = self._statement(words)
                except (ValueError, IndexError):
                    self.problems.append(f"unparsed: {' '.join(words[:8])}")
            elif section == "PROPERTYDEFINITIONS":
                continue
            elif words[0] != "-" or len(words) < 2:
                self.problems.append(f"unparsed in {section}: {' '.join(words[:8])}")
            else:
                self.seen[section] += 1
                reader = getattr(self, "_" + section.lower(), None)
                if reader:
                    try:
                        reader(words)
                    except (ValueError, IndexError):
                        self.problems.append(f"unparsed in {section}: {' '.join(words[:8])}")
        if section:
            self.problems.append(f"section {section} has no END")
        if not self.ended:
            self.problems.append("no END DESIGN, the file is cut short")
        for name, count in self.counts.items():
            if self.seen[name] != count and name in ("COMPONENTS", "NETS", "REGIONS", "VIAS", "SPECIALNETS", "PINS"):
                self.problems.append(f"{name} declares {count} entries, {self.seen[name]} found")

    def _statement(self, words):
        if len(words) == 2 and words[0].isupper() and words[1].isdigit():
            self.sections.add(words[0])
            self.counts[words[0]] = int(words[1])
            return words[0]
        if words[0] == "PROPERTYDEFINITIONS":
            self.sections.add(words[0])
            return words[0]
        if words[0] == "UNITS":
            if words[1:3] != ["DISTANCE", "MICRONS"] or len(words) != 4:
                raise ValueError
            self.scale = float(words[3])
        elif words[0] == "DESIGN" and len(words) == 2:
            self.name = words[1]
        return None

    def _components(self, words):
        name, master, status, x, y, orient = plain(words[1]), words[2], None, 0, 0, "N"
        for at in range(3, len(words)):
            if words[at - 1] != "+":
                continue
            if words[at] in ("PLACED", "FIXED", "COVER"):
                if words[at + 1] != "(" or words[at + 4] != ")" or words[at + 5] not in ORIENTS:
                    raise ValueError
                status, x, y, orient = words[at], round(float(words[at + 2])), round(float(words[at + 3])), words[at + 5]
            elif words[at] == "UNPLACED":
                status = words[at]
        if status is None:
            raise ValueError
        self.components[name] = Component(name, master, status, x, y, orient)

    def _regions(self, words):
        boxes, kind, at = [], None, 2
        while at < len(words) and words[at] == "(":
            if words[at + 3] != ")" or words[at + 4] != "(" or words[at + 7] != ")":
                raise ValueError
            values = [round(float(words[at + step])) for step in (1, 2, 5, 6)]
            boxes.append((min(values[0], values[2]), min(values[1], values[3]), max(values[0], values[2]), max(values[1], values[3])))
            at += 8
        for at in range(at, len(words) - 1):
            if words[at] == "TYPE":
                kind = words[at + 1]
        if not boxes:
            raise ValueError
        self.regions[plain(words[1])] = (kind, boxes)

    def _vias(self, words):
        layers = set()
        for at in range(2, len(words) - 1):
            if words[at] == "LAYERS":
                layers.update(words[at + 1:at + 4])
            elif words[at] in ("RECT", "POLYGON") and words[at - 1] == "+":
                layers.add(words[at + 1])
        self.vias[words[1]] = layers

    def _nets(self, words):
        name, ends, at = plain(words[1]), [], 2
        while at < len(words) and words[at] == "(":
            end = words.index(")", at)
            if end - at < 3:
                raise ValueError
            ends.append((plain(words[at + 1]), plain(words[at + 2])))
            at = end + 1
        wires = []
        while at < len(words):
            if words[at] != "+":
                raise ValueError
            key = words[at + 1]
            if key in ("ROUTED", "FIXED", "COVER", "NOSHIELD", "SHIELD"):
                at = self._wiring(words, at + (3 if key == "SHIELD" else 2), wires)
            else:
                at += 2
                while at < len(words) and words[at] != "+":
                    at += 1
        self.nets[name] = ends
        self.routes[name] = wires

    def _wiring(self, words, at, wires):
        while True:
            layer, vias, at = words[at], [], at + 1
            while at < len(words) and words[at] not in ("+", "NEW"):
                word = words[at]
                if word == "(":
                    at = words.index(")", at) + 1
                    continue
                if word in ("MASK", "TAPERRULE", "STYLE"):
                    at += 1
                elif word not in ORIENTS and word not in ("RECT", "VIRTUAL", "TAPER", "*") and not re.fullmatch(r"-?\d+", word):
                    vias.append(word)
                at += 1
            wires.append((layer, vias))
            if at >= len(words) or words[at] == "+":
                return at
            at += 1


# GEOMETRY
def box_of(component, master, scale):
    width, height = round(master.width * scale), round(master.height * scale)
    if component.orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component.x, component.y, component.x + width, component.y + height)


def box_gap(one, two):
    dx = max(one[0] - two[2], two[0] - one[2], 0)
    dy = max(one[1] - two[3], two[1] - one[3], 0)
    return math.hypot(dx, dy)


def overlap(one, two):
    return one[0] < two[2] and two[0] < one[2] and one[1] < two[3] and two[1] < one[3]


def in_unit(name, patterns, excluded):
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns) and \
        not any(fnmatch.fnmatchcase(name, pattern) for pattern in excluded)


def listed(items, limit=8):
    shown = [f"      {item}" for item in items[:limit]]
    if len(items) > limit:
        shown.append(f"      and {len(items) - limit} more")
    return shown


# CHECKS
class Report:
    def __init__(self):
        self.lines, self.rules, self.failed = [], [], 0

    def rule(self, name, good, detail, reasons=()):
        self.rules.append(f"{'PASS' if good else 'FAIL'}  {name}: {detail}")
        if not good:
            self.failed += 1
            self.rules += listed(list(reasons))

    def text(self):
        verdict = "PASS" if self.failed == 0 else f"FAIL ({self.failed} rules)"
        return "\n".join(self.lines + [""] + self.rules + [f"spare groups: {verdict}"]) + "\n"


class Group:
    def __init__(self, number):
        self.number, self.cells, self.boxes = number, [], []
        self.name = f"spare_{number}"

    def centre(self):
        if not self.boxes:
            return (math.nan, math.nan)
        return ((min(box[0] for box in self.boxes) + max(box[2] for box in self.boxes)) / 2,
                (min(box[1] for box in self.boxes) + max(box[3] for box in self.boxes)) / 2)


class Check:
    def __init__(self, level, design, masters, vias, report):
        self.level, self.target, self.design, self.masters, self.report = level, LEVELS[level], design, masters, report
        self.scale = design.scale or 1000.0
        self.vias = dict(vias)
        self.vias.update(design.vias)
        self.groups, self.strays, self.level_cells = {}, [], []
        for component in design.components.values():
            found = SPARE.match(component.name)
            if found:
                group = self.groups.setdefault(found[1], Group(found[1]))
                group.cells.append((int(found[2]), found[3], component))
                master = masters.get(component.master)
                if master and component.status != "UNPLACED":
                    group.boxes.append(box_of(component, master, self.scale))
            elif component.name.startswith("spare_"):
                self.strays.append(component.name)
            elif not FILLER.match(component.master):
                self.level_cells.append(component)
        self.groups = dict(sorted(self.groups.items(), key=lambda item: int(item[0])))
        self.pin_net = {}
        for net, ends in design.nets.items():
            for end in ends:
                self.pin_net[end] = net
        self.units = {}
        for name, patterns, excluded, _ in self.target["units"]:
            self.units[name] = [(component.x, component.y) for component in self.level_cells
                                if component.status != "UNPLACED" and component.master.startswith("sg13g2_")
                                and in_unit(component.name, patterns, excluded)]
        self.reach = {group.number: {name: self.distance(group, cells) for name, cells in self.units.items()}
                      for group in self.groups.values()}

    def um(self, value):
        return value / self.scale

    def distance(self, group, cells):
        x, y = group.centre()
        if not cells or math.isnan(x):
            return math.inf
        return self.um(math.sqrt(min((cx - x) ** 2 + (cy - y) ** 2 for cx, cy in cells)))

    def table(self):
        names = list(self.units)
        header = f"{'group':<10}{'x um':>10}{'y um':>10}{'rows':>6}{'cells':>7}" + "".join(f"{name:>19}" for name in names)
        lines = [f"spare groups of {self.level}: distance in um from each group's centre to the nearest cell of a unit", header]
        for group in self.groups.values():
            x, y = group.centre()
            rows = len({box[1] for box in group.boxes})
            distances = "".join(f"{self.reach[group.number][name]:>19.1f}" for name in names)
            lines.append(f"{group.name:<10}{self.um(x):>10.2f}{self.um(y):>10.2f}{rows:>6}{len(group.cells):>7}{distances}")
        if not self.groups:
            lines.append("(no spare groups)")
        return lines

    # COUNT AND GROUPS
    def count(self):
        cells = sum(len(group.cells) for group in self.groups.values())
        share = cells / len(self.level_cells) if self.level_cells else 0.0
        good = share >= 0.01 and cells <= self.target["cells"] and len(self.groups) <= self.target["groups"]
        reasons = []
        if share < 0.01:
            reasons.append(f"{cells} spare cells are less than 1% of the level's {len(self.level_cells)} cells")
        if cells > self.target["cells"] or len(self.groups) > self.target["groups"]:
            reasons.append(f"{len(self.groups)} groups of {cells} cells are more than the plan's {self.target['groups']} groups of {self.target['cells']}")
        self.report.rule("count", good, f"{cells} spare cells in {len(self.groups)} groups, {100 * share:.2f}% of {len(self.level_cells)} cells "
                         f"(at least 1%, at most {self.target['groups']} groups of {self.target['cells']} cells)", reasons)

    def mix(self):
        reasons = [f"{name} is not named spare_NN_MM_<cell>" for name in sorted(self.strays)]
        for group in self.groups.values():
            kinds = Counter()
            numbers = Counter(number for number, _, _ in group.cells)
            for number, kind, component in group.cells:
                if component.master != f"sg13g2_{kind}":
                    reasons.append(f"{component.name} is a {component.master}")
                kinds[component.master.removeprefix("sg13g2_")] += 1
            if kinds != MIX:
                missing, extra = MIX - kinds, kinds - MIX
                reasons.append(f"{group.name} holds {len(group.cells)} cells" +
                               (f", lacks {', '.join(f'{count} {kind}' for kind, count in sorted(missing.items()))}" if missing else "") +
                               (f", has {', '.join(f'{count} {kind}' for kind, count in sorted(extra.items()))} too many" if extra else ""))
            twice = sorted(number for number, count in numbers.items() if count > 1)
            if twice:
                reasons.append(f"{group.name} uses cell numbers {twice} twice")
        complete = sum(1 for group in self.groups.values() if Counter(c.master.removeprefix("sg13g2_") for _, _, c in group.cells) == MIX)
        self.report.rule("mix", bool(self.groups) and not reasons,
                         f"{complete} of {len(self.groups)} groups hold exactly the {sum(MIX.values())}-cell mix", reasons or ["no spare groups"])

    def rows(self):
        reasons, bad = [], set()
        for group in self.groups.values():
            unknown = [c.name for _, _, c in group.cells if c.master not in self.masters]
            unplaced = [c.name for _, _, c in group.cells if c.status == "UNPLACED"]
            if unknown or unplaced:
                reasons += [f"{name}: no LEF for its master" for name in unknown] + [f"{name} is not placed" for name in unplaced]
                bad.add(group.name)
                continue
            heights = {box[3] - box[1] for box in group.boxes}
            rows = sorted({box[1] for box in group.boxes})
            if len(heights) != 1 or len(rows) > 2 or (len(rows) == 2 and rows[1] - rows[0] != next(iter(heights))):
                reasons.append(f"{group.name} lies on rows at {', '.join(f'{self.um(row):.2f}' for row in rows)} um, not one row or two adjacent rows")
                bad.add(group.name)
                continue
            for row in rows:
                boxes = sorted(box for box in group.boxes if box[1] == row)
                for left, right in zip(boxes, boxes[1:]):
                    if left[2] != right[0]:
                        reasons.append(f"{group.name} has a gap of {self.um(right[0] - left[2]):.2f} um at x {self.um(left[2]):.2f} um on row {self.um(row):.2f} um")
                        bad.add(group.name)
                        break
        self.report.rule("rows", bool(self.groups) and not reasons,
                         f"{len(self.groups) - len(bad)} of {len(self.groups)} groups on one or two adjacent rows of abutting cells",
                         reasons or ["no spare groups"])

    # TIES
    def pins_of(self, component, direction):
        master = self.masters.get(component.master)
        if master is None:
            return None
        return [pin for pin, (way, use) in master.pins.items() if way == direction and use not in ("POWER", "GROUND")]

    def inputs(self):
        reasons, total, loose = [], 0, 0
        for group in self.groups.values():
            low = f"{group.name}_low"
            for _, kind, component in group.cells:
                pins = self.pins_of(component, "INPUT")
                if pins is None:
                    reasons.append(f"{component.name}: no LEF for {component.master}")
                    continue
                for pin in pins:
                    total += 1
                    net = self.pin_net.get((component.name, pin))
                    if net != low:
                        loose += 1
                        reasons.append(f"{component.name} {pin} is {'on ' + net if net else 'unconnected'}, not on {low}")
            tielo = [c.name for _, kind, c in group.cells if kind == "tielo"]
            if not any((name, "L_LO") in self.design.nets.get(low, []) for name in tielo):
                reasons.append(f"{low} is not driven by the group's tielo L_LO")
        self.report.rule("inputs", bool(self.groups) and not reasons,
                         f"{total - loose} of {total} spare input pins on their group's low tie net", reasons or ["no spare groups"])

    def outputs(self):
        reasons, total = [], 0
        for group in self.groups.values():
            for _, kind, component in group.cells:
                pins = self.pins_of(component, "OUTPUT") or []
                for pin in pins:
                    if kind == "tielo" and pin == "L_LO":
                        continue
                    total += 1
                    net = self.pin_net.get((component.name, pin))
                    loads = [end for end in self.design.nets.get(net, []) if end != (component.name, pin)] if net else []
                    if loads:
                        reasons.append(f"{component.name} {pin} drives {net}: {' '.join('/'.join(end) for end in loads[:3])}")
        self.report.rule("outputs", bool(self.groups) and not reasons, f"{total - len(reasons)} of {total} spare outputs without a load",
                         reasons or ["no spare groups"])

    def tie_nets(self):
        names = sorted(name for name in self.design.nets if TIE_NET.match(name))
        missing = [f"{group.name}_low" for group in self.groups.values() if f"{group.name}_low" not in self.design.nets]
        return names, missing

    def tie_pins(self):
        names, missing = self.tie_nets()
        reasons = [f"{name} is missing" for name in missing]
        for name in names:
            number = TIE_NET.match(name)[1]
            outside = [end for end in self.design.nets[name] if not (SPARE.match(end[0]) and SPARE.match(end[0])[1] == number)]
            if outside:
                reasons.append(f"{name} holds {len(outside)} pins outside its group: {' '.join('/'.join(end) for end in outside[:3])}")
        self.report.rule("tie_pins", bool(names) and not reasons, f"{len(names)} tie nets, {len(reasons)} with pins outside their group",
                         reasons or ["no tie nets"])

    def tie_layers(self):
        names, missing = self.tie_nets()
        reasons = [f"{name} is missing" for name in missing]
        for name in names:
            wires = self.design.routes.get(name, [])
            if len(self.design.nets[name]) > 1 and not wires:
                reasons.append(f"{name} joins {len(self.design.nets[name])} pins and is not routed")
            used = set()
            for layer, vias in wires:
                used.add(layer)
                for via in vias:
                    if via not in self.vias:
                        reasons.append(f"{name} uses via {via}, which no LEF or VIAS section defines")
                    used |= self.vias.get(via, set())
            if used - TIE_LAYERS:
                reasons.append(f"{name} is routed on {', '.join(sorted(used - TIE_LAYERS))}")
        self.report.rule("tie_layers", bool(names) and not reasons, f"{len(names)} tie nets routed on Metal1, Via1 and Metal2 only" if not reasons
                         else f"{len(reasons)} tie net faults", reasons or ["no tie nets"])

    # PARTITION
    def fence(self):
        if "REGIONS" not in self.design.sections:
            self.report.rule("fence", False, "the DEF has no REGIONS section")
            return
        fences = [(name, box) for name, (kind, boxes) in self.design.regions.items() if kind != "GUIDE" for box in boxes]
        reasons = [f"{group.name} lies in {name}" for group in self.groups.values() for name, box in fences
                   if any(overlap(cell, box) for cell in group.boxes)]
        inside = {reason.split()[0] for reason in reasons}
        self.report.rule("fence", bool(self.groups) and not reasons, f"{len(fences)} fence boxes, {len(inside)} of {len(self.groups)} groups in one",
                         reasons or ["no spare groups"])

    def sram(self):
        macros = [component for component in self.design.components.values() if component.master.startswith("RM_")]
        reasons, closest = [], math.inf
        for macro in macros:
            master = self.masters.get(macro.master)
            if master is None:
                reasons.append(f"{macro.name}: no LEF for {macro.master}")
                continue
            box = box_of(macro, master, self.scale)
            for group in self.groups.values():
                gap = self.um(min((box_gap(cell, box) for cell in group.boxes), default=math.inf))
                closest = min(closest, gap)
                if gap < self.target["sram_um"]:
                    reasons.append(f"{group.name} is {gap:.2f} um from {macro.name}")
        self.report.rule("sram", bool(self.groups) and not reasons,
                         f"{len(macros)} SRAMs, nearest group {closest:.2f} um away (at least {self.target['sram_um']:g} um)", reasons or ["no spare groups"])

    def spread(self):
        centres = [group.centre() for group in self.groups.values() if group.boxes]
        limit = self.target["spread_um"] * self.scale
        far, worst, count = [], (0.0, None), 0
        for component in self.level_cells:
            master = self.masters.get(component.master)
            if component.status == "UNPLACED" or not component.master.startswith("sg13g2_") or (master and master.kind == "BLOCK"):
                continue
            count += 1
            nearest = min((math.hypot(component.x - x, component.y - y) for x, y in centres), default=math.inf)
            if nearest > limit:
                far.append(component.name)
            if nearest > worst[0]:
                worst = (nearest, component.name)
        detail = f"{count - len(far)} of {count} standard cells within {self.target['spread_um']:g} um of a group's centre, farthest {worst[1]} at {self.um(worst[0]):.1f} um"
        self.report.rule("spread", bool(centres) and count > 0 and not far, detail, far or ["no groups or no standard cells"])

    # TOP
    def edge(self):
        boxes, reasons = [], []
        for name in self.target["partitions"]:
            component = self.design.components.get(name)
            master = self.masters.get(component.master) if component else None
            if component is None or component.status == "UNPLACED":
                reasons.append(f"{name} is not placed")
            elif master is None:
                reasons.append(f"{name}: no LEF for {component.master} (give it with --lef)")
            else:
                boxes.append(box_of(component, master, self.scale))
        if reasons:
            self.report.rule("edge", False, "the partitions' edges are unknown", reasons)
            return
        east, north = max(box[2] for box in boxes), max(box[3] for box in boxes)
        for group in self.groups.values():
            x, y = group.centre()
            if not (x > east or y > north):
                reasons.append(f"{group.name} at {self.um(x):.2f} {self.um(y):.2f} um is neither east of x {self.um(east):.2f} nor north of y {self.um(north):.2f} um")
        self.report.rule("edge", bool(self.groups) and not reasons,
                         f"{len(self.groups) - len(reasons)} of {len(self.groups)} groups in the east column (x > {self.um(east):.2f} um) "
                         f"or the north strip (y > {self.um(north):.2f} um)", reasons or ["no spare groups"])

    def reserve(self, path):
        try:
            patch = json.loads(Path(path).read_text())
            if not isinstance(patch, dict) or not all(type(count) is int and count >= 0 for count in patch.values()):
                raise ValueError("not an object of cell kinds and counts")
        except (OSError, ValueError) as error:
            self.report.rule("reserve", False, f"cannot read {path}: {error}")
            return
        if self.level != "trk_top":
            self.report.rule("reserve", False, f"the patch reserve applies to the top alone, not {self.level}")
            return
        near = [group for group in self.groups.values()
                if any(self.reach[group.number][unit] <= REACH_UM for unit in self.target["reserve_units"])]
        held = Counter(component.master.removeprefix("sg13g2_") for group in near for _, _, component in group.cells)
        reasons = [f"{kind}: {held[kind.removeprefix('sg13g2_')]} held, {2 * count} needed"
                   for kind, count in sorted(patch.items()) if held[kind.removeprefix("sg13g2_")] < 2 * count]
        figures = ", ".join(f"{kind} {held[kind.removeprefix('sg13g2_')]}/{2 * count}" for kind, count in sorted(patch.items()))
        self.report.rule("reserve", not reasons, f"{len(near)} groups within {REACH_UM:g} um of {', '.join(self.target['reserve_units'])} hold {figures or 'no patch cells'} "
                         "(held/twice the patch)", reasons)

    # REACH
    def unit_reach(self):
        for name, _, _, needed in self.target["units"]:
            if not self.units[name]:
                self.report.rule(f"reach/{name}", False, "no placed cell of the unit")
                continue
            near = sorted((self.reach[number][name], self.groups[number].name) for number in self.groups)
            inside = [group for distance, group in near if distance <= REACH_UM]
            nearest = f"nearest {near[0][1]} at {near[0][0]:.1f} um" if near else "no groups"
            self.report.rule(f"reach/{name}", len(inside) >= needed,
                             f"{len(inside)} groups within {REACH_UM:g} um of its {len(self.units[name])} cells, {needed} needed; {nearest}")


# RUN
def read_inputs(args, report):
    problems, masters, vias = [], {}, {}
    for path in [*args.cell_lef, args.tech_lef, *args.lef]:
        try:
            read_lef(path, masters, vias)
        except (OSError, ValueError, IndexError) as error:
            problems.append(f"cannot read {path}: {error}")
    try:
        design = Design(args.def_file)
    except OSError as error:
        report.rule("input", False, f"cannot read {args.def_file}: {error.strerror}")
        return None, masters, vias
    for master in sorted({component.master for component in design.components.values() if component.master.startswith("RM_")}):
        if master not in masters:
            try:
                read_lef(SRAM_LEF / f"{master}.lef", masters, vias)
            except OSError:
                problems.append(f"no LEF for the SRAM {master}")
    problems += design.problems
    for section in ["COMPONENTS", "NETS"] + (["REGIONS"] if args.level == "trk_part" else []):
        if section not in design.sections:
            problems.append(f"no {section} section")
    if design.scale is None:
        problems.append("no UNITS DISTANCE MICRONS")
    if design.name != args.level:
        problems.append(f"the DEF holds design {design.name}, not {args.level}")
    unknown = sorted({component.master for component in design.components.values() if component.master not in masters})
    if unknown:
        problems.append(f"no LEF for {len(unknown)} masters: {', '.join(unknown[:5])}")
    report.rule("input", not problems, f"{args.def_file}: design {design.name}, {len(design.components)} components, {design.seen['NETS']} nets", problems)
    if "COMPONENTS" not in design.sections or "NETS" not in design.sections:
        return None, masters, vias
    return design, masters, vias


def main():
    parser = argparse.ArgumentParser(description="Checks the spare groups of a routed level against the plan.")
    parser.add_argument("level", choices=sorted(LEVELS))
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF of the level")
    parser.add_argument("--lef", action="append", default=[], help="LEF of a macro in the level (the partition's, for the top)")
    parser.add_argument("--cell-lef", action="append", help=f"standard-cell LEF (default {CELL_LEF})")
    parser.add_argument("--tech-lef", default=str(TECH_LEF), help="technology LEF, for the vias")
    parser.add_argument("--patch", help="JSON object of cell kinds and the counts that the revision B patch needs")
    parser.add_argument("--out", help="also write the report to this file")
    args = parser.parse_args()
    args.cell_lef = args.cell_lef or [str(CELL_LEF)]

    report = Report()
    design, masters, vias = read_inputs(args, report)
    checks = ["count", "mix", "rows", "inputs", "outputs", "tie_pins", "tie_layers"]
    checks += ["fence", "sram", "spread", "reach"] if args.level == "trk_part" else ["edge", "reach"]
    if design is None:
        for name in checks + (["reserve"] if args.patch else []):
            report.rule(name, False, "not checked, the DEF could not be read")
    else:
        check = Check(args.level, design, masters, vias, report)
        report.lines = check.table()
        for name in checks:
            check.unit_reach() if name == "reach" else getattr(check, name)()
        if args.patch:
            check.reserve(args.patch)

    text = report.text()
    sys.stdout.write(text)
    if args.out:
        Path(args.out).write_text(text)
    return 0 if report.failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
