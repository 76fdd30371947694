#!/usr/bin/env python3
import argparse
import json
import math
import re
import sys
from collections import defaultdict
from pathlib import Path

HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
KINDS = ["clock_buffer", "clock_gate", "flop_internal", "flop_switching", "flop_leakage", "logic", "memory", "lane", "physical"]
KIND_TITLES = {"clock_buffer": "clock buffers", "clock_gate": "clock gates", "flop_internal": "flip-flops internal", "flop_switching": "flip-flops switching",
               "flop_leakage": "flip-flops leakage", "logic": "data logic", "memory": "memories", "lane": "lanes",
               "physical": "fill and antenna"}
CLOCK_ROW = "clock tree"
PHYSICAL_ROW = "fill and antenna"
UNATTRIBUTED_ROW = "ports and no unit"


class Failure(Exception):
    pass


def read_text(path):
    path = Path(path)
    if not path.is_file():
        raise Failure(f"missing file {path}")
    return path.read_text()


# Liberty

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+', re.S)


def liberty_tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\\\r?\n", " ", text)
    return TOKEN.findall(text)


def parse_group(tokens, position):
    """A group's body from after its opening brace: attributes and subgroups."""
    body = {"attributes": {}, "groups": []}
    while position < len(tokens):
        token = tokens[position]
        if token == "}":
            return body, position + 1
        name = token
        position += 1
        if tokens[position] == ":":
            value = tokens[position + 1]
            if value in "(){}:;,":
                raise Failure(f"liberty: attribute {name} has no value")
            body["attributes"][name] = value.strip('"')
            position += 2
            # the memories' libraries leave out some semicolons
            if tokens[position] == ";":
                position += 1
        elif tokens[position] == "(":
            end = position + 1
            while tokens[end] != ")":
                end += 1
            arguments = [token.strip('"') for token in tokens[position + 1:end] if token != ","]
            position = end + 1
            if position < len(tokens) and tokens[position] == "{":
                group, position = parse_group(tokens, position + 1)
                group["type"] = name
                group["arguments"] = arguments
                body["groups"].append(group)
            elif position < len(tokens) and tokens[position] == ";":
                position += 1
            else:
                raise Failure(f"liberty: {name} (...) is followed by neither a group nor a semicolon")
        elif tokens[position] == ";":
            position += 1
        else:
            raise Failure(f"liberty: unexpected {tokens[position]!r} after {name}")
    return body, position


class Cell:
    def __init__(self, name, group):
        self.name = name
        self.pins = {}
        self.clock_pins = set()
        self.functions = {}
        kinds = {sub["type"] for sub in group["groups"]}
        self.sequential = bool(kinds & {"ff", "latch", "ff_bank", "latch_bank"})
        self.memory = "memory" in kinds
        self.macro = group["attributes"].get("is_macro_cell") == "true" or self.memory
        self.clock_gate = "clock_gating_integrated_cell" in group["attributes"]
        for sub in group["groups"]:
            if sub["type"] in ("pin", "bus", "bundle"):
                self._pin(sub, None)

    def _pin(self, group, bus_direction):
        direction = group["attributes"].get("direction", bus_direction)
        for argument in group["arguments"]:
            base = argument.split("[")[0]
            if direction is None:
                raise Failure(f"liberty: pin {base} of {self.name} has no direction")
            self.pins[base] = direction
            if group["attributes"].get("clock") == "true" or "clock_gate_clock_pin" in group["attributes"]:
                self.clock_pins.add(base)
            if "function" in group["attributes"]:
                self.functions[base] = group["attributes"]["function"]
        for sub in group["groups"]:
            if sub["type"] == "pin":
                self._pin(sub, direction)

    def inputs(self):
        return [pin for pin, direction in self.pins.items() if direction == "input"]

    def outputs(self):
        return [pin for pin, direction in self.pins.items() if direction == "output"]

    def kind(self, blocks):
        if self.name in blocks:
            return "lane"
        if self.memory or self.macro:
            return "memory"
        if self.clock_gate:
            return "clock_gate"
        if self.sequential:
            return "sequential"
        if not self.outputs():
            return "physical"
        inputs = self.inputs()
        outputs = self.outputs()
        if len(inputs) == 1 and len(outputs) == 1:
            function = re.sub(r"[\s()]", "", self.functions.get(outputs[0], ""))
            if function in (inputs[0], f"!{inputs[0]}", f"{inputs[0]}'"):
                return "buffer"
        if all(pin in self.functions for pin in outputs):
            return "logic"
        raise Failure(f"cell {self.name} is neither sequential, a memory, a buffer nor logic with a function")


