#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys
from collections import Counter
from pathlib import Path

KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
LIBERTY = KIT / "sg13g2_stdcell" / "lib" / "sg13g2_stdcell_typ_1p20V_25C.lib"
KINDS = ("inv_1", "inv_4", "nand2_1", "nor2_1", "a21oi_1", "o21ai_1", "mux2_1", "xor2_1",
         "dlygate4sd1_1", "dlygate4sd3_1", "sdfrbpq_1")
SPARE = re.compile(r"spare_(\d+)_(\d+)_(\w+)$")
PLAIN = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*$")
TIES = {"LOW": "low", "HIGH": "high"}


def fail(message):
    sys.exit(f"revb_patch: {message}")


# LIBERTY
def pin_directions(paths):
    """Direction of every pin of every cell, outside the test_cell groups."""
    cells = {}
    for path in paths:
        cell = pin = skip = cell_depth = pin_depth = None
        depth = 0
        for line in open(path):
            text = line.strip()
            opened = text.count("{") - text.count("}")
            if skip is not None:
                depth += opened
                if depth <= skip:
                    skip = None
                continue
            if text.startswith("test_cell"):
                skip = depth
                depth += opened
                continue
            match = re.match(r'(cell|pin)\s*\(\s*"?([\w\[\]]+)"?\s*\)', text)
            if match and match.group(1) == "cell" and cell is None:
                cell, cell_depth = cells.setdefault(match.group(2), {}), depth
            elif match and match.group(1) == "pin" and cell is not None and pin is None:
                pin, pin_depth = match.group(2), depth
            elif pin is not None and depth == pin_depth + 1:
                direction = re.match(r'direction\s*:\s*"?(\w+)"?', text)
                if direction:
                    cell[pin] = direction.group(1)
            depth += opened
            if pin is not None and depth <= pin_depth:
                pin = None
            if cell is not None and depth <= cell_depth:
                cell = None
    return cells


# NETLIST
TOKEN = re.compile(r"(?P<skip>\s+|//[^\n]*|/\*.*?\*/)|(?P<escaped>\\\S+)|(?P<word>[A-Za-z_][\w$]*)"
                   r"|(?P<number>\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+)|(?P<mark>[^\s])", re.S)


class Instance:
    def __init__(self, cell, name, start, end):
        self.cell, self.name, self.start, self.end = cell, name, start, end
        self.pins = {}  # pin: list of (net, text)


