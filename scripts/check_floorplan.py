#!/usr/bin/env python3
import argparse
import math
import os
import re
import sys
from pathlib import Path

KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
KIT_LEFS = [KIT / "sg13g2_stdcell" / "lef" / "sg13g2_tech.lef", KIT / "sg13g2_stdcell" / "lef" / "sg13g2_stdcell.lef"]
SRAM_LEF = KIT / "sg13g2_sram" / "lef"
LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
SCAN_FLOP = "sg13g2_sdfrbpq_1"
PHYSICAL = re.compile(r"sg13g2_(fill|decap|antenna)")

# TARGETS
PARTITION = {
    "utilization": 0.52,
    "aspect": 2.0,
    "macros": {
        "RM_IHPSG13_2P_256x32_c2_bm_bist": ("north", "west", "N"),
        "RM_IHPSG13_1P_256x64_c2_bm_bist": ("south", "west of centre", "FS"),
        "RM_IHPSG13_1P_512x32_c2_bm_bist": ("north", "east", "N"),
    },
    "lane_pins": ["lane_clk", "lane_data", "lane_rst_n"],
    "lane_reach_um": 100.0,
    "clock_pin": "core_clk",
    "chains": {0: "core_clk", 1: "core_clk", 2: "core_clk", 3: "core_clk", 4: "lane_clk"},
    "signal_layers": ("Metal1", "Metal5"),
    "supply_layer": "TopMetal1",
}
TOP = {
    "partitions": ["u_part0", "u_part1", "u_part2", "u_part3"],
    "partition_west_um": 20.0,
    "channel_um": 37.8,
    "channel_limit_um": 60.0,
    "macros": {
        "RM_IHPSG13_1P_64x64_c2_bm_bist": ("north", None, "N"),
        "RM_IHPSG13_1P_256x64_c2_bm_bist": ("north", None, "N"),
    },
    "sides": {
        "north": [r"s_axi_\w+", r"axi_clk", r"axi_rst_n"],
        "east": [r"aid_\w+", r"meas_\w+", r"core_clk", r"core_rst_n"],
        "south": [r"scan_en", r"test_mode", r"scan_in", r"scan_out"],
        "west": [r"lane_\w+"],
    },
    "clock_pin": "core_clk",
    "chains": {20: "core_clk", 21: "core_clk", 22: "axi_clk"},
    "passed_chains": {5 * part + chain: (f"u_part{part}", chain) for part in range(4) for chain in range(5)},
    "signal_layers": ("Metal1", "TopMetal1"),
    "supply_layer": None,
}


# LEF
class Master:
    def __init__(self, name):
        self.name, self.width, self.height, self.kind, self.pins = name, 0.0, 0.0, "CORE", {}