def read_liberty(paths):
    cells = {}
    for path in paths:
        tokens = liberty_tokens(read_text(path))
        if len(tokens) < 4 or tokens[0] != "library" or tokens[1] != "(":
            raise Failure(f"{path}: not a liberty library")
        end = tokens.index(")")
        if tokens[end + 1] != "{":
            raise Failure(f"{path}: library group does not open")
        body, position = parse_group(tokens, end + 2)
        if position != len(tokens):
            raise Failure(f"{path}: {len(tokens) - position} tokens after the library group")
        for group in body["groups"]:
            if group["type"] == "cell":
                cells[group["arguments"][0]] = Cell(group["arguments"][0], group)
    return cells


# DEF

def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def def_section(text, name):
    match = re.search(rf"^{name} (\d+) ;\s*$(.*?)^END {name}\s*$", text, flags=re.S | re.M)
    if not match:
        raise Failure(f"DEF has no {name} section")
    return int(match.group(1)), match.group(2)


def read_def(path):
    text = read_text(path)
    count, body = def_section(text, "COMPONENTS")
    components = {}
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        match = re.match(r"- (\S+) (\S+)(\s|$)", statement)
        if not match:
            raise Failure(f"{path}: unparsed component {statement[:80]!r}")
        components[unescape(match.group(1))] = match.group(2)
    if len(components) != count:
        raise Failure(f"{path}: {len(components)} components read, {count} declared")
    count, body = def_section(text, "NETS")
    nets = {}
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        match = re.match(r"- (\S+)((?:\s+\(\s*\S+\s+\S+\s*\))*)", statement)
        if not match:
            raise Failure(f"{path}: unparsed net {statement[:80]!r}")
        connections = [(unescape(instance), unescape(pin))
                       for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", match.group(2))]
        rest = statement[match.end():].strip()
        if rest and not rest.startswith("+"):
            raise Failure(f"{path}: unparsed net {statement[:80]!r}")
        nets[unescape(match.group(1))] = connections
    if len(nets) != count:
        raise Failure(f"{path}: {len(nets)} nets read, {count} declared")
    return components, nets


# power

def read_power(path):
    lines = read_text(path).splitlines()
    if not lines or lines[0].split("\t") != HEADER:
        raise Failure(f"{path}: the header is not {' '.join(HEADER)}")
    rows = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(HEADER):
            raise Failure(f"{path}:{number}: unparsed line {line[:80]!r}")
        try:
            internal, switching, leakage, total = (float(value) for value in fields[2:])
        except ValueError:
            raise Failure(f"{path}:{number}: unparsed line {line[:80]!r}") from None
        if not all(math.isfinite(value) for value in (internal, switching, leakage, total)):
            raise Failure(f"{path}:{number}: a figure is not finite")
        if abs(internal + switching + leakage - total) > 1e-9 * max(1.0, abs(total)) + 1e-15:
            raise Failure(f"{path}:{number}: total is not the sum of its parts")
        if fields[0] in rows:
            raise Failure(f"{path}:{number}: instance {fields[0]} given twice")
        rows[fields[0]] = (fields[1], internal, switching, leakage, total)
    return rows


class Level:
    def __init__(self, name, power, components, nets, cells, blocks):
        self.name = name
        self.power = power
        self.components = components
        self.cells = cells
        self.blocks = blocks
        missing = sorted(set(power) - set(components))
        extra = sorted(set(components) - set(power))
        if missing or extra:
            raise Failure(f"{name}: the power table and the layout differ: {len(missing)} instances only in the table "
                          f"({', '.join(missing[:3])}), {len(extra)} only in the layout ({', '.join(extra[:3])})")
        for instance, (cell, *_) in power.items():
            if components[instance] != cell:
                raise Failure(f"{name}: {instance} is {cell} in the power table, {components[instance]} in the layout")
        unknown = sorted({cell for cell in components.values() if cell not in cells})
        if unknown:
            raise Failure(f"{name}: no liberty for cells {', '.join(unknown)}")
        self.kinds = {instance: cells[cell].kind(blocks) for instance, cell in components.items()}
        self.net_of = {}
        self.drivers = {}
        self.loads = defaultdict(list)
        for net, connections in nets.items():
            for instance, pin in connections:
                if instance == "PIN":
                    continue
                if instance not in components:
                    raise Failure(f"{name}: net {net} names no instance {instance}")
                cell = cells[components[instance]]
                base = pin.split("[")[0]
                if base not in cell.pins:
                    raise Failure(f"{name}: {instance} ({cell.name}) has no pin {pin}")
                self.net_of[(instance, pin)] = net
                if cell.pins[base] == "output":
                    self.drivers[net] = (instance, pin)
                elif cell.pins[base] == "input":
                    self.loads[net].append((instance, pin))
        self.clock_tree = self._clock_tree()

    def _clock_tree(self):
        """Buffers, inverters and gates that carry a clock to clock pins, traced back from those pins."""
        tree = set()
        pending = []
        for (instance, pin), net in self.net_of.items():
            cell = self.cells[self.components[instance]]
            if pin.split("[")[0] in cell.clock_pins and self.kinds[instance] != "buffer":
                pending.append(net)
        seen = set()
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            if net not in self.drivers:
                continue
            instance, _ = self.drivers[net]
            kind = self.kinds[instance]
            cell = self.cells[self.components[instance]]
            if kind == "logic" and not cell.inputs():
                # a tie cell on an unused clock pin, such as a memory's test clock
                continue
            if kind not in ("buffer", "clock_gate"):
                raise Failure(f"{self.name}: clock net {net} is driven by {instance} ({cell.name}, {kind})")
            tree.add(instance)
            inputs = cell.clock_pins if kind == "clock_gate" else cell.inputs()
            for pin in inputs:
                if (instance, pin) in self.net_of:
                    pending.append(self.net_of[(instance, pin)])
        return tree

    def unit_of_name(self, instance):
        first = instance.split(".")[0]
        if "." in instance and re.fullmatch(r"u_\w+", first):
            return first
        return None

    def attribute(self):
        """Each instance's row and kind; logic without a unit in its name goes to the units its outputs load."""
        rows = {}
        for instance, kind in self.kinds.items():
            if kind == "clock_gate":
                rows[instance] = ({CLOCK_ROW: 1.0}, "clock_gate")
            elif instance in self.clock_tree:
                rows[instance] = ({CLOCK_ROW: 1.0}, "clock_buffer")
            elif kind == "physical":
                rows[instance] = ({PHYSICAL_ROW: 1.0}, "physical")
            elif kind == "lane":
                rows[instance] = ({instance: 1.0}, "lane")
            elif kind in ("sequential", "memory"):
                rows[instance] = ({self.unit_of_name(instance) or self.name: 1.0}, kind)
            else:
                unit = self.unit_of_name(instance)
                rows[instance] = ({unit: 1.0} if unit else None, "logic")
        cones = {}
        # a cone is followed depth first, one call a cell of logic
        sys.setrecursionlimit(max(sys.getrecursionlimit(), 20000))

        def cone(instance, trail):
            if instance in cones:
                return cones[instance]
            if instance in trail:
                raise Failure(f"{self.name}: a loop of logic through {instance}")
            trail.add(instance)
            units = set()
            cell = self.cells[self.components[instance]]
            for pin in cell.outputs():
                net = self.net_of.get((instance, pin))
                for load, _ in self.loads.get(net, []):
                    share, kind = rows[load]
                    if kind == "logic" and share is None:
                        units |= cone(load, trail)
                    elif kind in ("logic", "sequential", "memory", "lane"):
                        units |= set(share)
                    elif self.kinds[load] == "clock_gate" and self.unit_of_name(load):
                        # the enable of a gate belongs to the unit whose registers it gates
                        units.add(self.unit_of_name(load))
            trail.discard(instance)
            cones[instance] = frozenset(units)
            return cones[instance]

        for instance, (share, kind) in list(rows.items()):
            if kind == "logic" and share is None:
                units = cone(instance, set())
                rows[instance] = ({unit: 1.0 / len(units) for unit in units} if units else {UNATTRIBUTED_ROW: 1.0}, kind)
        return rows

    def table(self):
        rows = self.attribute()
        table = defaultdict(lambda: defaultdict(float))
        self.counts = defaultdict(int)
        for instance, (share, kind) in rows.items():
            _, internal, switching, leakage, total = self.power[instance]
            self.counts[kind if kind != "sequential" else "flop_internal"] += 1
            for row, part in share.items():
                if kind == "sequential":
                    table[row]["flop_internal"] += part * internal
                    table[row]["flop_switching"] += part * switching
                    table[row]["flop_leakage"] += part * leakage
                else:
                    table[row][kind] += part * total
        return rows, table


def lane_figure(power_tsv, report):
    total = sum(row[4] for row in power_tsv.values())
    figures = report_figures(report)
    if abs(total * 1e3 - figures["power_mw"]) > 1e-3 * figures["power_mw"]:
        raise Failure(f"the lane's power table sums to {total * 1e3:.3f} mW, its report gives {figures['power_mw']:.3f} mW")
    return total


def report_figures(path):
    data = json.loads(read_text(path))
    figures = data.get("figures")
    if not isinstance(figures, dict) or "power_mw" not in figures:
        raise Failure(f"{path}: no figures.power_mw")
    return figures


def main():
    parser = argparse.ArgumentParser(description="Break a level's workload power down by unit and kind, from the "
                                     "sign-off's power table per instance and the routed layout.")
    parser.add_argument("--top-power", required=True, help="the top's instances.tsv")
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--top-report", required=True, help="the top's report.json")
    parser.add_argument("--lane-power", required=True, help="the lane's instances.tsv")
    parser.add_argument("--lane-def", required=True)
    parser.add_argument("--lane-report", required=True)
    parser.add_argument("--liberty", nargs="+", required=True, help="cells, memories and the lane")
    parser.add_argument("--top", default="rssi_mapper")
    parser.add_argument("--lane", default="rssi_lane")
    parser.add_argument("--out", required=True, help="folder for the tables")
    arguments = parser.parse_args()

    try:
        cells = read_liberty(arguments.liberty)
        out = Path(arguments.out)
        out.mkdir(parents=True, exist_ok=True)
        levels = [(arguments.lane, arguments.lane_power, arguments.lane_def, arguments.lane_report),
                  (arguments.top, arguments.top_power, arguments.top_def, arguments.top_report)]
        lane_total = None
        results = {}
        for name, power_path, def_path, report_path in levels:
            power = read_power(power_path)
            components, nets = read_def(def_path)
            level = Level(name, power, components, nets, cells, {arguments.lane})
            rows, table = level.table()
            figures = report_figures(report_path)
            if name == arguments.lane:
                lane_total = lane_figure(power, report_path)
            else:
                # the top's table lists each lane at zero; its report counts them among the macros
                for instance, kind in level.kinds.items():
                    if kind == "lane":
                        if power[instance][4] != 0.0:
                            raise Failure(f"{instance} has {power[instance][4]} W in the top's table; expected 0")
                        table[instance]["lane"] = lane_total
            total = sum(sum(values.values()) for values in table.values())
            if abs(total * 1e3 - figures["power_mw"]) > 1e-3 * figures["power_mw"]:
                raise Failure(f"{name}: the rows sum to {total * 1e3:.3f} mW, the report gives {figures['power_mw']:.3f} mW")
            results[name] = (level, rows, table, figures)
            write_tables(out, level, rows, table, figures)
        for name, (level, rows, table, figures) in results.items():
            print_summary(name, table, figures, level.counts)
    except Failure as failure:
        print(f"FAIL {failure}")
        sys.exit(1)


def write_tables(out, level, rows, table, figures):
    with (out / f"{level.name}_units.tsv").open("w") as handle:
        handle.write("row\t" + "\t".join(KINDS) + "\ttotal\n")
        for row in sorted(table, key=sort_key):
            values = [table[row][kind] for kind in KINDS]
            handle.write(f"{row}\t" + "\t".join(f"{value:.6e}" for value in values) + f"\t{sum(values):.6e}\n")
    with (out / f"{level.name}_instances.tsv").open("w") as handle:
        handle.write("instance\tcell\tkind\trows\tinternal_w\tswitching_w\tleakage_w\n")
        for instance, (share, kind) in sorted(rows.items()):
            cell, internal, switching, leakage, _ = level.power[instance]
            shares = ",".join(f"{row}:{part:.4f}" for row, part in sorted(share.items()))
            handle.write(f"{instance}\t{cell}\t{kind}\t{shares}\t{internal:.6e}\t{switching:.6e}\t{leakage:.6e}\n")


def sort_key(row):
    fixed = {CLOCK_ROW: 2, PHYSICAL_ROW: 3, UNATTRIBUTED_ROW: 4}
    return (fixed.get(row, 1 if row.startswith("u_") else 0), row)


def print_summary(name, table, figures, level_counts):
    kinds = {kind: sum(table[row][kind] for row in table) * 1e3 for kind in KINDS}
    total = sum(kinds.values())
    print(f"{name}: {total:.3f} mW, report {figures['power_mw']:.3f} mW")
    print("  " + "  ".join(f"{KIND_TITLES[kind]} {kinds[kind]:.3f}" for kind in KINDS))
    flops = kinds["flop_internal"] + kinds["flop_switching"] + kinds["flop_leakage"]
    titles = dict(KIND_TITLES, flop_internal="flip-flops")
    print("  cells: " + ", ".join(f"{titles[kind]} {count}" for kind, count in sorted(level_counts.items())))
    print(f"  report: clock {figures.get('clock_power_mw', float('nan')):.3f}, sequential "
          f"{figures.get('sequential_power_mw', float('nan')):.3f}, combinational "
          f"{figures.get('combinational_power_mw', float('nan')):.3f}, macro {figures.get('macro_power_mw', float('nan')):.3f}; "
          f"here: clock tree {kinds['clock_buffer'] + kinds['clock_gate']:.3f}, flip-flops {flops:.3f}, logic {kinds['logic']:.3f}, "
          f"memories and lanes {kinds['memory'] + kinds['lane']:.3f}")
    width = max(len(row) for row in table)
    print(f"  {'row':{width}s} " + " ".join(f"{kind[:12]:>12s}" for kind in KINDS) + f" {'total':>9s}")
    for row in sorted(table, key=sort_key):
        values = [table[row][kind] * 1e3 for kind in KINDS]
        print(f"  {row:{width}s} " + " ".join(f"{value:12.4f}" for value in values) + f" {sum(values):9.4f}")


if __name__ == "__main__":
    main()