class Netlist:
    def __init__(self, path):
        self.text = open(path).read()
        self.tokens = [(match.lastgroup, match.group(), match.start(), match.end())
                       for match in TOKEN.finditer(self.text) if match.lastgroup != "skip"]
        self.instances = {}
        self.nets = {}  # net: its text in the netlist
        self.ports = {}
        self.last_wire_end = None
        self._read()

    def _read(self):
        tokens, at = self.tokens, 0
        while at < len(tokens) and tokens[at][1] != "module":
            at += 1
        if at == len(tokens):
            fail("the netlist holds no module")
        while tokens[at][1] != ";":
            at += 1
        at += 1
        while at < len(tokens) and tokens[at][1] != "endmodule":
            kind = tokens[at][1]
            if kind in ("input", "output", "inout", "wire"):
                at = self._declaration(at)
            elif kind == "assign":
                fail("assign statements are not handled")
            else:
                at = self._instance(at)
        if at == len(tokens):
            fail("the module has no endmodule")
        if len(self.tokens) > at + 1 and any(token[1] == "module" for token in tokens[at + 1:]):
            fail("the netlist holds more than one module")

    def _name(self, token):
        kind, text = token[0], token[1]
        if kind == "escaped":
            return text[1:], text + " "
        if kind == "word":
            return text, text
        fail(f"a name was expected at offset {token[2]}, found {text!r}")

    def _declaration(self, at):
        tokens = self.tokens
        kind = tokens[at][1]
        at += 1
        width = None
        if tokens[at][1] == "[":
            width = (int(tokens[at + 1][1]), int(tokens[at + 3][1]))
            at += 5
        while tokens[at][1] != ";":
            if tokens[at][1] != ",":
                name, text = self._name(tokens[at])
                bits = [(name, text)]
                if width:
                    bits = [(f"{name}[{bit}]", f"{text}[{bit}]") for bit in range(min(width), max(width) + 1)]
                for net, net_text in bits:
                    self.nets[net] = net_text
                    if kind != "wire":
                        self.ports[net] = kind
                if kind != "wire" and width:
                    self.ports[name] = (kind, width)
            at += 1
        if kind == "wire":
            self.last_wire_end = tokens[at][3]
        return at + 1

    def _net(self, at):
        tokens = self.tokens
        kind, text = tokens[at][0], tokens[at][1]
        if kind == "number":
            return [("CONST " + text, text)], at + 1
        name, name_text = self._name(tokens[at])
        if at + 3 < len(tokens) and tokens[at + 1][1] == "[" and tokens[at + 3][1] == "]":
            bit = tokens[at + 2][1]
            return [(f"{name}[{bit}]", f"{name_text}[{bit}]")], at + 4
        port = self.ports.get(name)
        if isinstance(port, tuple):
            msb, lsb = port[1]
            step = -1 if msb >= lsb else 1
            return [(f"{name}[{bit}]", f"{name_text}[{bit}]") for bit in range(msb, lsb + step, step)], at + 1
        return [(name, name_text)], at + 1

    def _instance(self, at):
        tokens = self.tokens
        start = tokens[at][2]
        cell, _ = self._name(tokens[at])
        name, _ = self._name(tokens[at + 1])
        if tokens[at + 2][1] != "(":
            fail(f"instance {name}: parameters or an unexpected form at offset {tokens[at + 2][2]}")
        instance = Instance(cell, name, start, None)
        at += 3
        while tokens[at][1] != ")":
            if tokens[at][1] == ",":
                at += 1
                continue
            if tokens[at][1] != ".":
                fail(f"instance {name}: connections by order are not handled")
            pin = tokens[at + 1][1]
            at += 3
            nets = []
            if tokens[at][1] == "{":
                at += 1
                while tokens[at][1] != "}":
                    if tokens[at][1] == ",":
                        at += 1
                        continue
                    more, at = self._net(at)
                    nets.extend(more)
                at += 1
            elif tokens[at][1] != ")":
                nets, at = self._net(at)
            if tokens[at][1] != ")":
                fail(f"instance {name}, pin {pin}: unexpected {tokens[at][1]!r}")
            at += 1
            instance.pins[pin] = nets
            for net, text in nets:
                if not net.startswith("CONST "):
                    self.nets.setdefault(net, text)
        if tokens[at + 1][1] != ";":
            fail(f"instance {name} does not end with ';'")
        instance.end = tokens[at + 1][3]
        if name in self.instances:
            fail(f"instance {name} is declared twice")
        self.instances[name] = instance
        return at + 2


# PATCH
def plain_name(name):
    """A name as the netlist spells it, escaped or not, in the plain form used here."""
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_patch(path):
    try:
        patch = json.load(open(path))
    except (OSError, ValueError) as error:
        fail(f"{path}: {error}")
    if not isinstance(patch.get("cells"), list) or not isinstance(patch.get("moves"), list):
        fail(f"{path}: 'cells' and 'moves' must be lists")
    names = set()
    for cell in patch["cells"]:
        for key in ("name", "kind", "inputs", "output", "near", "note"):
            if key not in cell:
                fail(f"{path}: cell {cell.get('name', '?')} has no '{key}'")
        if not isinstance(cell["inputs"], dict):
            fail(f"{path}: the inputs of cell {cell['name']} must be a map of pin to net")
        cell["inputs"] = {pin: net if net in TIES else plain_name(net) for pin, net in cell["inputs"].items()}
        cell["output"] = plain_name(cell["output"])
        if cell["name"] in names:
            fail(f"cell {cell['name']} is named twice")
        names.add(cell["name"])
    for move in patch["moves"]:
        for key in ("instance", "pin", "to", "note"):
            if key not in move:
                fail(f"{path}: a move of {move.get('instance', '?')} has no '{key}'")
        move["instance"], move["to"] = plain_name(move["instance"]), plain_name(move["to"])
    return patch


