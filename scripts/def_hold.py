#!/usr/bin/env python3
import argparse
import re
import sys


def fail(message):
    sys.exit(f"def_hold: {message}")


# LEF
def read_lef_layers(paths):
    """Default widths of routing layers and the layers of each via."""
    widths = {}
    vias = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"^\s*LAYER\s+(\S+)\s*\n(.*?)^\s*END\s+\1\b", text, re.S | re.M):
            name, body = match.groups()
            if re.search(r"^\s*TYPE\s+ROUTING\s*;", body, re.M):
                width = re.search(r"^\s*WIDTH\s+([\d.]+)\s*;", body, re.M)
                if not width:
                    fail(f"{path}: routing layer {name} has no WIDTH")
                widths[name] = float(width.group(1))
        for match in re.finditer(r"^\s*(?i:VIA)\s+(\S+)(?:\s+DEFAULT)?\s*\n(.*?)^\s*END\s+\1\b", text, re.S | re.M):
            name, body = match.groups()
            vias[name] = re.findall(r"^\s*LAYER\s+(\S+)\s*;", body, re.M)
    return widths, vias


# DEF SECTIONS
def section(text, name):
    match = re.search(rf"^{name}\s+(\d+)\s*;(.*?)^END {name}\s*$", text, re.S | re.M)
    if not match:
        return None
    return match


def statements(body):
    """The '- name ...' statements of a section body, each without its ';'."""
    parts = body.split(";")
    if parts[-1].strip():
        fail("a section ends inside a statement")
    result = []
    for part in parts[:-1]:
        part = part.strip()
        if not part.startswith("-"):
            fail(f"unparsed statement: {part[:80]}")
        result.append(part)
    return result


def net_name(statement):
    return statement.split()[1]


def split_routing(statement):
    """Connections and attributes, and the wiring from its first + ROUTED, + FIXED or + COVER."""
    match = re.search(r"\+\s*(ROUTED|FIXED|COVER|NOSHIELD)\b", statement)
    if not match:
        return statement, ""
    return statement[:match.start()].rstrip(), statement[match.start():]


# SHAPES OF REGULAR WIRING
def tokens(wiring):
    return re.findall(r"\(|\)|[^\s()]+", wiring)


def shapes(wiring, default_widths, rule_widths, via_layers, dbu):
    """Rectangles {(layer, x0, y0, x1, y1)} and vias {(name, x, y)} of a net's regular wiring."""
    rects = []
    vias = []
    items = tokens(wiring)
    index = 0
    layer = None
    point = None
    width = 0
    taper = False

    def half_width():
        return width / 2

    def read_point():
        nonlocal index
        if items[index] != "(":
            fail(f"expected a point at {' '.join(items[index:index + 6])}")
        values = []
        index += 1
        while items[index] != ")":
            values.append(items[index])
            index += 1
        index += 1
        return values

    while index < len(items):
        item = items[index]
        if item == "+":
            index += 1
            continue
        if item in ("ROUTED", "FIXED", "COVER", "NEW"):
            layer = items[index + 1]
            index += 2
            point = None
            taper = False
            if index < len(items) and items[index] == "TAPER":
                taper = True
                index += 1
            if index < len(items) and items[index] in ("TAPERRULE", "STYLE"):
                fail(f"{items[index]} is not handled")
            if layer not in default_widths:
                fail(f"wire on unknown routing layer {layer}")
            width = rule_widths.get(layer, default_widths[layer]) if not taper else default_widths[layer]
            width = round(width * dbu)
            continue
        if item == "(":
            values = read_point()
            if len(values) not in (2, 3):
                fail(f"unparsed point ( {' '.join(values)} )")
            x = point[0] if values[0] == "*" else int(values[0])
            y = point[1] if values[1] == "*" else int(values[1])
            extension = int(values[2]) if len(values) == 3 else half_width()
            if point is not None:
                x0, y0 = point[0], point[1]
                start_extension = point[2]
                if x0 != x and y0 != y:
                    fail(f"diagonal wire on {layer} from {point} to {(x, y)}")
                if y0 == y:
                    left, right = sorted([(x0, start_extension), (x, extension)])
                    rects.append((layer, left[0] - left[1], y - half_width(), right[0] + right[1], y + half_width()))
                else:
                    low, high = sorted([(y0, start_extension), (y, extension)])
                    rects.append((layer, x - half_width(), low[0] - low[1], x + half_width(), high[0] + high[1]))
            point = (x, y, extension)
            continue
        if item == "RECT":
            index += 1
            values = read_point()
            if len(values) != 4 or point is None:
                fail("unparsed RECT")
            dx0, dy0, dx1, dy1 = (int(value) for value in values)
            rects.append((layer, point[0] + dx0, point[1] + dy0, point[0] + dx1, point[1] + dy1))
            continue
        if item == "VIRTUAL":
            index += 1
            values = read_point()
            point = (int(values[0]), int(values[1]), half_width())
            continue
        if item == "MASK":
            fail("MASK is not handled")
        # A via at the current point; the path goes on on its other metal.
        if item not in via_layers:
            fail(f"unknown via {item}")
        if point is None:
            fail(f"via {item} without a point")
        vias.append((item, point[0], point[1]))
        bottom, top = via_layers[item][0], via_layers[item][-1]
        layer = top if layer == bottom else bottom
        width = round(rule_widths.get(layer, default_widths.get(layer, 0)) * dbu) if layer in default_widths else 0
        index += 1
    return rects, vias


