import argparse
import re
import sys
from pathlib import Path

# Insertion of each lane clock inside the top, from the pin to the partition's
# lane registers, that the data budgets rely on.
LANE_CLOCK_INSERTION_NS = 2.7

PASSING_CELLS = re.compile(r"sg13g2_(buf|dlygate4sd\d|dlygate)_?\d*$")
DIODE_CELLS = re.compile(r"sg13g2_antennanp$")
LANE_PIN = re.compile(r"lane_(clk|rst_n)(\d+)$|lane_data(\d+)\[(\d+)\]$")

# Orientation of a placed pin, as a map of its shape's offsets.
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}


def fail(message):
    sys.exit(f"west pins: {message}")


def statements(lines):
    current = []
    for line in lines:
        text = line.strip()
        if text.startswith("- "):
            current = [text]
        elif current:
            current.append(text)
        if current and text.endswith(";"):
            yield " ".join(current)
            current = []


def read_def(path):
    sections = {"COMPONENTS": [], "PINS": [], "NETS": []}
    units = die = None
    section = None
    with open(path) as def_file:
        for line in def_file:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    units = int(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                    die = numbers[:4]
                elif words[0] in sections:
                    section = words[0]
            elif words[:2] == ["END", section]:
                section = None
            else:
                sections[section].append(line)
    if units is None or die is None or len(die) != 4:
        fail(f"no units or rectangular die area in {path}")
    for name, lines in sections.items():
        if not lines:
            fail(f"no {name} section in {path}")
    return units, die, sections


def read_directions(lef_paths):
    directions = {}
    for path in lef_paths:
        macro = pin = None
        with open(path) as lef_file:
            for line in lef_file:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro, pin = words[1], None
                    directions[macro] = {}
                elif words[:1] == ["PIN"] and macro:
                    pin = words[1]
                elif words[:1] == ["DIRECTION"] and macro and pin:
                    directions[macro][pin] = words[1]
                elif words[:1] == ["END"] and len(words) == 2 and words[1] == macro:
                    macro = pin = None
    return directions


def lane_budgets(sdc_path):
    text = Path(sdc_path).read_text()
    budgets = {}
    for side in ("min", "max"):
        found = re.findall(
            r"set_input_delay -clock lane_clk\$lane -" + side + r" ([0-9.]+) \[get_ports lane_data\$lane\*\]", text
        )
        if len(found) != 1:
            fail(f"expected one lane data -{side} budget in {sdc_path}, found {len(found)}")
        budgets[side] = float(found[0])
    return budgets


def pin_shapes(pin_statements, units):
    pins = {}
    for statement in pin_statements:
        name = statement.split()[1]
        if not name.startswith("lane_"):
            continue
        net = re.search(r"\+ NET (\S+)", statement)
        layers = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
        placed = re.findall(r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        if not net or len(layers) != 1 or len(placed) != 1:
            fail(f"pin {name} needs one net, one shape and one placement: {statement[:160]}")
        layer, *corners = layers[0]
        x, y, orientation = placed[0]
        if orientation not in ORIENTATIONS:
            fail(f"pin {name} has an unknown orientation {orientation}")
        turn = ORIENTATIONS[orientation]
        x1, y1 = turn(int(corners[0]), int(corners[1]))
        x2, y2 = turn(int(corners[2]), int(corners[3]))
        pins[name] = {
            "net": net.group(1),
            "layer": layer,
            "left": (int(x) + min(x1, x2)) / units,
            "right": (int(x) + max(x1, x2)) / units,
            "bottom": (int(y) + min(y1, y2)) / units,
            "top": (int(y) + max(y1, y2)) / units,
        }
    return pins


def net_connections(net_statements):
    connections = {}
    for statement in net_statements:
        head = statement.split(" + ", 1)[0].rstrip(" ;")
        name = head.split()[1]
        connections[name] = re.findall(r"\( (\S+) (\S+) \)", head)
    return connections


def partition_pin(start_net, connections, masters, directions):
    reached = []
    nets = [start_net]
    seen = set()
    while nets:
        net = nets.pop()
        if net in seen:
            continue
        seen.add(net)
        for instance, pin in connections.get(net, []):
            if instance == "PIN":
                continue
            master = masters.get(instance)
            if master is None:
                fail(f"net {net} meets {instance}, which is not among the components")
            if master == "trk_part":
                reached.append(f"{instance}/{pin}")
            elif DIODE_CELLS.match(master):
                continue
            elif PASSING_CELLS.match(master):
                if directions.get(master, {}).get(pin) != "INPUT":
                    continue
                outputs = [name for name, way in directions[master].items() if way == "OUTPUT"]
                if len(outputs) != 1:
                    fail(f"{master} has {len(outputs)} outputs")
                out_nets = [name for name, conns in connections.items() if (instance, outputs[0]) in conns]
                nets.extend(out_nets)
            else:
                fail(f"net {net} of {start_net} meets {instance} ({master}), neither a buffer, a diode nor a partition")
    if len(reached) != 1:
        fail(f"{start_net} reaches {len(reached)} partition pins: {', '.join(reached) or 'none'}")
    return reached[0]


def timing(kind, lane, budgets):
    if kind == "clk":
        return f"Rising edge launches lane {lane}'s data"
    if kind == "rst_n":
        return "Asynchronous, active low"
    return f"{budgets['min']:.1f} to {budgets['max']:.1f} ns after ``lane_clk{lane}`` rises"


def write_table(rows, out_path, lane_count):
    lines = [
        "West-edge lane pins",
        "===================",
        "",
        "This table is generated by ``scripts/west_pins.py`` from the routed top's DEF and its functional "
        "constraints. ``make handoff`` generates it again and fails when the result differs from this copy.",
        "",
        f"The {len(rows)} lane pins of ``trk_top`` lie on its west edge, {len(rows) // lane_count} for each of the "
        f"{lane_count} lanes. Order 1 is the northernmost pin. Coordinates are pin centres in um from the die's "
        "lower-left corner, and the width is the pin's extent along the edge. Each pin meets the partition pin "
        "in the last but one column, directly or through input buffers and antenna diodes.",
        "",
        "The front end launches each sample on the rising edge of its lane clock, within the clock-to-output "
        f"window in the last column. The lane clock's insertion inside ``trk_top`` stays at most "
        f"{LANE_CLOCK_INSERTION_NS} ns, so that the minimum of that window clears the hold check at the "
        "partition's lane registers.",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
    ]
    header = ["Order", "Pin", "Lane", "Layer", "x (um)", "y (um)", "Width (um)", "Partition pin", "Front-end timing"]
    for cells in [header] + rows:
        lines.append(f"   * - {cells[0]}")
        lines.extend(f"     - {cell}" for cell in cells[1:])
    Path(out_path).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="West-edge lane pins of the routed top")
    parser.add_argument("--def", dest="def_path", required=True, help="the top's routed DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="cell LEFs, for pin directions")
    parser.add_argument("--sdc", required=True, help="the top's functional constraints")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    units, die, sections = read_def(args.def_path)
    directions = read_directions(args.lef)
    budgets = lane_budgets(args.sdc)
    masters = {}
    for statement in statements(sections["COMPONENTS"]):
        words = statement.split()
        masters[words[1]] = words[2]
    pins = pin_shapes(statements(sections["PINS"]), units)
    connections = net_connections(statements(sections["NETS"]))
    if not pins:
        fail(f"no lane pins in {args.def_path}")

    west = die[0] / units
    lanes = set()
    rows = []
    for name, pin in pins.items():
        match = LANE_PIN.match(name)
        if not match:
            fail(f"{name} is no lane clock, data or reset pin")
        kind = match.group(1) or "data"
        lane = int(match.group(2) or match.group(3))
        lanes.add(lane)
        if abs(pin["left"] - west) > 1e-6:
            fail(f"{name} is not on the west edge: its left side is at x = {pin['left']:.3f} um")
        reached = partition_pin(pin["net"], connections, masters, directions)
        expected = f"u_part{lane}/" + (f"lane_data[{match.group(4)}]" if kind == "data" else f"lane_{kind}")
        if reached != expected:
            fail(f"{name} reaches {reached}, not {expected}")
        rows.append(
            (
                -(pin["bottom"] + pin["top"]) / 2,
                [
                    f"``{name}``",
                    str(lane),
                    pin["layer"],
                    f"{(pin['left'] + pin['right']) / 2:.3f}",
                    f"{(pin['bottom'] + pin['top']) / 2:.3f}",
                    f"{pin['top'] - pin['bottom']:.3f}",
                    f"``{reached}``",
                    timing(kind, lane, budgets),
                ],
            )
        )
    rows.sort(key=lambda row: row[0])
    table = [[str(order)] + cells for order, (_, cells) in enumerate(rows, start=1)]
    write_table(table, args.out, len(lanes))
    print(f"{args.out}: {len(table)} lane pins of {len(lanes)} lanes")


if __name__ == "__main__":
    main()
