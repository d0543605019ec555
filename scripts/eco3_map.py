#!/usr/bin/env python3
import argparse
import json
import math
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import def_hold  # noqa: E402

SPARE = re.compile(r"spare_(\d+)_(\d+)_(\w+)$")
LOW_LAYERS = {"Metal1", "Metal2", "Metal3"}
CROWD_UM = 2400.0
NEAR_UM = 100.0
SHARE_UM = 40.0
KINDS = {"inv_1", "inv_4", "nand2_1", "nor2_1", "a21oi_1", "o21ai_1", "mux2_1", "xor2_1",
         "dlygate4sd1_1", "dlygate4sd3_1", "sdfrbpq_1"}


def fail(message):
    sys.exit(f"eco3_map: {message}")


def output_pin(kind):
    return {"sdfrbpq_1": "Q", "mux2_1": "X", "dlygate4sd1_1": "X", "dlygate4sd3_1": "X"}.get(kind, "Y")


# LAYOUT
def read_layout(def_path, lefs):
    text = open(def_path).read()
    context = def_hold.context_of(text, lefs)
    placed = def_hold.components(text)
    nets = def_hold.net_statements(text)
    connections = {}
    for name, statement in nets.items():
        head = def_hold.split_routing(statement)[0]
        connections[name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
    return text, context, placed, nets, connections


def centre(component, context):
    name, master, x, y, orient = component
    width, height, _ = context["cells"][master]
    dbu = context["dbu"]
    return (x + width * dbu / 2, y + height * dbu / 2)


def net_points(name, context, placed, nets, connections):
    """Centres of a net's Metal1 to Metal3 shapes, or of its pins' cells where it has no wiring there."""
    statement = nets[name]
    wiring = def_hold.split_routing(statement)[1]
    points = []
    rule_widths = def_hold.rule_of(statement, context)
    for element in def_hold.elements(wiring, context["vias"]) if wiring else []:
        for layer, x0, y0, x1, y1 in def_hold.element_rects(element, context, rule_widths):
            if layer in LOW_LAYERS:
                # Long wires count by their ends and every 10 um between.
                steps = max(1, int(max(x1 - x0, y1 - y0) / (10 * context["dbu"])))
                for step in range(steps + 1):
                    points.append((x0 + (x1 - x0) * step / steps, y0 + (y1 - y0) * step / steps))
    if not points:
        for instance, pin in connections[name]:
            if instance != "PIN" and instance in placed:
                points.append(centre(placed[instance], context))
    return points


def distance(point, points):
    return min(math.hypot(point[0] - x, point[1] - y) for x, y in points)


def def_name(name):
    """A netlist name as the DEF writes it: an escaped identifier keeps its brackets escaped."""
    name = name.strip()
    if name.startswith("\\"):
        return name[1:].replace("[", "\\[").replace("]", "\\]")
    return name


# MAPPING
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patch", required=True)
    parser.add_argument("--def", dest="defin", required=True)
    parser.add_argument("--lef", action="extend", nargs="+", default=[])
    parser.add_argument("--edits", required=True, help="Tcl edits for the layout session")
    parser.add_argument("--nets", required=True, help="nets to route")
    parser.add_argument("--moves", required=True, help="pins that leave a net: instance pin old net")
    parser.add_argument("--reroute", required=True, help="tie nets of the groups used, routed anew")
    parser.add_argument("--diodes", help="net and patch cell: the spare diode of the cell's group goes on the net")
    parser.add_argument("--avoid", help="spares not to take, one a line, each with its reason after it")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    patch = json.load(open(args.patch))
    text, context, placed, nets, connections = read_layout(args.defin, args.lef)
    dbu = context["dbu"]
    pin_net = {}
    for net, pins in connections.items():
        for instance, pin in pins:
            pin_net[(instance, pin)] = net

    spares = {}
    for name, component in placed.items():
        match = SPARE.match(name)
        if match:
            group, kind = int(match.group(1)), match.group(3)
            spares.setdefault(kind, []).append(name)
    low_net = {}
    for name in placed:
        match = SPARE.match(name)
        if match:
            low_net[name] = f"spare_{int(match.group(1)):02d}_low"

    cells = patch["cells"]
    outputs = {cell["output"]: cell for cell in cells}
    for move in patch["moves"]:
        move["instance"] = def_name(move["instance"])
        move["to"] = def_name(move["to"])
        if (move["instance"], move["pin"]) not in pin_net:
            fail(f"move: {move['instance']}/{move['pin']} is on no net")
    moved_to = {move["to"] for move in patch["moves"]}
    for cell in cells:
        if cell["kind"] not in KINDS:
            fail(f"{cell['name']}: {cell['kind']} is not in the spare mix")
        cell["inputs"] = {pin: net if net in ("LOW", "HIGH") else def_name(net) for pin, net in cell["inputs"].items()}
        cell["output"] = def_name(cell["output"])
        for pin, net in cell["inputs"].items():
            if net not in ("LOW", "HIGH") and net not in nets and net not in outputs and net not in moved_to:
                fail(f"{cell['name']}.{pin}: no net {net}")
    outputs = {cell["output"]: cell for cell in cells}

    # Where each net's shapes are
    anchors = {}
    for net in set(nets) & ({net for cell in cells for net in cell["inputs"].values()} |
                           {cell["output"] for cell in cells} | {move["to"] for move in patch["moves"]}):
        anchors[net] = net_points(net, context, placed, nets, connections)

    # Pins that join each new or grown net through a move
    move_points = {}
    for move in patch["moves"]:
        move_points.setdefault(move["to"], []).append(centre(placed[move["instance"]], context))
    for net, points in move_points.items():
        if net not in anchors:
            anchors[net] = points

    # Metal2 over each spare: the share of its width under other nets'
    # vertical wires. Pins under a full column of them have no way up, so a
    # spare costs CROWD_UM times the square of that share more: 600 um at half.
    spare_boxes = {}
    for kind_spares in spares.values():
        for spare in kind_spares:
            name, master, x, y, orient = placed[spare]
            width, height, _ = context["cells"][master]
            spare_boxes[spare] = (x, y, x + round(width * dbu), y + round(height * dbu))
    covered = {spare: [] for spare in spare_boxes}
    for net, statement in nets.items():
        wiring = def_hold.split_routing(statement)[1]
        if not wiring or net.startswith("spare_"):
            continue
        for element in def_hold.elements(wiring, context["vias"]):
            if element[0] != "seg" or element[1] != "Metal2" or element[3] != element[5]:
                continue
            x, y0, y1 = element[3], min(element[4], element[6]), max(element[4], element[6])
            for spare, (bx0, by0, bx1, by1) in spare_boxes.items():
                if bx0 <= x <= bx1 and y0 < by1 and y1 > by0:
                    covered[spare].append(x)
    track = 480
    crowd = {spare: len(set(covered[spare])) * track / max(box[2] - box[0], track) for spare, box in spare_boxes.items()}

    # Each cell's cost at a spare: distance to the shapes of the existing nets
    # it joins, to the pins moved onto its output, and to the spares of the
    # patch cells it feeds or is fed by.
    def cost(cell, spare, mapping):
        point = centre(placed[spare], context)
        total = min(crowd[spare], 1.0) ** 2 * CROWD_UM * dbu
        for net in list(cell["inputs"].values()) + [cell["output"]]:
            if net in anchors:
                total += distance(point, anchors[net])
            elif net in outputs and outputs[net]["name"] in mapping:
                total += math.dist(point, centre(placed[mapping[outputs[net]["name"]]], context))
        if cell["output"] in move_points and cell["output"] not in anchors:
            total += sum(math.dist(point, other) for other in move_points[cell["output"]])
        for consumer in cells:
            if cell["output"] in consumer["inputs"].values() and consumer["name"] in mapping:
                total += math.dist(point, centre(placed[mapping[consumer["name"]]], context))
        return total

    # A cell's "near" names the unit whose groups it takes: spares within
    # NEAR_UM of one of the unit's cells.
    unit_points = {}
    for cell in cells:
        unit = cell.get("near")
        if unit and unit not in unit_points:
            unit_points[unit] = [centre(component, context) for name, component in placed.items()
                                 if name.startswith(unit + ".") and component[1].startswith("sg13g2_")]
            if not unit_points[unit]:
                fail(f"{cell['name']}: no cell of {unit}")

    def allowed(cell, spare):
        unit = cell.get("near")
        return not unit or distance(centre(placed[spare], context), unit_points[unit]) <= NEAR_UM * dbu

    # Each patch cell already in a group makes it dearer by SHARE_UM: the group's
    # pins and its tie net, routed anew, then have room.
    def group_of(spare):
        return SPARE.match(spare).group(1)

    avoided = {line[0] for line in def_hold.read_list(args.avoid)} if args.avoid else set()
    for name in avoided:
        if name not in placed:
            fail(f"avoid: no spare {name}")

    def best_spare(cell, mapping):
        taken = set(mapping.values()) | avoided
        shared = {}
        for spare in taken:
            shared[group_of(spare)] = shared.get(group_of(spare), 0) + 1
        choices = [(cost(cell, spare, mapping) + shared.get(group_of(spare), 0) * SHARE_UM * dbu, spare)
                   for spare in spares.get(cell["kind"], []) if spare not in taken and allowed(cell, spare)]
        if not choices:
            fail(f"no free spare {cell['kind']} for {cell['name']}")
        return min(choices)[1]

    # Cells tied to existing shapes first, then the rest; then each cell is
    # placed again with all the others known, until nothing moves.
    mapping = {}
    for cell in sorted(cells, key=lambda cell: -sum(net in anchors for net in cell["inputs"].values())):
        mapping[cell["name"]] = best_spare(cell, mapping)
    for round_number in range(10):
        moved = 0
        for cell in cells:
            others = {name: spare for name, spare in mapping.items() if name != cell["name"]}
            spare = best_spare(cell, others)
            if spare != mapping[cell["name"]]:
                mapping[cell["name"]] = spare
                moved += 1
        if not moved:
            break

    # EDITS
    edits = []
    route = set()
    reroute = set()
    moves = []
    report = []
    for cell in cells:
        spare = mapping[cell["name"]]
        kind = cell["kind"]
        for pin, net in cell["inputs"].items():
            if net == "LOW":
                net = low_net[spare]
            elif net == "HIGH":
                net = low_net[spare].replace("_low", "_high")
            edits.append(f"eco_connect {{{spare}}} {pin} {{{net}}}")
            route.add(net)
            # The group's tie nets are routed anew within it (below).
            route.add(low_net[spare])
            reroute.add(low_net[spare])
            if net != low_net[spare]:
                reroute.add(low_net[spare].replace("_low", "_high"))
        edits.append(f"eco_connect {{{spare}}} {output_pin(kind)} {{{cell['output']}}}")
        route.add(cell["output"])
        x, y = centre(placed[spare], context)
        report.append(f"{cell['name']} ({kind}) on {spare} at ({x / dbu:.2f}, {y / dbu:.2f}) um, "
                      f"Metal2 over it {min(crowd[spare], 1.0):.0%} taken: "
                      + ", ".join(f"{pin} {net}" for pin, net in cell["inputs"].items())
                      + f" -> {cell['output']}")
    # Spare diodes for antennas: the diode of the named cell's group joins the net.
    for net, cell_name in (def_hold.read_list(args.diodes) if args.diodes else []):
        if cell_name not in mapping:
            fail(f"diode: no patch cell {cell_name}")
        group = SPARE.match(mapping[cell_name]).group(1)
        diode = next((name for name in spares.get("antennanp", []) if name.startswith(f"spare_{group}_")), None)
        if diode is None:
            fail(f"diode: group {group} has no diode")
        edits.append(f"eco_connect {{{diode}}} A {{{net}}}")
        route.add(net)
        route.add(low_net[diode])
        reroute.add(low_net[diode])
        report.append(f"{diode} joins {net}, beside {cell_name}")
    for move in patch["moves"]:
        old = pin_net[(move["instance"], move["pin"])]
        moves.append((move["instance"], move["pin"], old))
        edits.append(f"eco_connect {{{move['instance']}}} {move['pin']} {{{move['to']}}}")
        route.add(move["to"])
        report.append(f"{move['instance']}/{move['pin']} moves from {old} to {move['to']}")

    # A net that loses a pin is routed too: what its cut leaves is joined
    # again where the pin held it together.
    route |= {old for _, _, old in moves}

    report.append("tie nets routed anew within their groups: " + " ".join(sorted(reroute)))

    # A net that loses every load would be logic left without loads.
    gained = {}
    for cell in cells:
        for net in cell["inputs"].values():
            gained[net] = gained.get(net, 0) + 1
    for net in {old for _, _, old in moves}:
        left = [pin for pin in connections[net] if pin not in {(instance, pin) for instance, pin, _ in moves}]
        if len(left) + gained.get(net, 0) < 2 and not net.startswith("spare_"):
            fail(f"{net} would keep only {left}: logic without loads is not handled")

    open(args.edits, "w").write("\n".join(edits) + "\n")
    open(args.nets, "w").write("\n".join(sorted(route)) + "\n")
    open(args.moves, "w").write("\n".join(" ".join(move) for move in moves) + "\n")
    open(args.reroute, "w").write("\n".join(sorted(reroute)) + "\n")
    kinds = {}
    for cell in cells:
        kinds[cell["kind"]] = kinds.get(cell["kind"], 0) + 1
    report.insert(0, f"patch: {len(cells)} cells ({', '.join(f'{count} {kind}' for kind, count in sorted(kinds.items()))}), "
                     f"{len(patch['moves'])} pins moved, {len(route)} nets to route")
    open(args.report, "w").write("\n".join(report) + "\n")
    print("\n".join(report))


if __name__ == "__main__":
    main()