# SCRATCH
def nondefault_rules(text):
    rules = {}
    match = section(text, "NONDEFAULTRULES")
    if match:
        for statement in statements(match.group(2)):
            name = statement.split()[1]
            rules[name] = {layer: float(width) / 1000 for layer, width in
                           re.findall(r"\+\s*LAYER\s+(\S+)\s+WIDTH\s+(\d+)", statement)}
    return rules


def def_vias(text):
    vias = {}
    match = section(text, "VIAS")
    if match:
        for statement in statements(match.group(2)):
            layers = re.search(r"\+\s*LAYERS\s+(\S+)\s+(\S+)\s+(\S+)", statement)
            if not layers:
                fail(f"via without LAYERS: {statement[:60]}")
            vias[statement.split()[1]] = list(layers.groups())
    return vias


def geometry_context(text, lef_paths):
    widths, vias = read_lef_layers(lef_paths)
    vias.update(def_vias(text))
    dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    return widths, vias, nondefault_rules(text), dbu


def rule_of(statement, rules):
    match = re.search(r"\+\s*NONDEFAULTRULE\s+(\S+)", statement)
    if not match:
        return {}
    if match.group(1) not in rules:
        fail(f"unknown rule {match.group(1)}")
    return rules[match.group(1)]


def scratch(args):
    text = open(args.defin).read()
    keep = set(open(args.nets).read().split())
    widths, vias, rules, dbu = geometry_context(text, args.lef)
    nets = section(text, "NETS")
    special = section(text, "SPECIALNETS")
    if not nets or not special:
        fail("NETS or SPECIALNETS missing")
    routed_nets = []
    held = []
    found = set()
    for statement in statements(nets.group(2)):
        name = net_name(statement)
        head, wiring = split_routing(statement)
        if name in keep:
            found.add(name)
            routed_nets.append(head)
            continue
        rects, net_vias = shapes(wiring, widths, rule_of(statement, rules), vias, dbu) if wiring else ([], [])
        head = re.sub(r"\+\s*NONDEFAULTRULE\s+\S+", "", head)
        lines = [head]
        for layer, x0, y0, x1, y1 in rects:
            x0, y0, x1, y1 = (int(value) for value in (x0, y0, x1, y1))
            # The reader takes no box with both sides odd; the router's small
            # patches can be so, and grow by one unit here, in the scratch alone.
            if (x1 - x0) % 2 and (y1 - y0) % 2:
                x1 += 1
            lines.append(f"  + RECT {layer} ( {x0} {y0} ) ( {x1} {y1} )")
        paths = [f"{vias[via][0]} 0 ( {x} {y} ) {via}" for via, x, y in net_vias]
        if paths:
            lines.append("  + ROUTED " + "\n    NEW ".join(paths))
        held.append("\n".join(lines))
    missing = keep - found
    if missing:
        fail(f"nets to route not in the DEF: {' '.join(sorted(missing))}")
    old_special = statements(special.group(2))
    special_text = "SPECIALNETS %d ;\n%s\nEND SPECIALNETS" % (
        len(old_special) + len(held), "\n".join(f"    {s} ;" for s in old_special + held))
    nets_text = "NETS %d ;\n%s\nEND NETS" % (len(routed_nets), "\n".join(f"    {s} ;" for s in routed_nets))
    start, end = sorted([(special.start(), special.end(), special_text), (nets.start(), nets.end(), nets_text)])
    out = text[:start[0]] + start[2] + text[start[1]:end[0]] + end[2] + text[end[1]:]
    open(args.out, "w").write(out)
    print(f"scratch: {len(held)} nets held as special wiring, {len(routed_nets)} left to route")


