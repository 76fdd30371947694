#!/usr/bin/env python3
import argparse
import json
import re
import sys
from collections import defaultdict
from pathlib import Path


class EcoError(Exception):
    pass


def unescape(name):
    return name.replace("\\", "")


def escape(name):
    return re.sub(r"([\[\]])", r"\\\1", name)


# technology and cells

class Technology:
    def __init__(self, lef_paths):
        self.order = []
        self.width = {}
        self.vias = {}
        self.pins = {}
        self.sizes = {}
        for path in lef_paths:
            if not Path(path).is_file():
                raise EcoError(f"no LEF {path}")
            self._read(Path(path).read_text())
        if not self.order:
            raise EcoError("no routing layer in the LEFs")

    def _read(self, text):
        for match in re.finditer(r"^LAYER\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.S | re.M):
            name, body = match.group(1), match.group(2)
            kind = re.search(r"^\s*TYPE\s+(\w+)", body, re.M)
            if not kind or kind.group(1) not in ("ROUTING", "CUT"):
                continue
            if name == "Cont":
                continue
            self.order.append(name)
            width = re.search(r"^\s*WIDTH\s+([\d.]+)\s*;", body, re.M)
            if width and kind.group(1) == "ROUTING":
                self.width[name] = round(float(width.group(1)) * 1000)
        for match in re.finditer(r"^\s*VIA\s+(\S+).*?$(.*?)^\s*END\s+\1\s*$", text, re.S | re.M | re.I):
            layers = re.findall(r"^\s*LAYER\s+(\S+)\s*;", match.group(2), re.M)
            self.vias[match.group(1)] = sorted(set(layers), key=lambda layer: self.rank(layer))
        for match in re.finditer(r"^MACRO\s+(\S+)\s*$(.*?)^END\s+\1\s*$", text, re.S | re.M):
            pins = {}
            for pin in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", match.group(2), re.S | re.M):
                direction = re.search(r"^\s*DIRECTION\s+(\w+)", pin.group(2), re.M)
                use = re.search(r"^\s*USE\s+(\w+)", pin.group(2), re.M)
                pins[pin.group(1)] = (direction.group(1) if direction else "INOUT",
                                      use.group(1) if use else "SIGNAL")
            self.pins[match.group(1)] = pins
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2), re.M)
            if size:
                self.sizes[match.group(1)] = (round(float(size.group(1)) * 1000), round(float(size.group(2)) * 1000))

    def rank(self, layer):
        return self.order.index(layer) if layer in self.order else len(self.order)

    def layers_up_to(self, top):
        if top not in self.order:
            raise EcoError(f"no layer {top} in the technology LEF")
        return self.order[: self.order.index(top) + 1]

    def via_layers(self, name, defined):
        if name in defined:
            return defined[name]
        if name not in self.vias:
            raise EcoError(f"via {name} is defined neither in the LEFs nor in the DEF")
        return self.vias[name]


# DEF reading

SECTIONS = ("COMPONENTS", "PINS", "SPECIALNETS", "NETS", "VIAS", "NONDEFAULTRULES")


class Section:
    def __init__(self, name, header):
        self.name = name
        self.header = header
        self.order = []
        self.entries = {}

    def add(self, text):
        name = unescape(text.split(None, 2)[1])
        if name in self.entries:
            raise EcoError(f"{self.name}: {name} appears twice")
        self.order.append(name)
        self.entries[name] = text

    def write(self, out):
        out.write(re.sub(r"\d+", str(len(self.order)), self.header, count=1))
        for name in self.order:
            out.write(self.entries[name])
        out.write(f"END {self.name}\n")


