#!/usr/bin/env python3
import argparse
import math
import re
import sys
from collections import defaultdict
from pathlib import Path

SPARE_KINDS = {
    "inv": "sg13g2_inv_1",
    "nand2": "sg13g2_nand2_1",
    "nor2": "sg13g2_nor2_1",
    "aoi22": "sg13g2_a22oi_1",
    "oai21": "sg13g2_o21ai_1",
    "mux2": "sg13g2_mux2_1",
    "xor2": "sg13g2_xor2_1",
    "buf": "sg13g2_buf_4",
    "flop": "sg13g2_sdfrbpq_1",
}
SPARE_TIE = "sg13g2_tielo"
SPARE_NAME = re.compile(r"spare_c(\d+)_(\w+?)_(\d+)")
SPARE_PREFIX = "spare_c"

# flip-flops, latches and clock gates, as the kit's Liberty marks them (ff, latch, clock gating)
SEQUENTIAL = re.compile(r"sg13g2_(s?df|dl[hl]|s?lgcp)")
FLIP_FLOP = re.compile(r"sg13g2_s?df")
CLOCK_GATE_PINS = ("CLK", "GCLK")
PHYSICAL_CLASSES = {"SPACER": "fill", "WELLTAP": "tap", "ANTENNACELL": "antenna diode", "ENDCAP": "end cap"}
ROTATED = {"E", "W", "FE", "FW"}


class ReportError(Exception):
    pass


class Macro:
    def __init__(self, name):
        self.name = name
        self.width = None
        self.height = None
        self.kind = ""
        self.subclass = ""
        self.pins = {}


def read_lefs(paths):
    macros = {}
    for path in paths:
        if not Path(path).is_file():
            raise ReportError(f"no LEF {path}")
        text = Path(path).read_text()
        for match in re.finditer(r"^[ \t]*MACRO[ \t]+(\S+)[ \t]*$(.*?)^[ \t]*END[ \t]+\1[ \t]*$", text, re.S | re.M):
            macro = Macro(match.group(1))
            body = match.group(2)
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body, re.M)
            if size:
                macro.width, macro.height = float(size.group(1)), float(size.group(2))
            kind = re.search(r"^\s*CLASS\s+(\w+)(?:\s+(\w+))?\s*;", body, re.M)
            if kind:
                macro.kind, macro.subclass = kind.group(1), kind.group(2) or ""
            for pin in re.finditer(r"^[ \t]*PIN[ \t]+(\S+)[ \t]*$(.*?)^[ \t]*END[ \t]+\1[ \t]*$", body, re.S | re.M):
                use = re.search(r"^\s*USE\s+(\w+)", pin.group(2), re.M)
                if use and use.group(1) in ("POWER", "GROUND"):
                    continue
                direction = re.search(r"^\s*DIRECTION\s+(\w+)", pin.group(2), re.M)
                macro.pins[pin.group(1)] = direction.group(1) if direction else "INOUT"
            macros[macro.name] = macro
    return macros


def unescape(name):
    return name.replace("\\", "")