def apply(netlist, directions, patch, mapping):
    instances = netlist.instances

    def direction(instance, pin):
        return directions.get(instance.cell, {}).get(pin)

    # Drivers and loads of every net
    drivers, loads = {}, {}
    for net, kind in netlist.ports.items():
        if isinstance(kind, str):
            (drivers if kind == "input" else loads).setdefault(net, []).append(("PORT", net))
    for instance in instances.values():
        for pin, nets in instance.pins.items():
            for net, _ in nets:
                way = direction(instance, pin)
                (drivers if way == "output" else loads).setdefault(net, []).append((instance.name, pin if way else pin + "?"))

    # Free spares by kind
    free = {}
    for name, instance in instances.items():
        match = SPARE.match(name)
        if not match or match.group(3) not in KINDS:
            continue
        low = f"spare_{match.group(1)}_low"
        inputs = [pin for pin, way in directions.get(instance.cell, {}).items() if way == "input"]
        tied = bool(inputs) and all([net for net, _ in instance.pins.get(pin, [])] == [low] for pin in inputs)
        unused = all(direction(instance, pin) != "output" for pin in instance.pins)
        if tied and unused:
            free.setdefault(match.group(3), []).append(name)
    for kind in free:
        free[kind].sort(key=lambda name: tuple(int(part) for part in SPARE.match(name).groups()[:2]))

    # Spares taken
    cells = patch["cells"]
    for name in mapping:
        if name not in {cell["name"] for cell in cells}:
            fail(f"the mapping names {name}, which is no cell of the patch")
    taken = {}
    for cell in cells:
        kind = cell["kind"]
        if kind not in KINDS:
            fail(f"cell {cell['name']}: {kind} is not in the spare mix ({', '.join(KINDS)})")
        spare = mapping.get(cell["name"])
        if spare is not None:
            if spare not in instances:
                fail(f"cell {cell['name']}: no instance {spare}")
            if not SPARE.match(spare) or SPARE.match(spare).group(3) != kind:
                fail(f"cell {cell['name']}: {spare} is not a spare {kind}")
            if spare in taken.values():
                fail(f"cell {cell['name']}: {spare} is mapped twice")
            if spare not in free.get(kind, []):
                fail(f"cell {cell['name']}: {spare} is not free")
            taken[cell["name"]] = spare
    for cell in cells:
        if cell["name"] in taken:
            continue
        choices = [spare for spare in free.get(cell["kind"], []) if spare not in taken.values()]
        if not choices:
            fail(f"cell {cell['name']}: no free spare {cell['kind']} left")
        taken[cell["name"]] = choices[0]

    # Pins of each kind
    def kind_pins(kind):
        pins = directions.get("sg13g2_" + kind)
        if not pins:
            fail(f"the Liberty has no cell sg13g2_{kind}")
        outputs = [pin for pin, way in pins.items() if way == "output"]
        if len(outputs) != 1:
            fail(f"sg13g2_{kind} has {len(outputs)} outputs")
        return sorted(pin for pin, way in pins.items() if way == "input"), outputs[0]

    # New connections: (instance, pin) -> net
    connect = {}
    new_nets = {}
    driven_by_patch = {}
    for cell in cells:
        inputs, output = kind_pins(cell["kind"])
        spare = taken[cell["name"]]
        if sorted(cell["inputs"]) != inputs:
            given = ", ".join(sorted(cell["inputs"]))
            fail(f"cell {cell['name']}: {cell['kind']} has inputs {', '.join(inputs)}, the patch gives {given}")
        group = SPARE.match(spare).group(1)
        for pin, net in cell["inputs"].items():
            connect[(spare, pin)] = f"spare_{group}_{TIES[net]}" if net in TIES else net
        net = cell["output"]
        if net in driven_by_patch:
            fail(f"net {net} is the output of both {driven_by_patch[net]} and {cell['name']}")
        driven_by_patch[net] = cell["name"]
        connect[(spare, output)] = net

    moved = set()
    for move in patch["moves"]:
        instance = instances.get(move["instance"])
        if instance is None:
            fail(f"move: no instance {move['instance']}")
        if SPARE.match(instance.name):
            fail(f"move: {instance.name} is a spare; connect it as a patch cell")
        key = (instance.name, move["pin"])
        if key in moved:
            fail(f"move: {instance.name}/{move['pin']} is already moved")
        moved.add(key)
        nets = instance.pins.get(move["pin"])
        if nets is None:
            fail(f"move: {instance.name} has no pin {move['pin']}")
        if len(nets) != 1 or nets[0][0].startswith("CONST "):
            fail(f"move: {instance.name}/{move['pin']} is not on a single net")
        if direction(instance, move["pin"]) is None:
            fail(f"move: the direction of {instance.name}/{move['pin']} ({instance.cell}) is unknown")
        if move["to"] == nets[0][0]:
            fail(f"move: {instance.name}/{move['pin']} is already on {move['to']}")
        connect[key] = move["to"]

    # Nets that lose or gain a driver
    freed = {old for name, pin in moved if direction(instances[name], pin) == "output" for old, _ in instances[name].pins[pin]}
    for net in driven_by_patch:
        if net in netlist.nets and net not in freed:
            fail(f"net {net} already has a driver; move it off first")

    created = set(driven_by_patch) | {move["to"] for move in patch["moves"]
                                      if direction(instances[move["instance"]], move["pin"]) == "output"}
    for cell in cells:
        for pin, net in cell["inputs"].items():
            if net not in TIES and net not in netlist.nets and net not in created:
                fail(f"cell {cell['name']}, pin {pin}: unknown net {net}")
    for move in patch["moves"]:
        if move["to"] not in netlist.nets and move["to"] not in created:
            fail(f"move: {move['instance']}/{move['pin']} goes to {move['to']}, which is no net and is driven by nothing")

    # Every net after the patch: one driver, and loads for the new ones
    after_drivers = {net: list(pins) for net, pins in drivers.items()}
    after_loads = {net: list(pins) for net, pins in loads.items()}
    for (name, pin), net in connect.items():
        way = direction(instances[name], pin)
        for old, _ in instances[name].pins.get(pin, []):
            table = after_drivers if way == "output" else after_loads
            if (name, pin) in table.get(old, []):
                table[old].remove((name, pin))
        if net not in netlist.nets:
            if not PLAIN.match(net):
                fail(f"new net {net!r} is not a plain identifier")
            new_nets[net] = net
        (after_drivers if way == "output" else after_loads).setdefault(net, []).append((name, pin))
    touched = set(connect.values()) | {old for name, pin in connect for old, _ in instances[name].pins.get(pin, [])}
    for net in sorted(touched):
        if net.startswith("spare_"):
            continue
        unknown = [pin for pin in after_loads.get(net, []) if pin[1].endswith("?")]
        if unknown and not after_drivers.get(net):
            fail(f"net {net}: the driver cannot be told among {unknown}")
        count = len(after_drivers.get(net, []))
        if net not in netlist.nets and net not in driven_by_patch and count == 0:
            fail(f"unknown net {net}")
        if count != 1 and not unknown:
            fail(f"net {net} would have {count} drivers: {after_drivers.get(net, [])}")
        if net in new_nets and not after_loads.get(net):
            fail(f"new net {net} would drive nothing")
    return taken, connect, new_nets