class Def:
    def __init__(self, path):
        self.path = path
        self.parts = []
        self.sections = {}
        section = None
        entry = []
        with open(path) as handle:
            for line in handle:
                if section is None:
                    words = line.split()
                    if len(words) == 3 and words[0] in SECTIONS and words[2] == ";":
                        section = Section(words[0], line)
                        self.sections[words[0]] = section
                        self.parts.append(section)
                    else:
                        self.parts.append(line)
                    continue
                stripped = line.lstrip()
                if stripped.startswith("END ") and stripped.split()[1] == section.name:
                    if entry:
                        section.add("".join(entry))
                        entry = []
                    section = None
                elif stripped.startswith("- "):
                    if entry:
                        section.add("".join(entry))
                    entry = [line]
                else:
                    if not entry:
                        raise EcoError(f"{path}: text before the first entry of {section.name}")
                    entry.append(line)
        if section is not None:
            raise EcoError(f"{path}: {section.name} has no end")
        for name in ("COMPONENTS", "NETS", "SPECIALNETS"):
            if name not in self.sections:
                raise EcoError(f"{path}: no {name} section")
        self.defined_vias = {}
        self.rules = {}

    def read_rules(self, technology):
        if "VIAS" in self.sections:
            for name, text in self.sections["VIAS"].entries.items():
                found = re.search(r"\+\s*LAYERS\s+(\S+)\s+(\S+)\s+(\S+)", text)
                if found:
                    self.defined_vias[name] = list(found.groups())
        if "NONDEFAULTRULES" in self.sections:
            for name, text in self.sections["NONDEFAULTRULES"].entries.items():
                self.rules[name] = {layer: int(width) for layer, width
                                    in re.findall(r"\+\s*LAYER\s+(\S+)\s+WIDTH\s+(\d+)", text)}

    def write(self, path):
        with open(path, "w") as out:
            for part in self.parts:
                if isinstance(part, Section):
                    part.write(out)
                else:
                    out.write(part)


# nets

def tokens_of(text):
    return text.replace("(", " ( ").replace(")", " ) ").replace(";", " ; ").split()


class Net:
    """A NETS entry: name, connections, properties and its routing statements."""

    def __init__(self, text):
        tokens = tokens_of(text)
        if tokens[0] != "-":
            raise EcoError(f"not a net entry: {text[:80]}")
        self.name = tokens[1]
        self.connections = []
        i = 2
        while i < len(tokens) and tokens[i] == "(":
            if tokens[i + 3] != ")":
                raise EcoError(f"net {self.name}: connection not understood")
            self.connections.append((tokens[i + 1], tokens[i + 2]))
            i += 4
        self.properties = []
        self.routing = []
        while i < len(tokens) and tokens[i] != ";":
            if tokens[i] != "+":
                raise EcoError(f"net {self.name}: '{tokens[i]}' where a property was expected")
            keyword = tokens[i + 1]
            j = i + 2
            while j < len(tokens) and tokens[j] not in ("+", ";"):
                j += 1
            if keyword in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                statement = []
                for token in tokens[i + 2:j]:
                    if token == "NEW":
                        self.routing.append(statement)
                        statement = []
                    else:
                        statement.append(token)
                self.routing.append(statement)
            else:
                self.properties.append(tokens[i + 1:j])
            i = j
        self.rule = next((prop[1] for prop in self.properties if prop[0] == "NONDEFAULTRULE"), None)

    def pin_set(self):
        return {(unescape(inst), pin) for inst, pin in self.connections}

    def text(self):
        head = f"    - {self.name}"
        for inst, pin in self.connections:
            head += f" ( {inst} {pin} )"
        for prop in self.properties:
            head += " + " + " ".join(prop)
        if not self.routing:
            return head + " ;\n"
        lines = [head]
        for number, statement in enumerate(self.routing):
            lines.append(("      + ROUTED " if number == 0 else "      NEW ") + " ".join(statement))
        return "\n".join(lines) + " ;\n"