class Layout:
    """The parts of a DEF that the spare checks read: units, die, components, pins and net connections."""

    def __init__(self, path, sections):
        self.path = path
        self.units = None
        self.die = None
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.read(sections)

    def read(self, wanted):
        if not Path(self.path).is_file():
            raise ReportError(f"no DEF {self.path}")
        handlers = {"COMPONENTS": self.component, "PINS": self.pin, "NETS": self.net}
        declared = {}
        parsed = defaultdict(int)
        section = None
        statement = []
        skipping = False
        with open(self.path) as stream:
            for line in stream:
                text = line.strip()
                if section is None:
                    header = re.match(r"([A-Z]+)\s+(\d+)\s*;$", text)
                    if header:
                        section = header.group(1)
                        declared[section] = int(header.group(2))
                        continue
                    units = re.match(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text)
                    if units:
                        self.units = int(units.group(1))
                    die = re.match(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
                    if die:
                        self.die = tuple(int(value) for value in die.groups())
                    continue
                if text == f"END {section}":
                    if statement:
                        raise ReportError(f"{self.path}: {section} ends inside an entry")
                    section = None
                    continue
                if section not in wanted:
                    continue
                if section == "NETS" and skipping:
                    if text.endswith(";"):
                        skipping = False
                    continue
                if not statement and not text.startswith("-"):
                    raise ReportError(f"{self.path}: unparsed line in {section}: {text[:80]}")
                statement.append(text)
                if section == "NETS" and "+" in text.split():
                    self.net(" ".join(statement))
                    parsed[section] += 1
                    statement = []
                    skipping = not text.endswith(";")
                elif text.endswith(";"):
                    handlers[section](" ".join(statement))
                    parsed[section] += 1
                    statement = []
        if section is not None:
            raise ReportError(f"{self.path}: no END {section}")
        if self.units is None or self.die is None:
            raise ReportError(f"{self.path}: no UNITS or DIEAREA line")
        for name in wanted:
            if name not in declared:
                raise ReportError(f"{self.path}: no {name} section")
            if parsed[name] != declared[name]:
                raise ReportError(f"{self.path}: {name} declares {declared[name]} entries, {parsed[name]} parsed")

    def component(self, text):
        match = re.match(r"-\s+(\S+)\s+(\S+)(.*);$", text)
        if not match:
            raise ReportError(f"{self.path}: unparsed component: {text[:80]}")
        name, master, rest = unescape(match.group(1)), match.group(2), match.group(3)
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", rest)
        if place:
            self.components[name] = (master, int(place.group(2)), int(place.group(3)), place.group(4))
        elif re.search(r"\+\s+UNPLACED\b", rest) or "+" not in rest:
            self.components[name] = (master, None, None, None)
        else:
            raise ReportError(f"{self.path}: unparsed placement of {name}: {rest[:80]}")

    def pin(self, text):
        match = re.match(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)", text)
        if not match:
            raise ReportError(f"{self.path}: unparsed pin: {text[:80]}")
        direction = re.search(r"\+\s+DIRECTION\s+(\w+)", text)
        self.pins[unescape(match.group(1))] = (unescape(match.group(2)), direction.group(1) if direction else "INOUT")

    def net(self, text):
        tokens = text.split()
        if len(tokens) < 2 or tokens[0] != "-":
            raise ReportError(f"{self.path}: unparsed net: {text[:80]}")
        name = unescape(tokens[1])
        members = []
        index = 2
        while index < len(tokens) and tokens[index] not in ("+", ";"):
            if tokens[index] != "(" or index + 3 >= len(tokens) or tokens[index + 3] != ")":
                raise ReportError(f"{self.path}: unparsed connection of net {name}: {' '.join(tokens[index:index + 5])}")
            members.append((unescape(tokens[index + 1]), unescape(tokens[index + 2])))
            index += 4
        self.nets[name] = members

    def microns(self, value):
        return value / self.units


def centre(layout, macros, name):
    master, x, y, orient = layout.components[name]
    macro = macros[master]
    width, height = (macro.height, macro.width) if orient in ROTATED else (macro.width, macro.height)
    return layout.microns(x) + width / 2, layout.microns(y) + height / 2


def find_spares(layout, macros):
    """Spare cells and tie cells by cluster number, with the naming faults found."""
    clusters = defaultdict(lambda: {"cells": [], "ties": []})
    faults = []
    for name, (master, x, _, _) in layout.components.items():
        if not name.startswith(SPARE_PREFIX):
            continue
        match = SPARE_NAME.fullmatch(name)
        if not match:
            faults.append(f"{name} does not follow spare_c<NNN>_<kind>_<n>")
            continue
        number, kind = match.group(1), match.group(2)
        if kind == "tie":
            expected = SPARE_TIE
        elif kind in SPARE_KINDS:
            expected = SPARE_KINDS[kind]
        else:
            faults.append(f"{name} has the unknown spare kind {kind}")
            continue
        if master != expected:
            faults.append(f"{name} is a {master}, not a {expected}")
            continue
        if x is None:
            faults.append(f"{name} is not placed")
            continue
        clusters[number]["ties" if kind == "tie" else "cells"].append((name, kind))
    for number, cluster in clusters.items():
        members = [name for name, _ in cluster["cells"] + cluster["ties"]]
        points = [centre(layout, macros, name) for name in members]
        cluster["centre"] = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
    return dict(sorted(clusters.items())), faults


def area(macros, master):
    return macros[master].width * macros[master].height


def nearest(point, clusters):
    best = None
    for number, cluster in clusters.items():
        distance = math.dist(point, cluster["centre"])
        if best is None or distance < best[1]:
            best = (number, distance)
    return best


def clock_root(layout, macros, flop, drivers, connections):
    """The port behind a flop's clock pin, through buffers, inverters and clock gates."""
    key = (flop, "CLK")
    for _ in range(64):
        net = connections.get(key)
        if net is None:
            return None, f"{key[0]}/{key[1]} is on no net"
        found = drivers.get(net, [])
        if len(found) != 1:
            return None, f"net {net} has {len(found)} drivers"
        instance, pin = found[0]
        if instance == "PIN":
            return pin, None
        macro = macros[layout.components[instance][0]]
        inputs = [name for name, direction in macro.pins.items() if direction == "INPUT"]
        if pin == CLOCK_GATE_PINS[1] and CLOCK_GATE_PINS[0] in inputs:
            key = (instance, CLOCK_GATE_PINS[0])
        elif len(inputs) == 1:
            key = (instance, inputs[0])
        else:
            return None, f"{instance} ({macro.name}) drives net {net} from {len(inputs)} inputs"
    return None, f"no port within 64 cells of {flop}"


def register_port_side(layout, macros, unit, clock):
    """The flops of a unit whose clock comes from the named port, and those whose clock could not be traced."""
    connections = {}
    drivers = defaultdict(list)
    for net, members in layout.nets.items():
        for instance, pin in members:
            connections[(instance, pin)] = net
            if instance == "PIN":
                if layout.pins.get(pin, (None, ""))[1] == "INPUT":
                    drivers[net].append((instance, pin))
            elif macros[layout.components[instance][0]].pins.get(pin) == "OUTPUT":
                drivers[net].append((instance, pin))
    chosen, roots, untraced = [], defaultdict(int), []
    for name, (master, x, _, _) in layout.components.items():
        if not (name.startswith(unit + ".") or name.startswith(unit + "/")) or not FLIP_FLOP.match(master):
            continue
        root, fault = clock_root(layout, macros, name, drivers, connections)
        if root is None:
            untraced.append(fault)
            continue
        roots[root] += 1
        if root == clock and x is not None:
            chosen.append(name)
    return chosen, dict(roots), untraced


def main():
    parser = argparse.ArgumentParser(description="Spare cell clusters of a routed level, their share and their reach.")
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True, help="folder for the spare flop list and the cluster table")
    parser.add_argument("--max-flop-distance", type=float, default=150.0, help="um")
    parser.add_argument("--min-share", type=float, default=1.0, help="percent of the logic cells")
    parser.add_argument("--near-unit", help="unit whose registers need spares close by, such as u_csr")
    parser.add_argument("--near-clock", help="port that clocks those registers, such as clk_core")
    parser.add_argument("--near-distance", type=float, default=100.0, help="um from a cluster centre")
    parser.add_argument("--min-near-gates", type=int, default=20)
    parser.add_argument("--min-near-flops", type=int, default=2)
    args = parser.parse_args()
    if bool(args.near_unit) != bool(args.near_clock):
        parser.error("--near-unit and --near-clock go together")

    failures = []
    try:
        macros = read_lefs(args.lef)
        sections = {"COMPONENTS", "PINS", "NETS"} if args.near_unit else {"COMPONENTS"}
        layout = Layout(args.def_file, sections)
        missing = sorted({master for master, *_ in layout.components.values() if master not in macros})
        if missing:
            raise ReportError(f"no LEF gives the cells {', '.join(missing[:5])}")
        report(args, layout, macros, failures)
    except (ReportError, OSError, ValueError) as error:
        failures.append(str(error))

    for failure in failures:
        print(f"FAIL {args.level}: {failure}")
    if failures:
        print(f"spares {args.level}: {len(failures)} failures")
        sys.exit(1)
    print(f"spares {args.level}: PASS")


