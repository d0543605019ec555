#!/usr/bin/env python3
import argparse
import re
import sys


def fail(message):
    sys.exit(f"def_hold: {message}")


# LEF
def read_lef(paths):
    """Default widths of routing layers, the layers of each via, and cells' sizes and pin rectangles."""
    widths = {}
    vias = {}
    cells = {}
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
        for match in re.finditer(r"^MACRO\s+(\S+)\s*\n(.*?)^END\s+\1\b", text, re.S | re.M):
            name, body = match.groups()
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            pins = {}
            for pin in re.finditer(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\b", body, re.S | re.M):
                rects = []
                layer = None
                for line in pin.group(2).splitlines():
                    layer_match = re.match(r"\s*LAYER\s+(\S+)\s*;", line)
                    if layer_match:
                        layer = layer_match.group(1)
                    rect_match = re.match(r"\s*RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;", line)
                    if rect_match and layer:
                        rects.append((layer, *(float(value) for value in rect_match.groups())))
                pins[pin.group(1)] = rects
            if size:
                cells[name] = (float(size.group(1)), float(size.group(2)), pins)
    return widths, vias, cells


# DEF SECTIONS
def section(text, name):
    return re.search(rf"^{name}\s+(\d+)\s*;(.*?)^END {name}\s*$", text, re.S | re.M)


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


def replace_section(text, match, name, entries):
    body = "\n".join(f"    {entry} ;" for entry in entries)
    return text[:match.start()] + f"{name} {len(entries)} ;\n{body}\nEND {name}" + text[match.end():]


# ELEMENTS OF REGULAR WIRING
# A net's wiring as separate elements: ("seg", layer, taper, x0, y0, x1, y1),
# ("via", layer, name, x, y) and ("rect", layer, x, y, dx0, dy0, dx1, dy1).
# Each can be written back as a path of its own with the same shapes.
def tokens(wiring):
    return re.findall(r"\(|\)|[^\s()]+", wiring)


def elements(wiring, via_layers):
    result = []
    items = tokens(wiring)
    index = 0
    layer = None
    point = None
    taper = False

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
            if index < len(items) and items[index] in ("TAPERRULE", "STYLE", "MASK"):
                fail(f"{items[index]} is not handled")
            continue
        if item == "(":
            values = read_point()
            if len(values) != 2:
                fail(f"unparsed point ( {' '.join(values)} )")
            x = point[0] if values[0] == "*" else int(values[0])
            y = point[1] if values[1] == "*" else int(values[1])
            if point is not None:
                if point[0] != x and point[1] != y:
                    fail(f"diagonal wire on {layer} from {point} to {(x, y)}")
                result.append(("seg", layer, taper, point[0], point[1], x, y))
            point = (x, y)
            continue
        if item == "RECT":
            index += 1
            values = read_point()
            if len(values) != 4 or point is None:
                fail("unparsed RECT")
            result.append(("rect", layer, point[0], point[1], *(int(value) for value in values)))
            continue
        if item == "VIRTUAL":
            index += 1
            values = read_point()
            point = (int(values[0]), int(values[1]))
            continue
        if item not in via_layers:
            fail(f"unknown via {item}")
        if point is None:
            fail(f"via {item} without a point")
        result.append(("via", layer, item, point[0], point[1]))
        bottom, top = via_layers[item][0], via_layers[item][-1]
        layer = top if layer == bottom else bottom
        index += 1
    return result


def element_text(element):
    if element[0] == "seg":
        _, layer, taper, x0, y0, x1, y1 = element
        return f"{layer}{' TAPER' if taper else ''} ( {x0} {y0} ) ( {x1} {y1} )"
    if element[0] == "via":
        _, layer, name, x, y = element
        return f"{layer} ( {x} {y} ) {name}"
    _, layer, x, y, dx0, dy0, dx1, dy1 = element
    return f"{layer} ( {x} {y} ) RECT ( {dx0} {dy0} {dx1} {dy1} )"


def wiring_text(element_list):
    if not element_list:
        return ""
    lines = ["+ ROUTED " + element_text(element_list[0])]
    lines += ["NEW " + element_text(element) for element in element_list[1:]]
    return "\n      ".join(lines)


def element_layers(element, via_layers):
    if element[0] == "via":
        return set(via_layers[element[2]])
    return {element[1]}


def element_rects(element, context, rule_widths):
    """Rectangles of an element on its metal layers; a via is taken as 0.2 um around its centre on each."""
    widths, vias, dbu = context["widths"], context["vias"], context["dbu"]
    if element[0] == "seg":
        _, layer, taper, x0, y0, x1, y1 = element
        width = widths[layer] if taper else rule_widths.get(layer, widths[layer])
        half = round(width * dbu) / 2
        return [(layer, min(x0, x1) - half, min(y0, y1) - half, max(x0, x1) + half, max(y0, y1) + half)]
    if element[0] == "rect":
        _, layer, x, y, dx0, dy0, dx1, dy1 = element
        return [(layer, x + dx0, y + dy0, x + dx1, y + dy1)]
    _, layer, name, x, y = element
    return [(metal, x - 200, y - 200, x + 200, y + 200) for metal in vias[name] if metal in widths]


# CONTEXT
def nondefault_rules(text):
    rules = {}
    match = section(text, "NONDEFAULTRULES")
    if match:
        for statement in statements(match.group(2)):
            rules[statement.split()[1]] = {layer: float(width) / 1000 for layer, width in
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


def context_of(text, lef_paths):
    widths, vias, cells = read_lef(lef_paths)
    vias.update(def_vias(text))
    dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    return {"widths": widths, "vias": vias, "cells": cells, "rules": nondefault_rules(text), "dbu": dbu}


def rule_of(statement, context):
    match = re.search(r"\+\s*NONDEFAULTRULE\s+(\S+)", statement)
    if not match:
        return {}
    if match.group(1) not in context["rules"]:
        fail(f"unknown rule {match.group(1)}")
    return context["rules"][match.group(1)]


def net_statements(text):
    return {net_name(statement): statement for statement in statements(section(text, "NETS").group(2))}


def read_list(path):
    return [line.split() for line in open(path).read().splitlines() if line.strip()]


# SCRATCH
def pin_list(statement):
    return re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", split_routing(statement)[0])


def contact_shapes(element, context, rule_widths):
    """An element's shapes for contact: a via meets its metals at its centre."""
    if element[0] == "via":
        x, y = element[3], element[4]
        return [(layer, x, y, x, y) for layer in context["vias"][element[2]] if layer in context["widths"]]
    return element_rects(element, context, rule_widths)


def components_of(element_list, pins, context, rule_widths, placed):
    """Joined groups of a net's elements and pins: a list of (element indices, pins)."""
    shapes = [contact_shapes(element, context, rule_widths) for element in element_list]
    pin_shapes = [pin_rects(placed[instance], pin, context) if instance != "PIN" else [] for instance, pin in pins]
    parent = list(range(len(element_list) + len(pins)))

    def root(node):
        while parent[node] != node:
            parent[node] = parent[parent[node]]
            node = parent[node]
        return node

    for first in range(len(element_list)):
        for second in range(first + 1, len(element_list)):
            if any(touches(x, y) for x in shapes[first] for y in shapes[second]):
                parent[root(first)] = root(second)
        for index, rects in enumerate(pin_shapes):
            if any(touches(x, y) for x in shapes[first] for y in rects):
                parent[root(first)] = root(len(element_list) + index)
    groups = {}
    for node in range(len(parent)):
        groups.setdefault(root(node), ([], []))
        if node < len(element_list):
            groups[root(node)][0].append(node)
        else:
            groups[root(node)][1].append(pins[node - len(element_list)])
    return list(groups.values())


def nearest_point(element_list, indices, context, rule_widths, towards, layers):
    best = None
    for index in indices:
        element = element_list[index]
        if element[0] != "seg" or element[1] not in layers:
            continue
        _, layer, taper, x0, y0, x1, y1 = element
        x = min(max(towards[0], min(x0, x1)), max(x0, x1))
        y = min(max(towards[1], min(y0, y1)), max(y0, y1))
        width = context["widths"][layer] if taper else rule_widths.get(layer, context["widths"][layer])
        score = abs(x - towards[0]) + abs(y - towards[1])
        if best is None or score < best[0]:
            best = (score, layer, x, y, round(width * context["dbu"]))
    return best[1:] if best else None


def scratch(args):
    """Every net but the listed ones becomes special wiring with its exact shapes, so that a router can touch
    nothing else. A listed net that is new is routed whole. A listed net that had wiring keeps it held too; its
    new pins, and old pins that a cut left apart, form a branch net ending on a pin placed where the cut left
    the wire, or else on its wire below Metal4 nearest them."""
    text = open(args.defin).read()
    route = {line[0] for line in read_list(args.nets)}
    context = context_of(text, args.lef)
    start_nets = net_statements(open(args.start).read())
    joints = {}
    if args.joints:
        for net, layer, x, y in read_list(args.joints):
            joints.setdefault(net, []).append((layer, int(x), int(y)))
    placed = components(text)
    nets = section(text, "NETS")
    special = section(text, "SPECIALNETS")
    pins_section = section(text, "PINS")
    if not nets or not special or not pins_section:
        fail("NETS, SPECIALNETS or PINS missing")
    routed_nets = []
    held = []
    taps = []
    for statement in statements(nets.group(2)):
        name = net_name(statement)
        head, wiring = split_routing(statement)
        if name in route and not (name in start_nets and wiring.strip()):
            routed_nets.append(statement)
            continue
        held_pins = pin_list(statement)
        rule_widths = rule_of(statement, context)
        net_elements = elements(wiring, context["vias"]) if wiring else []
        if name in route:
            old_pins = set(pin_list(start_nets[name]))
            groups = components_of(net_elements, held_pins, context, rule_widths, placed)
            main = max(groups, key=lambda group: (len([pin for pin in group[1] if pin in old_pins]), len(group[0])))
            if not main[0]:
                # Nothing of the old wire is left to branch from: the net is routed whole.
                routed_nets.append(head)
                continue
            branch_pins = [pin for pin in held_pins if pin not in main[1]]
            held_pins = [pin for pin in held_pins if pin in main[1]]
            if branch_pins:
                tap = None
                for layer, x, y in joints.get(name, []):
                    for index in main[0]:
                        if any(touches((layer, x, y, x, y), shape) for shape in contact_shapes(net_elements[index], context, rule_widths)):
                            width = round(rule_widths.get(layer, context["widths"][layer]) * context["dbu"])
                            tap = (layer, x, y, width)
                            break
                    if tap:
                        break
                if tap is None:
                    centres = [placed[instance] for instance, _ in branch_pins if instance in placed]
                    towards = (sum(c[2] for c in centres) / len(centres), sum(c[3] for c in centres) / len(centres))
                    tap = nearest_point(net_elements, main[0], context, rule_widths, towards, {"Metal2", "Metal3"}) or \
                        nearest_point(net_elements, main[0], context, rule_widths, towards, {"Metal1"})
                if tap is None:
                    fail(f"{name}: no wire below Metal4 to branch from")
                layer, x, y, width = tap
                half = width // 2
                branch = f"{name}__branch"
                routed_nets.append(f"- {branch} " + " ".join(f"( {i} {p} )" for i, p in branch_pins) +
                                   f" ( PIN {branch}__tap ) + USE SIGNAL")
                taps.append(f"- {branch}__tap + NET {branch} + DIRECTION INPUT + USE SIGNAL\n"
                            f"      + PORT\n        + LAYER {layer} ( -{half} -{half} ) ( {half} {half} )\n"
                            f"        + FIXED ( {int(x)} {int(y)} ) N")
        held_head = re.sub(r"\(\s*\S+\s+\S+\s*\)\s*", "", head)
        held_head = held_head.replace(f"- {name}", f"- {name} " + " ".join(f"( {i} {p} )" for i, p in held_pins), 1)
        held_head = re.sub(r"\+\s*NONDEFAULTRULE\s+\S+", "", held_head)
        lines = [held_head]
        paths = []
        for element in net_elements:
            if element[0] == "via":
                paths.append(f"{element[1]} 0 ( {element[3]} {element[4]} ) {element[2]}")
                continue
            for layer, x0, y0, x1, y1 in element_rects(element, context, rule_widths):
                x0, y0, x1, y1 = (int(value) for value in (x0, y0, x1, y1))
                # The reader takes no box with both sides odd; the router's
                # small patches can be so, and grow by one grid step of 5 nm
                # in the scratch.
                if (x1 - x0) % 2 and (y1 - y0) % 2:
                    x1 += 5
                lines.append(f"  + RECT {layer} ( {x0} {y0} ) ( {x1} {y1} )")
        if paths:
            lines.append("  + ROUTED " + "\n    NEW ".join(paths))
        held.append("\n".join(lines))
    old_special = statements(special.group(2))
    old_pins = statements(pins_section.group(2))
    edits = [(special, "SPECIALNETS", old_special + held), (nets, "NETS", routed_nets), (pins_section, "PINS", old_pins + taps)]
    out = text
    for match, section_name, entries in sorted(edits, key=lambda entry: -entry[0].start()):
        out = replace_section(out, match, section_name, entries)
    open(args.out, "w").write(out)
    print(f"scratch: {len(held)} nets held as special wiring, {len(routed_nets)} to route, {len(taps)} of them branches")


# SPLICE
def splice(args):
    """The listed nets take their wiring from the routed scratch DEF; a branch's wiring follows its net's own."""
    text = open(args.defin).read()
    routed = net_statements(open(args.routed).read())
    route = {line[0] for line in read_list(args.nets)}
    nets = section(text, "NETS")
    out_statements = []
    unrouted = []
    spliced = set()
    for statement in statements(nets.group(2)):
        name = net_name(statement)
        if name in route:
            head, old_wiring = split_routing(statement)
            if f"{name}__branch" in routed:
                new_wiring = split_routing(routed[f"{name}__branch"])[1].strip()
                if not new_wiring:
                    unrouted.append(name)
                new_wiring = re.sub(r"^\+\s*(ROUTED|FIXED|COVER)\s+", "NEW ", new_wiring)
                statement = head + "\n      " + old_wiring.strip() + ("\n      " + new_wiring if new_wiring else "")
                spliced.add(name)
            elif name in routed:
                wiring = split_routing(routed[name])[1].strip()
                if not wiring and head.count("(") >= 2:
                    unrouted.append(name)
                statement = head + ("\n      " + wiring if wiring else "")
                spliced.add(name)
            else:
                spliced.add(name)
        out_statements.append(statement)
    missing = route - spliced
    if missing:
        fail(f"nets not in the DEF: {' '.join(sorted(missing))}")
    open(args.out, "w").write(replace_section(text, nets, "NETS", out_statements))
    print(f"splice: {len(route)} nets, {len(unrouted)} of them with pins to join left without wires")
    if unrouted and args.require_routed:
        fail(f"nets left without wires: {' '.join(sorted(unrouted))}")


# CUT
def pin_rects(component, pin, context):
    """Pin rectangles of a placed cell in DEF units."""
    name, master, x, y, orient = component
    if master not in context["cells"]:
        fail(f"no LEF of {master}")
    width, height, pins = context["cells"][master]
    if pin not in pins:
        fail(f"{master} has no pin {pin}")
    dbu = context["dbu"]
    rects = []
    for layer, x0, y0, x1, y1 in pins[pin]:
        if orient == "N":
            box = (x0, y0, x1, y1)
        elif orient == "FS":
            box = (x0, height - y1, x1, height - y0)
        elif orient == "FN":
            box = (width - x1, y0, width - x0, y1)
        elif orient == "S":
            box = (width - x1, height - y1, width - x0, height - y0)
        else:
            fail(f"orientation {orient} of {name} is not handled")
        rects.append((layer, x + round(box[0] * dbu), y + round(box[1] * dbu), x + round(box[2] * dbu), y + round(box[3] * dbu)))
    return rects


def components(text):
    result = {}
    for statement in statements(section(text, "COMPONENTS").group(2)):
        match = re.match(r"-\s+(\S+)\s+(\S+)\s.*?\+\s*(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement, re.S)
        if match:
            name, master, x, y, orient = match.groups()
            result[name] = (name, master, int(x), int(y), orient)
    return result


def overlaps(first, second):
    return first[0] == second[0] and first[1] < second[3] and second[1] < first[3] and first[2] < second[4] and second[2] < first[4]


def touches(first, second):
    return first[0] == second[0] and first[1] <= second[3] and second[1] <= first[3] and first[2] <= second[4] and second[2] <= first[4]


def cut(args):
    """Takes off an old net the wiring that lands on a pin moved to another net, metal below Via3 that then
    joins none of its pins, and the stub that led to the pin, back to the nearest joint. The joints are
    written beside the DEF, for the new branch to start from."""
    text = open(args.defin).read()
    context = context_of(text, args.lef)
    placed = components(text)
    nets = section(text, "NETS")
    entries = {net_name(statement): statement for statement in statements(nets.group(2))}
    low_layers = {"Metal1", "Via1", "Metal2", "Via2", "Metal3"}
    log = []
    joint_lines = []
    moved = {}
    for instance, pin, old_net in read_list(args.moves):
        if old_net not in entries:
            fail(f"no net {old_net}")
        if instance not in placed:
            fail(f"no component {instance}")
        moved.setdefault(old_net, []).append((instance, pin))
    for name in (sum(read_list(args.reroute), []) if args.reroute else []):
        head, wiring = split_routing(entries[name])
        net_elements = elements(wiring, context["vias"]) if wiring else []
        for element in net_elements:
            if not element_layers(element, context["vias"]) <= {"Metal1", "Via1", "Metal2"}:
                fail(f"{name}: wiring above Metal2 cannot be routed anew")
        entries[name] = head
        log.append(f"{name}: all {len(net_elements)} shapes taken off, to be routed anew")
    for old_net, pins in moved.items():
        head, wiring = split_routing(entries[old_net])
        rule_widths = rule_of(entries[old_net], context)
        moved_shapes = [rect for instance, pin in pins for rect in pin_rects(placed[instance], pin, context)]
        kept_pins = pin_list(entries[old_net])
        net_elements = elements(wiring, context["vias"]) if wiring else []
        removed = {index for index, element in enumerate(net_elements)
                   if any(overlaps(shape, rect) for shape in element_rects(element, context, rule_widths) for rect in moved_shapes)}
        for index in removed:
            if not element_layers(net_elements[index], context["vias"]) <= low_layers:
                fail(f"{old_net}: a shape on a moved pin reaches above Metal3")
        # Metal that joins no pin any more, and stubs ending at nothing
        if all(instance != "PIN" for instance, _ in kept_pins):
            pin_shapes = [rect for instance, pin in kept_pins for rect in pin_rects(placed[instance], pin, context)]
            shapes = [contact_shapes(element, context, rule_widths) for element in net_elements]
            on_pin = [any(touches(a, b) for a in shapes[index] for b in pin_shapes) for index in range(len(net_elements))]
            neighbours = [set() for _ in net_elements]
            for first in range(len(net_elements)):
                for second in range(first + 1, len(net_elements)):
                    if any(touches(a, b) for a in shapes[first] for b in shapes[second]):
                        neighbours[first].add(second)
                        neighbours[second].add(first)
            # An end is a wire's end point on its layer, or a via's centre on
            # each of its metals; a patch rides on what it touches.
            def ends(element):
                if element[0] == "seg":
                    return [(element[1], element[3], element[4], element[3], element[4]),
                            (element[1], element[5], element[6], element[5], element[6])]
                if element[0] == "via":
                    return contact_shapes(element, context, rule_widths)
                return []

            changed = True
            while changed:
                changed = False
                for index, element in enumerate(net_elements):
                    if index in removed or not element_layers(element, context["vias"]) <= low_layers:
                        continue
                    live = [other for other in neighbours[index] - removed]
                    if element[0] == "rect":
                        own = element_rects(element, context, rule_widths)
                        dangling = not any(net_elements[other][0] != "rect" and other not in removed and
                                           any(touches(a, b) for a in own
                                               for b in element_rects(net_elements[other], context, rule_widths))
                                           for other in range(len(net_elements)))
                    else:
                        dangling = any(
                            not any(touches(end, pin) for pin in pin_shapes)
                            and not any(net_elements[other][0] != "rect" and
                                        any(touches(end, shape) for shape in shapes[other]) for other in live)
                            for end in ends(element))
                    if dangling:
                        removed.add(index)
                        changed = True
            for index in range(len(net_elements)):
                if index in removed:
                    continue
                for other in neighbours[index] & removed:
                    for shape in contact_shapes(net_elements[other], context, rule_widths):
                        for own in contact_shapes(net_elements[index], context, rule_widths):
                            if touches(shape, own):
                                x = (max(shape[1], own[1]) + min(shape[3], own[3])) / 2
                                y = (max(shape[2], own[2]) + min(shape[4], own[4])) / 2
                                joint_lines.append(f"{old_net} {own[0]} {int(x)} {int(y)}")
                                break
        remaining = [element for index, element in enumerate(net_elements) if index not in removed]
        entries[old_net] = head + ("\n      " + wiring_text(remaining) if remaining else "")
        log.append(f"{old_net}: {len(removed)} shapes taken off at " + ", ".join(f"{i}/{p}" for i, p in pins) +
                   "".join(f"; {element_text(net_elements[index])}" for index in sorted(removed)))
    out_statements = [entries[net_name(statement)] for statement in statements(nets.group(2))]
    open(args.out, "w").write(replace_section(text, nets, "NETS", out_statements))
    open(args.out + ".log", "w").write("\n".join(log) + "\n")
    open(args.out + ".joints", "w").write("\n".join(sorted(set(joint_lines))) + ("\n" if joint_lines else ""))
    print("\n".join(log))


# COMPARE
def compare(args):
    """Every net but the listed ones keeps its wiring exactly; the listed ones keep what the cut left and add
    wiring on the allowed layers only. Lists each changed net's new layers and length."""
    start = open(args.start).read()
    final = open(args.defin).read()
    context = context_of(final, args.lef)
    before = net_statements(start)
    after = net_statements(final)
    cut_text = open(args.cut).read() if args.cut else None
    cut_nets = net_statements(cut_text) if cut_text else {}
    route = {line[0] for line in read_list(args.nets)}
    rerouted = {line[0] for line in read_list(args.reroute)} if args.reroute else set()
    allowed = set(args.layers.split(","))
    faults = []
    for name, statement in before.items():
        if name not in after:
            faults.append(f"{name} is gone")
        elif name not in route and " ".join(split_routing(statement)[1].split()) != " ".join(split_routing(after[name])[1].split()):
            faults.append(f"{name} changed its wiring")
    dbu = context["dbu"]
    for name in sorted(route):
        if name not in after:
            faults.append(f"{name} is not in the final DEF")
            continue
        old = set(elements(split_routing(cut_nets.get(name, before.get(name, "")))[1], context["vias"])) if name in before else set()
        new = set(elements(split_routing(after[name])[1], context["vias"]))
        lost = old - new
        added = new - old
        layers = set()
        for element in added:
            layers |= element_layers(element, context["vias"])
        length = sum(abs(element[5] - element[3]) + abs(element[6] - element[4]) for element in added if element[0] == "seg") / dbu
        if lost and name not in rerouted:
            faults.append(f"{name} lost {len(lost)} of its shapes, such as {element_text(sorted(lost)[0])}")
        if not layers <= allowed:
            faults.append(f"{name} gained wiring on {' '.join(sorted(layers - allowed))}")
        print(f"{name}: {'new' if name not in before else 'changed'}, {len(added)} shapes added on "
              f"{' '.join(sorted(layers)) or 'no layer'}, {length:.1f} um of wire")
    for fault in faults:
        print(f"fault: {fault}")
    print(f"compare: {len(before)} nets, {len(route)} routed, {len(faults)} faults")
    if faults:
        sys.exit(1)


# FILLERS UNDER WIRES
def covered_fillers(args):
    """Fillers under any net's wiring on the given layers, so that nothing placed there meets a held wire."""
    text = open(args.defin).read()
    context = context_of(text, args.lef)
    dbu = context["dbu"]
    rows = {}
    for name, master, x, y, orient in components(text).values():
        if master.startswith("sg13g2_fill_"):
            if master not in context["cells"]:
                fail(f"no size for {master}")
            width, height, _ = context["cells"][master]
            rows.setdefault(y, []).append((x, x + round(width * dbu), y + round(height * dbu), name))
    layers = set(args.layer)
    covered = set()
    for statement in statements(section(text, "NETS").group(2)):
        wiring = split_routing(statement)[1]
        if not wiring:
            continue
        rule_widths = rule_of(statement, context)
        for element in elements(wiring, context["vias"]):
            for layer, x0, y0, x1, y1 in element_rects(element, context, rule_widths):
                if layer not in layers:
                    continue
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
    for name in ("scratch", "splice", "cut", "compare", "covered"):
        command = commands.add_parser(name)
        command.add_argument("--def", dest="defin", required=True)
        command.add_argument("--lef", action="extend", nargs="+", default=[])
        command.add_argument("--out")
    for name in ("scratch", "splice", "compare"):
        commands.choices[name].add_argument("--nets", required=True)
    commands.choices["scratch"].add_argument("--start", required=True, help="the layout before the edit, whose pins of each net are old")
    commands.choices["scratch"].add_argument("--joints", help="where cuts left each net's wire")
    commands.choices["splice"].add_argument("--routed", required=True)
    commands.choices["splice"].add_argument("--require-routed", action="store_true")
    commands.choices["cut"].add_argument("--moves", required=True)
    commands.choices["cut"].add_argument("--reroute", help="nets whose wiring is taken off whole, to be routed anew")
    commands.choices["compare"].add_argument("--start", required=True)
    commands.choices["compare"].add_argument("--cut")
    commands.choices["compare"].add_argument("--reroute", help="nets routed anew, which may lose their old shapes")
    commands.choices["compare"].add_argument("--layers", default="Metal1,Via1,Metal2,Via2,Metal3")
    commands.choices["covered"].add_argument("--layer", action="append", required=True)
    args = parser.parse_args()
    {"scratch": scratch, "splice": splice, "cut": cut, "compare": compare, "covered": covered_fillers}[args.command](args)


if __name__ == "__main__":
    main()