class Statement:
    """One routing statement: a layer, points, vias and a patch."""

    def __init__(self, tokens, net):
        self.layer = tokens[0]
        self.taper = False
        self.points = []
        self.vias = []
        self.patch = None
        i = 1
        while i < len(tokens):
            token = tokens[i]
            if token == "TAPER":
                self.taper = True
                i += 1
            elif token == "(":
                end = tokens.index(")", i)
                values = tokens[i + 1:end]
                if len(values) != 2:
                    raise EcoError(f"net {net}: a point with an extension is not handled")
                previous = self.points[-1] if self.points else None
                x = previous[0] if values[0] == "*" else int(values[0])
                y = previous[1] if values[1] == "*" else int(values[1])
                self.points.append((x, y))
                i = end + 1
            elif token == "RECT":
                end = tokens.index(")", i)
                self.patch = tuple(int(value) for value in tokens[i + 2:end])
                i = end + 1
            elif token in ("MASK", "STYLE", "TAPERRULE", "VIRTUAL"):
                raise EcoError(f"net {net}: routing keyword {token} is not handled")
            elif not self.points:
                raise EcoError(f"net {net}: a via before any point")
            else:
                self.vias.append((token, self.points[-1]))
                i += 1
            if self.vias and self.points and i < len(tokens) and tokens[i] == "(":
                raise EcoError(f"net {net}: wire after a via in one statement is not handled")

    def rectangles(self, width):
        boxes = []
        if self.patch:
            x, y = self.points[0]
            boxes.append((x + self.patch[0], y + self.patch[1], x + self.patch[2], y + self.patch[3]))
        half = width // 2
        for (x1, y1), (x2, y2) in zip(self.points, self.points[1:]):
            if x1 != x2 and y1 != y2:
                raise EcoError("a diagonal wire")
            boxes.append((min(x1, x2) - half, min(y1, y2) - half, max(x1, x2) + half, max(y1, y2) + half))
        return boxes


def statements(net):
    return [Statement(tokens, net.name) for tokens in net.routing if tokens]


def net_layers(net, technology, layout):
    used = set()
    for statement in statements(net):
        if statement.points[1:] or statement.patch:
            used.add(statement.layer)
        for via, _ in statement.vias:
            used.update(technology.via_layers(via, layout.defined_vias))
    return used


def wire_width(statement, net, technology, layout):
    if net.rule and not statement.taper:
        rule = layout.rules.get(net.rule)
        if rule is None:
            raise EcoError(f"net {net.name}: no non-default rule {net.rule}")
        if statement.layer in rule:
            return rule[statement.layer]
    if statement.layer not in technology.width:
        raise EcoError(f"net {net.name}: no width for layer {statement.layer}")
    return technology.width[statement.layer]


def even_rectangles(box):
    """The special-net reader wants one side of a rectangle even: a box with two
    odd sides is drawn as two overlapping boxes one unit narrower."""
    x1, y1, x2, y2 = box
    if (x2 - x1) % 2 == 0 or (y2 - y1) % 2 == 0:
        return [box]
    if x2 - x1 > 1:
        return [(x1, y1, x2 - 1, y2), (x1 + 1, y1, x2, y2)]
    if y2 - y1 > 1:
        return [(x1, y1, x2, y2 - 1), (x1, y1 + 1, x2, y2)]
    raise EcoError(f"a one-unit square at {x1} {y1}")


def special_text(net, technology, layout):
    """A held net as a special net, its wires, vias and patches as special shapes
    that cover exactly what the regular wiring covers."""
    head = f"    - {net.name}"
    for inst, pin in net.connections:
        head += f" ( {inst} {pin} )"
    use = next((prop for prop in net.properties if prop[0] == "USE"), None)
    if use:
        head += " + " + " ".join(use)
    paths = []
    patches = []
    for statement in statements(net):
        width = wire_width(statement, net, technology, layout)
        half = width // 2
        for (x1, y1), (x2, y2) in zip(statement.points, statement.points[1:]):
            if x1 == x2 and y1 == y2:
                patches.append((statement.layer, (x1 - half, y1 - half, x1 + half, y1 + half)))
            elif y1 == y2:
                paths.append(f"{statement.layer} {width} ( {min(x1, x2) - half} {y1} ) ( {max(x1, x2) + half} {y1} )")
            elif x1 == x2:
                paths.append(f"{statement.layer} {width} ( {x1} {min(y1, y2) - half} ) ( {x1} {max(y1, y2) + half} )")
            else:
                raise EcoError(f"net {net.name}: a diagonal wire")
        for via, (x, y) in statement.vias:
            paths.append(f"{statement.layer} 0 ( {x} {y} ) {via}")
        if statement.patch:
            x, y = statement.points[0]
            patch = statement.patch
            patches.append((statement.layer, (x + patch[0], y + patch[1], x + patch[2], y + patch[3])))
    lines = [head]
    for number, path in enumerate(paths):
        lines.append(("      + ROUTED " if number == 0 else "      NEW ") + path)
    for layer, box in patches:
        for x1, y1, x2, y2 in even_rectangles(box):
            lines.append(f"      + RECT {layer} ( {x1} {y1} ) ( {x2} {y2} )")
    return "\n".join(lines) + " ;\n"