# SPLICE
def splice(args):
    text = open(args.defin).read()
    routed = open(args.routed).read()
    keep = set(open(args.nets).read().split())
    new_wiring = {}
    for statement in statements(section(routed, "NETS").group(2)):
        name = net_name(statement)
        if name in keep:
            new_wiring[name] = split_routing(statement)[1]
    missing = keep - set(new_wiring)
    if missing:
        fail(f"nets not in the routed DEF: {' '.join(sorted(missing))}")
    nets = section(text, "NETS")
    out_statements = []
    unrouted = []
    for statement in statements(nets.group(2)):
        name = net_name(statement)
        if name in keep:
            wiring = new_wiring[name].strip()
            if not wiring:
                if statement.count("(") >= 2:
                    unrouted.append(name)
            elif re.search(r"\+\s*(ROUTED|FIXED|COVER)\b", statement):
                # Existing wires stay; the new ones follow as further paths.
                wiring = re.sub(r"^\+\s*(ROUTED|FIXED|COVER)\s+", "NEW ", wiring)
                statement = statement + "\n      " + wiring
            else:
                statement = statement + "\n      " + wiring
        out_statements.append(statement)
    nets_text = "NETS %d ;\n%s\nEND NETS" % (len(out_statements), "\n".join(f"    {s} ;" for s in out_statements))
    out = text[:nets.start()] + nets_text + text[nets.end():]
    open(args.out, "w").write(out)
    print(f"splice: {len(keep)} nets, {len(unrouted)} of them with pins to join left without wires")
    if unrouted and args.require_routed:
        fail(f"nets left without wires: {' '.join(sorted(unrouted))}")


# SHAPES
def list_shapes(args):
    text = open(args.defin).read()
    widths, vias, rules, dbu = geometry_context(text, args.lef)
    want = set(open(args.nets).read().split()) if args.nets else None
    for statement in statements(section(text, "NETS").group(2)):
        name = net_name(statement)
        if want is not None and name not in want:
            continue
        wiring = split_routing(statement)[1]
        rects, net_vias = shapes(wiring, widths, rule_of(statement, rules), vias, dbu) if wiring else ([], [])
        layers = sorted({rect[0] for rect in rects} | {layer for via in net_vias for layer in vias[via[0]]})
        length = sum(max(x1 - x0, y1 - y0) for _, x0, y0, x1, y1 in rects) / dbu
        print(f"{name} {' '.join(layers) or '-'} {length:.1f}")


# FILLERS UNDER WIRES
def covered_fillers(args):
    """Fillers under any net's wiring on the given layers, so that nothing placed there meets a held wire."""
    text = open(args.defin).read()
    widths, vias, rules, dbu = geometry_context(text, args.lef)
    cell_widths = {}
    for path in args.lef:
        for match in re.finditer(r"^MACRO\s+(\S+)\s*\n(.*?)^END\s+\1\b", open(path).read(), re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            if size:
                cell_widths[match.group(1)] = (round(float(size.group(1)) * dbu), round(float(size.group(2)) * dbu))
    rows = {}
    components = section(text, "COMPONENTS")
    for statement in statements(components.group(2)):
        match = re.match(r"-\s+(\S+)\s+(sg13g2_fill_\d+)\s.*?\+\s*(?:PLACED|FIXED)\s+\(\s*(\d+)\s+(\d+)\s*\)", statement, re.S)
        if match:
            name, master, x, y = match.groups()
            if master not in cell_widths:
                fail(f"no size for {master}")
            width, height = cell_widths[master]
            rows.setdefault(int(y), []).append((int(x), int(x) + width, int(y) + height, name))
    layers = set(args.layer)
    covered = set()
    for statement in statements(section(text, "NETS").group(2)):
        wiring = split_routing(statement)[1]
        if not wiring:
            continue
        rects, net_vias = shapes(wiring, widths, rule_of(statement, rules), vias, dbu)
        boxes = [rect[1:] for rect in rects if rect[0] in layers]
        # A via counts as a box of its own metal width around its centre.
        for via, x, y in net_vias:
            if set(vias[via]) & layers:
                boxes.append((x - 200, y - 200, x + 200, y + 200))
        for x0, y0, x1, y1 in boxes:
            for row_y, fillers in rows.items():
                if y1 <= row_y or y0 >= fillers[0][2]:
                    continue
                for fx0, fx1, _, name in fillers:
                    if x1 > fx0 and x0 < fx1:
                        covered.add(name)
    open(args.out, "w").write("\n".join(sorted(covered)) + "\n")
    print(f"covered: {len(covered)} of {sum(len(f) for f in rows.values())} fillers under wiring on {' '.join(sorted(layers))}")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    for name in ("scratch", "splice", "shapes", "covered"):
        command = commands.add_parser(name)
        command.add_argument("--def", dest="defin", required=True)
        command.add_argument("--nets", required=(name in ("scratch", "splice")))
        command.add_argument("--lef", action="extend", nargs="+", default=[])
        command.add_argument("--out")
    commands.choices["splice"].add_argument("--routed", required=True)
    commands.choices["splice"].add_argument("--require-routed", action="store_true")
    commands.choices["covered"].add_argument("--layer", action="append", required=True)
    args = parser.parse_args()
    if args.command == "scratch":
        scratch(args)
    elif args.command == "splice":
        splice(args)
    elif args.command == "covered":
        covered_fillers(args)
    else:
        list_shapes(args)


if __name__ == "__main__":
    main()