def report(args, layout, macros, failures):
    label = args.level
    clusters, faults = find_spares(layout, macros)
    failures.extend(faults)
    spares = [(name, kind) for cluster in clusters.values() for name, kind in cluster["cells"]]
    ties = sum(len(cluster["ties"]) for cluster in clusters.values())
    spare_names = {name for name, _ in spares} | {name for cluster in clusters.values() for name, _ in cluster["ties"]}
    print(f"spares {label}: {args.def_file}")

    # clusters
    print(f"clusters: {len(clusters)}")
    for number, cluster in clusters.items():
        x, y = cluster["centre"]
        print(f"cluster c{number}: centre ({x:.1f}, {y:.1f}) um, {len(cluster['cells'])} spare cells, {len(cluster['ties'])} tie cells")

    # spare cells by kind
    total_area = 0.0
    for kind, master in SPARE_KINDS.items():
        count = sum(1 for _, other in spares if other == kind)
        kind_area = count * area(macros, master) if master in macros else 0.0
        total_area += kind_area
        print(f"kind {kind} ({master}): {count} cells, {kind_area:.1f} um2")
    print(f"spare cells: {len(spares)}, {total_area:.1f} um2, and {ties} tie cells ({SPARE_TIE})")
    if not spares:
        failures.append("the level holds no spare cell")

    # share of the logic cells
    logic_count = 0
    logic_area = 0.0
    left_out = defaultdict(int)
    for name, (master, x, _, _) in layout.components.items():
        macro = macros[master]
        if macro.kind != "CORE" or x is None:
            continue
        if macro.subclass in PHYSICAL_CLASSES:
            left_out[PHYSICAL_CLASSES[macro.subclass]] += 1
        elif name in spare_names and master == SPARE_TIE:
            left_out["spare tie"] += 1
        else:
            logic_count += 1
            logic_area += area(macros, master)
    share = 100.0 * len(spares) / logic_count if logic_count else 0.0
    area_share = 100.0 * total_area / logic_area if logic_area else 0.0
    print(f"logic cells: {logic_count}, {logic_area:.1f} um2 (placed standard cells, spares included, less "
          + ", ".join(f"{count} {kind}" for kind, count in sorted(left_out.items())) + ")")
    print(f"share by cell count: {len(spares)} spare cells of {logic_count} logic cells = {share:.2f}% "
          f"(limit {args.min_share:.2f}%); by area {area_share:.2f}%")
    if share < args.min_share:
        failures.append(f"spare cells are {share:.2f}% of the logic cells by count, under {args.min_share:.2f}%")

    # farthest flop from a cluster centre
    flops = [name for name, (master, x, _, _) in layout.components.items()
             if SEQUENTIAL.match(master) and x is not None and name not in spare_names]
    print(f"sequential cells (flip-flops, latches, clock gates) less spares: {len(flops)}")
    if clusters and flops:
        farthest = None
        beyond = 0
        for name in flops:
            number, distance = nearest(centre(layout, macros, name), clusters)
            beyond += distance > args.max_flop_distance
            if farthest is None or distance > farthest[2]:
                farthest = (name, number, distance)
        name, number, distance = farthest
        print(f"farthest flop: {name} ({layout.components[name][0]}), {distance:.1f} um from cluster c{number} "
              f"(straight line between centres, limit {args.max_flop_distance:.0f} um)")
        if beyond:
            failures.append(f"{name} is {distance:.1f} um from the nearest cluster centre, and {beyond} sequential "
                            f"cells lie over {args.max_flop_distance:.0f} um from one")
    elif not flops:
        failures.append("no sequential cell found to measure from")
    else:
        print("farthest flop: no cluster to measure from")
        failures.append("no cluster centre to measure the flops' distance from")

    # spares near the register port's core side
    if args.near_unit:
        registers, roots, untraced = register_port_side(layout, macros, args.near_unit, args.near_clock)
        print(f"{args.near_unit} flops by clock port: " + (", ".join(f"{port} {count}" for port, count in sorted(roots.items())) or "none")
              + (f", {len(untraced)} untraced" if untraced else ""))
        for fault in untraced[:5]:
            failures.append(f"{args.near_unit} clock not traced: {fault}")
        if not registers:
            failures.append(f"no flop of {args.near_unit} is clocked from {args.near_clock}")
        near_gates = near_flops = 0
        near = []
        if registers:
            points = [centre(layout, macros, name) for name in registers]
            for number, cluster in clusters.items():
                distance = min(math.dist(cluster["centre"], point) for point in points)
                if distance <= args.near_distance:
                    gates = sum(1 for _, kind in cluster["cells"] if kind != "flop")
                    flops_here = sum(1 for _, kind in cluster["cells"] if kind == "flop")
                    near.append(f"c{number} {distance:.1f} um")
                    near_gates += gates
                    near_flops += flops_here
        print(f"clusters within {args.near_distance:.0f} um of the {len(registers)} {args.near_unit} registers on {args.near_clock}: "
              + (", ".join(near) or "none"))
        print(f"spares there: {near_gates} gates, {near_flops} flops (limits {args.min_near_gates} and {args.min_near_flops})")
        if near_gates < args.min_near_gates or near_flops < args.min_near_flops:
            failures.append(f"{near_gates} spare gates and {near_flops} spare flops lie in clusters within "
                            f"{args.near_distance:.0f} um of {args.near_unit}'s {args.near_clock} registers, "
                            f"under {args.min_near_gates} and {args.min_near_flops}")

    # spare flop list and cluster table
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "spare_flops.txt").write_text("".join(f"{name}\n" for name, kind in sorted(spares) if kind == "flop"))
    (out / "clusters.tsv").write_text("cluster\tx_um\ty_um\tspare_cells\ttie_cells\n" + "".join(
        f"c{number}\t{cluster['centre'][0]:.2f}\t{cluster['centre'][1]:.2f}\t{len(cluster['cells'])}\t{len(cluster['ties'])}\n"
        for number, cluster in clusters.items()))


if __name__ == "__main__":
    main()