# edits

def read_edits(path):
    edits = []
    arity = {"create_net": 1, "disconnect": 2, "connect": 3, "resize": 2}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        if words[0] not in arity:
            raise EcoError(f"{path}:{number}: unknown edit '{words[0]}'")
        if len(words) != arity[words[0]] + 1:
            raise EcoError(f"{path}:{number}: {words[0]} takes {arity[words[0]]} names")
        edits.append((number, words[0], [unescape(word) for word in words[1:]]))
    if not edits:
        raise EcoError(f"{path}: no edit")
    return edits


def component_master(text):
    return text.split()[2]


def set_component_master(text, master):
    words = text.split(" ")
    index = [i for i, word in enumerate(words) if word][2]
    words[index] = master
    return " ".join(words)


def placement_of(text):
    found = re.search(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", text)
    return (found.group(2), found.group(3), found.group(4)) if found else None


def apply_edits(layout, technology, edits, path):
    components = layout.sections["COMPONENTS"]
    nets = layout.sections["NETS"]
    parsed = {}
    pin_owner = {}
    for name, text in nets.entries.items():
        net = Net(text)
        parsed[name] = net
        for inst, pin in net.connections:
            pin_owner[(unescape(inst), pin)] = name
    before = {name: parsed[name].pin_set() for name in parsed}
    created = []
    resized = {}

    def instance(name, number):
        if name not in components.entries:
            raise EcoError(f"{path}:{number}: no instance {name}")
        return components.entries[name]

    def master_pins(inst, number):
        master = component_master(instance(inst, number))
        if master not in technology.pins:
            raise EcoError(f"{path}:{number}: no LEF for {master}")
        return technology.pins[master]

    for number, kind, names in edits:
        if kind == "create_net":
            (name,) = names
            if name in nets.entries:
                raise EcoError(f"{path}:{number}: net {name} exists")
            net = Net(f"- {escape(name)} + USE SIGNAL ;")
            parsed[name] = net
            nets.order.append(name)
            nets.entries[name] = net.text()
            created.append(name)
        elif kind == "disconnect":
            inst, pin = names
            if pin not in master_pins(inst, number):
                raise EcoError(f"{path}:{number}: {inst} has no pin {pin}")
            owner = pin_owner.pop((inst, pin), None)
            if owner is None:
                raise EcoError(f"{path}:{number}: {inst}/{pin} is on no net")
            net = parsed[owner]
            net.connections = [(i, p) for i, p in net.connections if (unescape(i), p) != (inst, pin)]
        elif kind == "connect":
            inst, pin, name = names
            if pin not in master_pins(inst, number):
                raise EcoError(f"{path}:{number}: {inst} has no pin {pin}")
            if (inst, pin) in pin_owner:
                raise EcoError(f"{path}:{number}: {inst}/{pin} is on net {pin_owner[(inst, pin)]}; disconnect it first")
            if name not in parsed:
                raise EcoError(f"{path}:{number}: no net {name}")
            parsed[name].connections.append((instance(inst, number).split()[1], pin))
            pin_owner[(inst, pin)] = name
        elif kind == "resize":
            inst, master = names
            old = component_master(instance(inst, number))
            if master not in technology.pins:
                raise EcoError(f"{path}:{number}: no LEF for {master}")
            old_pins = {pin for pin, (_, use) in technology.pins[old].items() if use not in ("POWER", "GROUND")}
            new_pins = {pin for pin, (_, use) in technology.pins[master].items() if use not in ("POWER", "GROUND")}
            if old_pins != new_pins:
                raise EcoError(f"{path}:{number}: {old} and {master} differ in pins")
            components.entries[inst] = set_component_master(components.entries[inst], master)
            resized[inst] = (old, master)

    touched = {name for name in parsed if parsed[name].pin_set() != before.get(name)}
    for inst in resized:
        touched.update(name for (owner, _), name in pin_owner.items() if owner == inst)
    return parsed, sorted(touched), created, resized


ROTATED = {"E", "W", "FE", "FW"}


def overlaps(layout, technology, resized):
    """Cells that a resized cell now overlaps: a metal-only change has no room to grow."""
    components = layout.sections["COMPONENTS"].entries
    found = []
    for inst in resized:
        x, y, _ = placement_of(components[inst])
        width, height = technology.sizes[component_master(components[inst])]
        left, bottom = int(x), int(y)
        for name, text in components.items():
            if name == inst:
                continue
            place = placement_of(text)
            master = component_master(text)
            if not place or master not in technology.sizes:
                continue
            other_x, other_y = int(place[0]), int(place[1])
            other_width, other_height = technology.sizes[master]
            if place[2] in ROTATED:
                other_width, other_height = other_height, other_width
            if (other_x < left + width and left < other_x + other_width
                    and other_y < bottom + height and bottom < other_y + other_height):
                found.append((inst, name, master))
    return found


def check_drivers(parsed, touched, layout, technology):
    pins = layout.sections.get("PINS")
    notes = []
    for name in touched:
        if not parsed[name].connections:
            notes.append(f"net {name} is left without pins")
            continue
        drivers = 0
        loads = 0
        for inst, pin in parsed[name].connections:
            if inst == "PIN":
                text = pins.entries.get(unescape(pin), "") if pins else ""
                output = "DIRECTION INPUT" in text
            else:
                master = component_master(layout.sections["COMPONENTS"].entries[unescape(inst)])
                output = technology.pins[master][pin][0] == "OUTPUT"
            drivers += output
            loads += not output
        if drivers != 1:
            raise EcoError(f"net {name} has {drivers} drivers after the edits")
        if loads == 0:
            notes.append(f"net {name} drives nothing after the edits")
    return notes


def command_apply(args):
    technology = Technology(args.lef)
    layout = Def(args.defin)
    layout.read_rules(technology)
    edits = read_edits(args.edits)
    allowed = set(technology.layers_up_to(args.top_layer))
    parsed, touched, created, resized = apply_edits(layout, technology, edits, args.edits)
    for note in check_drivers(parsed, touched, layout, technology):
        print(f"eco: note: {note}")

    # the changed nets lose their wires, which must lie on layers the ECO may change
    for name in touched:
        if name not in created:
            outside = net_layers(parsed[name], technology, layout) - allowed
            if outside:
                raise EcoError(f"net {name} has wires on {', '.join(sorted(outside, key=technology.rank))}, "
                               f"above {args.top_layer}, which the ECO may not change")

    nets = layout.sections["NETS"]
    for name in touched:
        parsed[name].routing = []
        nets.entries[name] = parsed[name].text()
    layout.write(args.patched)

    # scratch: only the changed nets stay regular
    special = layout.sections["SPECIALNETS"]
    changed = set(touched)
    held = [name for name in nets.order if name not in changed]
    for name in held:
        special.order.append(name)
        special.entries[name] = special_text(parsed[name], technology, layout)
    nets.order = list(touched)
    layout.write(args.scratch)

    Path(args.nets).write_text("".join(f"{name}\n" for name in touched))
    print(f"eco: {len(edits)} edits, {len(touched)} nets to route, {len(created)} nets created, "
          f"{len(resized)} cells resized, {len(held)} nets held")
    for inst, (old, new) in resized.items():
        print(f"eco: resized {inst} {old} -> {new}")
    for inst, other, master in overlaps(layout, technology, resized):
        print(f"eco: note: resized {inst} overlaps {other} ({master})")
    for name in touched:
        print(f"eco: route {name}: {' '.join(f'{i}/{p}' for i, p in parsed[name].connections)}")


def command_splice(args):
    technology = Technology(args.lef)
    patched = Def(args.patched)
    patched.read_rules(technology)
    routed = Def(args.routed)
    names = Path(args.nets).read_text().split()
    allowed = set(technology.layers_up_to(args.top_layer))
    nets = patched.sections["NETS"]
    failures = []
    for name in names:
        if name not in routed.sections["NETS"].entries:
            raise EcoError(f"the routed DEF lacks net {name}")
        net = Net(routed.sections["NETS"].entries[name])
        if net.pin_set() != Net(nets.entries[name]).pin_set():
            raise EcoError(f"net {name} has other pins in the routed DEF")
        connected = len(net.connections) > 1
        if connected and not net.routing:
            failures.append(f"net {name} is not routed")
        outside = net_layers(net, technology, patched) - allowed
        if outside:
            failures.append(f"net {name} was routed on {', '.join(sorted(outside, key=technology.rank))}")
        nets.entries[name] = routed.sections["NETS"].entries[name]
    if failures:
        raise EcoError("; ".join(failures))
    patched.write(args.out)
    print(f"eco: {len(names)} nets spliced into {args.out}")


# comparison

def shapes_by_layer(net, technology, layout):
    layers = defaultdict(list)
    for statement in statements(net):
        width = wire_width(statement, net, technology, layout) if statement.points[1:] else 0
        for box in statement.rectangles(width):
            layers[statement.layer].append(("wire", net.name) + box)
        for via, point in statement.vias:
            for layer in technology.via_layers(via, layout.defined_vias):
                layers[layer].append(("via", net.name, via) + point)
    return layers


def layer_length(net, technology):
    lengths = defaultdict(int)
    for statement in statements(net):
        for (x1, y1), (x2, y2) in zip(statement.points, statement.points[1:]):
            lengths[statement.layer] += abs(x2 - x1) + abs(y2 - y1)
    return lengths


def command_compare(args):
    technology = Technology(args.lef)
    before = Def(args.before)
    after = Def(args.after)
    before.read_rules(technology)
    after.read_rules(technology)
    expected = set(Path(args.nets).read_text().split()) if args.nets else set()

    cells_before = before.sections["COMPONENTS"].entries
    cells_after = after.sections["COMPONENTS"].entries
    added = sorted(set(cells_after) - set(cells_before))
    removed = sorted(set(cells_before) - set(cells_after))
    moved = sorted(name for name in set(cells_before) & set(cells_after)
                   if placement_of(cells_before[name]) != placement_of(cells_after[name]))
    resized = sorted(name for name in set(cells_before) & set(cells_after)
                     if component_master(cells_before[name]) != component_master(cells_after[name]))

    nets_before = before.sections["NETS"].entries
    nets_after = after.sections["NETS"].entries
    changed = sorted(name for name in set(nets_before) & set(nets_after) if nets_before[name] != nets_after[name])
    new_nets = sorted(set(nets_after) - set(nets_before))
    lost_nets = sorted(set(nets_before) - set(nets_after))
    special_same = before.sections["SPECIALNETS"].entries == after.sections["SPECIALNETS"].entries
    others_same = all(before.sections[name].entries == after.sections[name].entries
                      for name in before.sections if name not in ("COMPONENTS", "NETS"))
    text_before = [part for part in before.parts if not isinstance(part, Section)]
    text_after = [part for part in after.parts if not isinstance(part, Section)]

    shapes_before = defaultdict(int)
    shapes_after = defaultdict(int)
    length_before = defaultdict(int)
    length_after = defaultdict(int)
    differing = defaultdict(list)
    for name in sorted(set(nets_before) | set(nets_after)):
        old = Net(nets_before[name]) if name in nets_before else None
        new = Net(nets_after[name]) if name in nets_after else None
        old_shapes = shapes_by_layer(old, technology, before) if old else {}
        new_shapes = shapes_by_layer(new, technology, after) if new else {}
        for layer in set(old_shapes) | set(new_shapes):
            a = sorted(old_shapes.get(layer, []))
            b = sorted(new_shapes.get(layer, []))
            shapes_before[layer] += len(a)
            shapes_after[layer] += len(b)
            if a != b:
                differing[layer].append(name)
        for layer, length in (layer_length(old, technology) if old else {}).items():
            length_before[layer] += length
        for layer, length in (layer_length(new, technology) if new else {}).items():
            length_after[layer] += length

    rerouted = sorted({name for names in differing.values() for name in names})
    layers = []
    for layer in sorted(set(shapes_before) | set(shapes_after), key=technology.rank):
        layers.append({
            "layer": layer,
            "shapes_before": shapes_before[layer], "shapes_after": shapes_after[layer],
            "length_um_before": length_before[layer] / 1000, "length_um_after": length_after[layer] / 1000,
            "changed": bool(differing.get(layer)),
            "nets": differing.get(layer, []),
        })
    unexpected = sorted((set(changed) | set(new_nets) | set(lost_nets)) - expected) if args.nets else []
    missing = sorted(expected - set(changed) - set(new_nets)) if args.nets else []
    result = {
        "before": str(args.before), "after": str(args.after),
        "cells_added": len(added), "cells_removed": len(removed),
        "cells_moved": len(moved), "cells_resized": len(resized),
        "resized": {name: [component_master(cells_before[name]), component_master(cells_after[name])]
                    for name in resized},
        "added": added, "removed": removed, "moved": moved,
        "nets_changed": len(changed) + len(new_nets) + len(lost_nets),
        "nets_rerouted": len(rerouted),
        "nets_created": new_nets, "nets_lost": lost_nets, "changed": sorted(set(changed) | set(new_nets)),
        "unexpected": unexpected, "expected_unchanged": missing,
        "special_nets_same": special_same, "other_sections_same": others_same,
        "header_same": text_before == text_after,
        "layers_changed": [entry["layer"] for entry in layers if entry["changed"]],
        "layers": layers,
    }
    if args.json:
        Path(args.json).write_text(json.dumps(result, indent=1) + "\n")
    print(f"compare: cells added {len(added)}, removed {len(removed)}, moved {len(moved)}, resized {len(resized)}")
    print(f"compare: nets changed {result['nets_changed']} (created {len(new_nets)}, lost {len(lost_nets)}), "
          f"nets rerouted {len(rerouted)}")
    print(f"compare: special nets {'same' if special_same else 'DIFFER'}, other sections "
          f"{'same' if others_same else 'DIFFER'}, header {'same' if result['header_same'] else 'DIFFERS'}")
    for entry in layers:
        print(f"compare: {entry['layer']:10} {'changed' if entry['changed'] else 'same':8}"
              f" shapes {entry['shapes_before']} -> {entry['shapes_after']},"
              f" wire {entry['length_um_before']:.1f} -> {entry['length_um_after']:.1f} um,"
              f" nets {len(entry['nets'])}")
    for name in changed + new_nets:
        print(f"compare: net {name}")
    if unexpected:
        print(f"compare: FAIL nets changed outside the list: {' '.join(unexpected)}")
    if missing:
        print(f"compare: note: listed nets unchanged: {' '.join(missing)}")
    if args.nets and (unexpected or added or removed or moved
                      or not special_same or not others_same or not result["header_same"]):
        return 1
    return 0


def main():
    parser = argparse.ArgumentParser(description="Metal-only ECO on a routed DEF.")
    commands = parser.add_subparsers(dest="command", required=True)
    apply = commands.add_parser(
        "apply", formatter_class=argparse.RawDescriptionHelpFormatter,
        help="apply an edit list, and write the patched DEF, the router's scratch DEF and the changed nets",
        epilog="edits, one a line, # comments:\n  create_net NET\n  disconnect INST PIN\n"
               "  connect INST PIN NET\n  resize INST MASTER")
    apply.add_argument("--def", dest="defin", required=True)
    apply.add_argument("--edits", required=True)
    apply.add_argument("--lef", nargs="+", required=True)
    apply.add_argument("--top-layer", required=True, help="highest layer whose wires the ECO may change")
    apply.add_argument("--patched", required=True)
    apply.add_argument("--scratch", required=True)
    apply.add_argument("--nets", required=True)
    splice = commands.add_parser("splice", help="put the routed nets of the scratch DEF into the patched DEF")
    splice.add_argument("--patched", required=True)
    splice.add_argument("--routed", required=True)
    splice.add_argument("--nets", required=True)
    splice.add_argument("--lef", nargs="+", required=True)
    splice.add_argument("--top-layer", required=True)
    splice.add_argument("--out", required=True)
    compare = commands.add_parser("compare", help="compare two DEFs cell by cell, net by net and layer by layer")
    compare.add_argument("--before", required=True)
    compare.add_argument("--after", required=True)
    compare.add_argument("--lef", nargs="+", required=True)
    compare.add_argument("--nets", help="the nets the ECO may change; others that differ fail")
    compare.add_argument("--json")
    args = parser.parse_args()
    try:
        status = {"apply": command_apply, "splice": command_splice, "compare": command_compare}[args.command](args)
    except EcoError as error:
        print(f"eco: error: {error}", file=sys.stderr)
        return 1
    return status or 0


if __name__ == "__main__":
    sys.exit(main())