def read_lefs(paths):
    masters, sites = {}, {}
    for path in paths:
        master, pin, site = None, None, None
        for line in Path(path).read_text(errors="replace").splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "SITE" and len(words) == 2:
                site = words[1]
            elif words[0] == "SIZE" and site:
                sites[site] = (float(words[1]), float(words[3]))
                site = None
            elif words[0] == "MACRO":
                master = masters.setdefault(words[1], Master(words[1]))
            elif master is None:
                continue
            elif words[0] == "END" and len(words) > 1 and words[1] == master.name:
                master = None
            elif words[0] == "SIZE":
                master.width, master.height = float(words[1]), float(words[3])
            elif words[0] == "CLASS" and pin is None:
                master.kind = words[1]
            elif words[0] == "PIN":
                pin = words[1]
                master.pins[pin] = "INPUT"
            elif words[0] == "DIRECTION" and pin:
                master.pins[pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return masters, sites


# DEF
def tokens(text):
    text = re.sub(r"#[^\n]*", " ", text)
    return re.findall(r"\(|\)|;|[^\s();]+", text)


def plain(name):
    return name.replace("\\", "")


class Component:
    def __init__(self, name, master):
        self.name, self.master, self.status, self.x, self.y, self.orient = name, master, "UNPLACED", 0.0, 0.0, "N"


class Pin:
    def __init__(self, name):
        self.name, self.net, self.use, self.layer, self.x, self.y, self.placed = name, name, "SIGNAL", None, 0.0, 0.0, False


class Design:
    def __init__(self, path):
        self.scale, self.die, self.rows = 1000.0, None, []
        self.components, self.pins, self.nets = {}, {}, {}
        self._read(tokens(Path(path).read_text(errors="replace")))

    def _read(self, words):
        section, at = None, 0
        while at < len(words):
            word = words[at]
            if word == "END" and at + 1 < len(words) and words[at + 1] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
                section, at = None, at + 2
            elif word in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS") and section is None and words[at + 2] == ";":
                section, at = word, at + 3
            elif word == "UNITS" and section is None:
                self.scale, at = float(words[at + 3]), at + 5
            elif word == "DIEAREA" and section is None:
                end = words.index(";", at)
                numbers = [float(value) / self.scale for value in words[at + 1:end] if value not in "()"]
                self.die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
                at = end + 1
            elif word == "ROW" and section is None:
                end = words.index(";", at)
                self.rows.append(words[at + 1:end])
                at = end + 1
            elif word == "-" and section:
                end = words.index(";", at)
                if section != "SPECIALNETS":
                    getattr(self, "_" + section.lower())(words[at + 1:end])
                at = end + 1
            else:
                at += 1

    def _components(self, words):
        component = Component(plain(words[0]), words[1])
        for at, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER", "FIRM") and words[at + 1] == "(":
                component.status = word
                component.x, component.y = float(words[at + 2]) / self.scale, float(words[at + 3]) / self.scale
                component.orient = words[at + 5]
        self.components[component.name] = component

    def _pins(self, words):
        pin = Pin(plain(words[0]))
        for at, word in enumerate(words):
            if word == "NET":
                pin.net = plain(words[at + 1])
            elif word == "USE":
                pin.use = words[at + 1]
            elif word == "LAYER":
                pin.layer = words[at + 1]
            elif word in ("PLACED", "FIXED", "COVER") and words[at + 1] == "(":
                pin.placed = True
                pin.x, pin.y = float(words[at + 2]) / self.scale, float(words[at + 3]) / self.scale
        self.pins[pin.name] = pin

    def _nets(self, words):
        name, ends, at = plain(words[0]), [], 1
        while at + 3 < len(words) and words[at] == "(":
            ends.append((plain(words[at + 1]), plain(words[at + 2])))
            at += 4
        self.nets[name] = ends

    def row_box(self, row, sites):
        width, height = sites.get(row[1], (0.0, 0.0))
        x, y = float(row[2]) / self.scale, float(row[3]) / self.scale
        count = int(row[row.index("DO") + 1])
        return (x, y, x + count * width, y + height)

    def core(self, sites):
        boxes = [self.row_box(row, sites) for row in self.rows]
        if not boxes:
            return None
        return (min(box[0] for box in boxes), min(box[1] for box in boxes), max(box[2] for box in boxes), max(box[3] for box in boxes))


# GEOMETRY
def box_of(component, master):
    width, height = (master.height, master.width) if component.orient in ("E", "W", "FE", "FW") else (master.width, master.height)
    return (component.x, component.y, component.x + width, component.y + height)


def overlap(one, two):
    return one[0] < two[2] and two[0] < one[2] and one[1] < two[3] and two[1] < one[3]


def grown(box, by):
    return (box[0] - by, box[1] - by, box[2] + by, box[3] + by)


def side_of(pin, die, slack=0.5):
    x0, y0, x1, y1 = die
    if abs(pin.x - x0) <= slack:
        return "west"
    if abs(pin.x - x1) <= slack:
        return "east"
    if abs(pin.y - y1) <= slack:
        return "north"
    if abs(pin.y - y0) <= slack:
        return "south"
    return "inside"


def bus_index(name):
    found = re.fullmatch(r"(.*)\[(\d+)\]", name)
    return (found[1], int(found[2])) if found else (name, None)


# SETTINGS
def read_settings(paths):
    values, text = {}, ""
    for path in paths:
        body = Path(path).read_text(errors="replace")
        text += body + "\n"
        for name, value in re.findall(r"^\s*set\s+(\w+)\s+(.+?)\s*$", body, re.M):
            values.setdefault(name, value.strip())
    layers = []
    for word in re.findall(r"set_routing_layers\b[^\n]*-signal\s+(\S+)", text):
        word = re.sub(r"\$\{?(\w+)\}?", lambda found: values.get(found[1], found[0]), word)
        if re.fullmatch(r"\w+-\w+", word):
            layers.append(tuple(word.split("-")))
    return values, layers


def tcl_list(value):
    return re.findall(r"\{([^{}]*)\}|(\S+)", value.strip().removeprefix("{").removesuffix("}"))


# CHECKS
class Report:
    def __init__(self):
        self.passed, self.failed = 0, 0

    def item(self, name, good, detail):
        print(f"{'PASS' if good else 'FAIL'}  {name}: {detail}")
        if good:
            self.passed += 1
        else:
            self.failed += 1


class Netlist:
    """Connectivity of the placed design, for clocks and scan chains."""

    def __init__(self, design, masters, directions):
        self.design, self.masters, self.directions = design, masters, directions
        self.pins_of = {}
        self.net_of_port = {pin.name: pin.net for pin in design.pins.values()}
        for net, ends in design.nets.items():
            for instance, pin in ends:
                self.pins_of.setdefault(instance, {})[pin] = net

    def master(self, instance):
        component = self.design.components.get(instance)
        return self.masters.get(component.master) if component else None

    def direction(self, instance, pin):
        master = self.master(instance)
        return master.pins.get(pin, "INPUT") if master else "INPUT"

    def driver(self, net):
        for instance, pin in self.design.nets.get(net, []):
            if instance == "PIN":
                if self.directions.get(pin) == "INPUT":
                    return instance, pin
            elif self.direction(instance, pin) == "OUTPUT":
                return instance, pin
        return None

    def loads(self, net):
        return [(instance, pin) for instance, pin in self.design.nets.get(net, [])
                if instance != "PIN" and self.direction(instance, pin) == "INPUT"]

    def ports_on(self, net):
        return [pin for instance, pin in self.design.nets.get(net, []) if instance == "PIN"]

    def is_repeater(self, instance):
        master = self.master(instance)
        if master is None:
            return False
        inputs = [pin for pin, way in master.pins.items() if way == "INPUT"]
        return len(inputs) == 1 and re.match(r"sg13g2_(buf|inv|dly|clkbuf|clkinv)", master.name) is not None

    def clock_port(self, net):
        for _ in range(64):
            ports = [name for name in self.ports_on(net) if self.directions.get(name) == "INPUT"]
            if ports:
                return ports[0]
            found = self.driver(net)
            if found is None or found[0] == "PIN":
                return found[1] if found else None
            instance = found[0]
            pins = self.pins_of.get(instance, {})
            if "CLK" in pins:
                net = pins["CLK"]
            elif self.is_repeater(instance):
                master = self.master(instance)
                net = pins[next(pin for pin, way in master.pins.items() if way == "INPUT")]
            else:
                return None
        return None

    def next_hops(self, net):
        """Scan inputs, block pins and ports that a net reaches, through repeaters."""
        found, queue, seen = [], [net], set()
        while queue:
            net = queue.pop()
            if net in seen:
                continue
            seen.add(net)
            for port in self.ports_on(net):
                if self.directions.get(port) == "OUTPUT" and port.startswith("scan_out"):
                    found.append(("PIN", port))
            for instance, pin in self.loads(net):
                master = self.master(instance)
                if master and master.name == SCAN_FLOP and pin == "SCD":
                    found.append((instance, pin))
                elif self.is_repeater(instance):
                    queue += [other for other_pin, other in self.pins_of.get(instance, {}).items()
                              if self.direction(instance, other_pin) == "OUTPUT"]
                elif master and master.kind == "BLOCK" and pin.startswith("scan_in"):
                    found.append((instance, pin))
        return found

    def trace(self, start_net, limit=100000):
        """The scan flops from a net to the port or block pin that ends the chain."""
        flops, net = [], start_net
        while len(flops) < limit:
            hops = self.next_hops(net)
            flop_hops = [hop for hop in hops if hop[1] == "SCD"]
            ends = [hop for hop in hops if hop[1] != "SCD"]
            if len(flop_hops) + len(ends) != 1:
                return flops, None, f"{len(hops)} scan loads after {flops[-1] if flops else 'the chain input'}"
            if ends:
                return flops, ends[0], None
            instance = flop_hops[0][0]
            if instance in flops:
                return flops, None, f"a loop at {instance}"
            flops.append(instance)
            net = self.pins_of.get(instance, {}).get("Q")
            if net is None:
                return flops, None, f"{instance} has no Q net"
        return flops, None, "no end"


def check_outline(report, design, sites, target, settings):
    core = design.core(sites)
    if core is None:
        report.item("outline", False, "the DEF has no rows")
        return None
    width, height = core[2] - core[0], core[3] - core[1]
    ratio = width / height
    report.item("outline/aspect", abs(ratio - target["aspect"]) <= 0.02 * target["aspect"] and width > height,
                f"core {width:.1f} x {height:.1f} um, {ratio:.3f}:1 west to east (plan: {target['aspect']:g}:1, long side west to east)")
    stated = settings.get("aspect_ratio")
    report.item("outline/aspect_setting", stated is not None and abs(float(stated) - target["aspect"]) < 1e-6,
                f"aspect_ratio is {stated} in the flow settings")
    return core


def check_utilization(report, start, masters, core, target, settings):
    area, missing = 0.0, set()
    for component in start.components.values():
        master = masters.get(component.master)
        if master is None:
            missing.add(component.master)
        elif not PHYSICAL.match(master.name) and master.kind in ("CORE", "BLOCK"):
            area += master.width * master.height
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    if missing:
        report.item("utilization", False, f"no LEF for {', '.join(sorted(missing)[:5])}")
        return
    flops = [component for component in start.components.values() if component.master.startswith("sg13g2_dfrbpq")]
    share = area / core_area
    report.item("utilization/start", abs(share - target["utilization"]) <= 0.01 and not flops,
                f"{100 * share:.1f}% of the core at the floorplan ({len(flops)} flops not yet scan flops; plan: {100 * target['utilization']:g}% after the swap)")
    stated = settings.get("utilization")
    report.item("utilization/setting", stated is not None and abs(float(stated) - target["utilization"]) < 1e-6,
                f"utilization is {stated} in the flow settings")


def check_macros(report, design, masters, sites, core, target, settings):
    slack = 2 * sites["CoreSite"][1]
    halo = float(settings.get("macro_halo", 0) or 0)
    report.item("macros/halo_setting", halo > 0, f"macro_halo is {halo:g} um in the flow settings")
    cells = [(component, masters[component.master]) for component in design.components.values()
             if component.master in masters and masters[component.master].kind == "CORE" and not PHYSICAL.match(component.master)]
    centre_x = (core[0] + core[2]) / 2
    for name, (edge, end, orient) in target["macros"].items():
        found = [component for component in design.components.values() if component.master == name]
        if len(found) != 1:
            report.item(f"macros/{name}", False, f"{len(found)} instances (plan: one)")
            continue
        macro, master = found[0], masters[name]
        box = box_of(macro, master)
        problems = []
        if macro.status not in ("FIXED", "FIRM"):
            problems.append(f"status {macro.status}")
        if macro.orient != orient:
            problems.append(f"orientation {macro.orient} (plan: {orient})")
        gap = {"north": core[3] - box[3], "south": box[1] - core[1]}[edge]
        if not -0.01 <= gap <= slack:
            problems.append(f"{gap:.2f} um from the {edge} edge")
        if end == "west" and box[0] - core[0] > slack:
            problems.append(f"{box[0] - core[0]:.2f} um from the west end")
        if end == "east" and core[2] - box[2] > slack:
            problems.append(f"{core[2] - box[2]:.2f} um from the east end")
        if end == "west of centre" and (box[0] + box[2]) / 2 >= centre_x:
            problems.append("centre east of the core's centre")
        report.item(f"macros/{macro.name}", not problems,
                    "; ".join(problems) or f"{name} {orient} on the {edge} edge" + (f", {end}" if end else ""))
        if halo > 0:
            keep_out = grown(box, halo - 0.01)
            rows = [row for row in design.rows if overlap(keep_out, design.row_box(row, sites))]
            inside = [component.name for component, cell in cells if component.status != "UNPLACED" and overlap(keep_out, box_of(component, cell))]
            report.item(f"halo/{macro.name}", not rows and not inside,
                        f"{len(rows)} rows and {len(inside)} cells within {halo:g} um" + (f", such as {inside[0]}" if inside else ""))


def check_partition_pins(report, design, netlist, core, target, settings):
    die = design.die
    signal = [pin for pin in design.pins.values() if pin.use not in ("POWER", "GROUND")]
    unplaced = [pin.name for pin in signal if not pin.placed]
    report.item("pins/placed", not unplaced, f"{len(unplaced)} of {len(signal)} signal pins unplaced" + (f", such as {unplaced[0]}" if unplaced else ""))
    lane = [pin for pin in signal if bus_index(pin.name)[0] in target["lane_pins"]]
    wrong = [pin.name for pin in lane if side_of(pin, die) != "west"]
    order = [target["lane_pins"].index(bus_index(pin.name)[0]) for pin in sorted(lane, key=lambda pin: -pin.y)]
    middle = (core[1] + core[3]) / 2
    centre = sum(pin.y for pin in lane) / len(lane) if lane else 0.0
    report.item("pins/lane", len(lane) == 6 and not wrong and order == sorted(order) and abs(centre - middle) <= 0.05 * (core[3] - core[1]),
                f"{len(lane)} lane pins, {len(wrong)} off the west edge, north to south {'clock, data, reset' if order == sorted(order) else 'out of order'}, "
                f"centred {centre - middle:+.1f} um from the middle")
    stated = [bus_index(name)[0] for name in tcl_words(settings.get("lane_pins", ""))]
    report.item("pins/lane_setting", stated == sorted(stated, key=target["lane_pins"].index) and set(stated) == set(target["lane_pins"]),
                f"lane_pins is {settings.get('lane_pins')} in the flow settings")
    others = [pin for pin in signal if pin not in lane]
    stray = [pin.name for pin in others if side_of(pin, die) != "east"]
    report.item("pins/east", not stray, f"{len(others) - len(stray)} of {len(others)} other pins on the east edge" + (f"; {stray[0]} is not" if stray else ""))
    clock = design.pins.get(target["clock_pin"])
    off = abs(clock.y - (die[1] + die[3]) / 2) if clock else math.inf
    report.item("pins/clock", clock is not None and side_of(clock, die) == "east" and off <= 0.01 * (die[3] - die[1]),
                f"{target['clock_pin']} {off:.1f} um from the centre of the east edge")
    reach_pins = [pin for pin in lane]
    registers = [name for name, component in design.components.items()
                 if "CLK" in netlist.pins_of.get(name, {}) and component.master.startswith("sg13g2_")
                 and netlist.clock_port(netlist.pins_of[name]["CLK"]) == "lane_clk"
                 and not re.match(r"sg13g2_(s?lgcp|buf|inv|clkbuf)", component.master)]
    farthest, far_name = 0.0, None
    for name in registers:
        component = design.components[name]
        box = box_of(component, netlist.masters[component.master])
        x, y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
        distance = min(math.hypot(x - pin.x, y - pin.y) for pin in reach_pins) if reach_pins else math.inf
        if distance > farthest:
            farthest, far_name = distance, name
    report.item("pins/lane_capture", bool(registers) and farthest <= target["lane_reach_um"],
                f"{len(registers)} lane_clk registers, the farthest {farthest:.1f} um from a lane pin" + (f" ({far_name})" if far_name else "")
                + f" (plan: within {target['lane_reach_um']:g} um)")


def tcl_words(value):
    return [first or second for first, second in tcl_list(value)]


def check_top_floorplan(report, design, masters, core, target):
    die = design.die
    parts = []
    for name in target["partitions"]:
        component = design.components.get(name)
        if component is None or component.master not in masters:
            report.item(f"partitions/{name}", False, "missing, or its LEF not given")
            return
        parts.append((name, component, box_of(component, masters[component.master])))
    problems = [f"{name} {component.orient}" for name, component, _ in parts if component.orient != "N"]
    problems += [f"{name} {box[0] - die[0]:.1f} um from the west edge" for name, _, box in parts
                 if abs(box[0] - die[0] - target["partition_west_um"]) > 5.0]
    report.item("partitions/west", not problems, "; ".join(problems) or f"four partitions R0, {target['partition_west_um']:g} um from the west edge")
    channels = [above[2][1] - below[2][3] for above, below in zip(parts, parts[1:])]
    report.item("partitions/channels", all(0 < gap <= target["channel_limit_um"] and abs(gap - target["channel_um"]) <= 5.0 for gap in channels),
                "north to south, channels of " + ", ".join(f"{gap:.1f}" for gap in channels) + f" um (plan: {target['channel_um']:g}, limit {target['channel_limit_um']:g})")
    top_of_part0 = parts[0][2][3]
    boxes = []
    for name, (edge, _, orient) in target["macros"].items():
        found = [component for component in design.components.values() if component.master == name]
        if len(found) != 1:
            report.item(f"macros/{name}", False, f"{len(found)} instances (plan: one)")
            continue
        box = box_of(found[0], masters[name])
        boxes.append(box)
        gap = core[3] - box[3]
        good = found[0].orient == orient and -0.01 <= gap <= 7.56 and box[1] >= top_of_part0
        report.item(f"macros/{found[0].name}", good, f"{name} {found[0].orient}, {gap:.2f} um under the north edge, {box[1] - top_of_part0:.1f} um above u_part0")
    if len(boxes) == 2:
        beside = not overlap(boxes[0], boxes[1]) and min(boxes[0][3], boxes[1][3]) > max(boxes[0][1], boxes[1][1])
        report.item("macros/side_by_side", beside, f"the two SRAMs {'stand' if beside else 'do not stand'} side by side along the north edge")


def check_top_pins(report, design, masters, target):
    die = design.die
    wrong = []
    for pin in design.pins.values():
        if pin.use in ("POWER", "GROUND"):
            continue
        base = bus_index(pin.name)[0]
        wanted = next((side for side, patterns in target["sides"].items() if any(re.fullmatch(pattern, base) for pattern in patterns)), None)
        if wanted and side_of(pin, die) != wanted:
            wrong.append(f"{pin.name} on {side_of(pin, die)} (plan: {wanted})")
        lane = re.fullmatch(r"lane_\w+?(\d)", base)
        part = design.components.get(f"u_part{lane[1]}") if lane else None
        if part and part.master in masters:
            box = box_of(part, masters[part.master])
            if not box[1] <= pin.y <= box[3]:
                wrong.append(f"{pin.name} not level with u_part{lane[1]}")
    report.item("pins/sides", not wrong, f"{len(wrong)} pins on the wrong side" + (f", such as {wrong[0]}" if wrong else ""))
    clock = design.pins.get(target["clock_pin"])
    off = abs(clock.y - (die[1] + die[3]) / 2) if clock else math.inf
    report.item("pins/clock", clock is not None and side_of(clock, die) == "east" and off <= 0.01 * (die[3] - die[1]),
                f"{target['clock_pin']} {off:.1f} um from mid-height of the east edge")


def check_scan(report, design, netlist, target, settings):
    flops = {name for name, component in design.components.items() if component.master == SCAN_FLOP}
    plain_flops = sorted(name for name, component in design.components.items() if re.match(r"sg13g2_s?df|sg13g2_dl", component.master) and component.master != SCAN_FLOP)
    report.item("scan/swapped", bool(flops) and not plain_flops, f"{len(flops)} scan flops, {len(plain_flops)} others" + (f", such as {plain_flops[0]}" if plain_flops else ""))
    stated = {}
    for first, second in tcl_list(settings.get("scan_chains", "")):
        words = (first or second).split()
        if len(words) == 3:
            for chain in range(int(words[2]), int(words[2]) + int(words[1])):
                stated[chain] = words[0]
    report.item("scan/setting", stated == target["chains"], f"scan_chains gives {stated or 'nothing'} (plan: {target['chains']})")
    chained = {}
    for chain, clock in target["chains"].items():
        start = netlist.net_of_port.get(f"scan_in[{chain}]")
        if start is None:
            report.item(f"scan/chain{chain}", False, f"no port scan_in[{chain}]")
            continue
        members, end, problem = netlist.trace(start)
        clocks = {netlist.clock_port(netlist.pins_of[name]["CLK"]) for name in members}
        last = members[-1] if members else None
        synchronizer = last is not None and re.search(r"(^|[./])stage1(\[\d+\])?(\$|$)", last) is not None
        good = problem is None and end == ("PIN", f"scan_out[{chain}]") and clocks == {clock} and not synchronizer
        report.item(f"scan/chain{chain}", good,
                    problem or f"{len(members)} flops on {', '.join(sorted(map(str, clocks))) or 'no clock'} (plan: {clock}), "
                    f"ends at {end[1] if end else 'nothing'}" + (f" after {last}, a synchronizer's first stage" if synchronizer else ""))
        chained.update(dict.fromkeys(members, chain))
    for chain, (block, block_chain) in target.get("passed_chains", {}).items():
        start = netlist.net_of_port.get(f"scan_in[{chain}]")
        into = netlist.next_hops(start) if start else []
        out_net = netlist.pins_of.get(block, {}).get(f"scan_out[{block_chain}]")
        back = netlist.next_hops(out_net) if out_net else []
        good = into == [(block, f"scan_in[{block_chain}]")] and back == [("PIN", f"scan_out[{chain}]")]
        shown = lambda hops: ", ".join("/".join(hop) if hop[0] != "PIN" else hop[1] for hop in hops) or "nothing"
        report.item(f"scan/chain{chain}", good, f"scan_in[{chain}] reaches {shown(into)}, and {block}/scan_out[{block_chain}] reaches {shown(back)}")
    loose = sorted(flops - chained.keys())
    report.item("scan/all_chained", not loose, f"{len(flops) - len(loose)} of {len(flops)} scan flops on a chain" + (f"; {loose[0]} is not" if loose else ""))


def check_layers(report, design, target, layers, settings):
    low, high = target["signal_layers"]
    allowed = LAYERS[LAYERS.index(low):LAYERS.index(high) + 1]
    stated = layers[-1] if layers else None
    report.item("layers/setting", stated == (low, high), f"set_routing_layers -signal {'-'.join(stated) if stated else 'not found'} in the flow settings (plan: {low}-{high})")
    wrong = [f"{pin.name} on {pin.layer}" for pin in design.pins.values() if pin.use not in ("POWER", "GROUND") and pin.layer not in allowed]
    report.item("layers/signal_pins", not wrong, f"{len(wrong)} signal pins outside {low} to {high}" + (f", such as {wrong[0]}" if wrong else ""))
    if target["supply_layer"]:
        supply = [pin for pin in design.pins.values() if pin.use in ("POWER", "GROUND")]
        wrong = [f"{pin.name} on {pin.layer}" for pin in supply if pin.layer != target["supply_layer"]]
        report.item("layers/supply_pins", bool(supply) and not wrong,
                    f"{len(supply)} supply pins, {len(wrong)} off {target['supply_layer']}" + (f", such as {wrong[0]}" if wrong else ""))


def port_directions(path):
    text = Path(path).read_text(errors="replace")
    body = re.search(r"\bPINS\s+\d+\s*;(.*?)\bEND\s+PINS", text, re.S)
    found = {}
    for entry in re.split(r"\n\s*-\s+", "\n" + (body[1] if body else "")):
        name = re.match(r"\s*(\S+)", entry)
        way = re.search(r"\+\s*DIRECTION\s+(\w+)", entry)
        if name and way:
            found[plain(name[1])] = way[1]
    return found


def main():
    parser = argparse.ArgumentParser(description="Holds a placed level and its flow settings to the floorplan and scan targets of the plan.")
    parser.add_argument("level", choices=["trk_part", "trk_top"])
    parser.add_argument("--def", dest="placed", required=True, help="the placed design")
    parser.add_argument("--start", help="the floorplan after the scan swap (partition)")
    parser.add_argument("--settings", nargs="+", required=True, help="the flow's settings for the level")
    parser.add_argument("--lef", nargs="*", default=[], help="LEFs beyond the kit's cells and SRAMs")
    options = parser.parse_args()

    report = Report()
    paths = [options.placed, *options.settings, *options.lef] + ([options.start] if options.start else [])
    missing = [path for path in paths if not Path(path).is_file()]
    if missing or (options.level == "trk_part" and not options.start):
        print(f"FAIL  inputs: missing {', '.join(missing) or '--start'}")
        print("0 passed, 1 failed")
        return 1

    masters, sites = read_lefs([*KIT_LEFS, *sorted(SRAM_LEF.glob("*.lef")), *options.lef])
    settings, layers = read_settings(options.settings)
    design = Design(options.placed)
    netlist = Netlist(design, masters, port_directions(options.placed))
    if design.die is None:
        print("FAIL  inputs: the DEF has no DIEAREA")
        print("0 passed, 1 failed")
        return 1
    target = PARTITION if options.level == "trk_part" else TOP
    core = check_outline(report, design, sites, target, settings) if options.level == "trk_part" else design.core(sites)
    if core is not None:
        if options.level == "trk_part":
            start = Design(options.start)
            check_utilization(report, start, masters, start.core(sites) or core, target, settings)
            check_macros(report, design, masters, sites, core, target, settings)
            check_partition_pins(report, design, netlist, core, target, settings)
        else:
            check_top_floorplan(report, design, masters, core, target)
            check_top_pins(report, design, masters, target)
    check_scan(report, design, netlist, target, settings)
    check_layers(report, design, target, layers, settings)
    print(f"{report.passed} passed, {report.failed} failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