# PATCHED NETLIST
def write(netlist, connect, new_nets, path):
    edited = {}
    for (name, pin), net in connect.items():
        edited.setdefault(name, {})[pin] = net
    if netlist.last_wire_end is None:
        fail("the netlist declares no wire, so the new nets have no place")
    declared = "".join(f"\n wire {net};" for net in sorted(new_nets))
    spans = [(netlist.last_wire_end, netlist.last_wire_end, declared)]
    for name, changes in edited.items():
        instance = netlist.instances[name]
        pins = {pin: nets[0][1] if len(nets) == 1 else "{" + ", ".join(text for _, text in nets) + "}"
                for pin, nets in instance.pins.items()}
        for pin, net in changes.items():
            pins[pin] = netlist.nets.get(net, net)
        label = name if PLAIN.match(name) else "\\" + name + " "
        text = f"{instance.cell} {label} (" + ",\n    ".join(f".{pin}({net})" for pin, net in pins.items()) + ");"
        spans.append((instance.start, instance.end, text))
    pieces, at = [], 0
    for start, end, text in sorted(spans):
        pieces.append(netlist.text[at:start])
        pieces.append(text)
        at = end
    pieces.append(netlist.text[at:])
    open(path, "w").write("".join(pieces))


def main():
    parser = argparse.ArgumentParser(description="Applies a metal-only patch to a routed netlist with its spare cells.")
    parser.add_argument("--patch", required=True, help="patch JSON: cells and moves")
    parser.add_argument("--netlist", help="routed netlist; the patch's own 'netlist' by default")
    parser.add_argument("--out", help="patched netlist")
    parser.add_argument("--mapping", help="JSON {cell name: spare instance} that fixes some or all choices")
    parser.add_argument("--write-mapping", help="JSON of the spare taken for every cell")
    parser.add_argument("--count", help="JSON {kind: cells}")
    parser.add_argument("--liberty", action="append", help="Liberty files for pin directions (the kit's typical by default)")
    args = parser.parse_args()

    patch = read_patch(args.patch)
    netlist_path = args.netlist or patch.get("netlist")
    if not netlist_path:
        fail("no netlist: give --netlist or 'netlist' in the patch")
    if not Path(netlist_path).is_file():
        fail(f"no netlist {netlist_path}")
    for path in args.liberty or [LIBERTY]:
        if not Path(path).is_file():
            fail(f"no Liberty {path}")
    directions = pin_directions(args.liberty or [LIBERTY])
    mapping = {}
    if args.mapping:
        try:
            mapping = {name: plain_name(spare) for name, spare in json.load(open(args.mapping)).items()}
        except (OSError, ValueError, AttributeError) as error:
            fail(f"{args.mapping}: {error}")

    netlist = Netlist(netlist_path)
    taken, connect, new_nets = apply(netlist, directions, patch, mapping)
    if args.out:
        write(netlist, connect, new_nets, args.out)
    if args.write_mapping:
        open(args.write_mapping, "w").write(json.dumps(taken, indent=2) + "\n")
    counts = Counter(cell["kind"] for cell in patch["cells"])
    if args.count:
        open(args.count, "w").write(json.dumps(dict(sorted(counts.items())), indent=2) + "\n")
    for cell in patch["cells"]:
        print(f"{cell['name']}: {cell['kind']} on {taken[cell['name']]} -> {cell['output']}")
    for move in patch["moves"]:
        print(f"{move['instance']}/{move['pin']} -> {move['to']}")
    print(f"{len(patch['cells'])} cells ({', '.join(f'{count} {kind}' for kind, count in sorted(counts.items()))}), "
          f"{len(patch['moves'])} pins moved, {len(new_nets)} new nets")
    return 0


if __name__ == "__main__":
    sys.exit(main())
