#!/usr/bin/env python3
import argparse
import json
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "tests"))

from run_bench import build, cell_models, memory_models, run  # noqa: E402

GATE_MODULE = "rssi_clock_gate"
# modules that model cells and memories, whose variables are no register of the design
MODEL_MODULES = re.compile(r"^(RM_IHPSG13_|SRAM_\dP_behavioral|sg13g2_)")
HARNESS = "tests/power/rssi_power_tb.sv"
HARNESS_TOP = "rssi_power_tb"
DUT = "rssi_power_tb.tb.dut"


def memories(design):
    # the project's own hardened levels are listed among the macros too
    return [name for name in design["macros"] if not (ROOT / "designs" / f"{name}.json").exists()]


def design_sources(design, rtl_folder=None):
    files = design["files"]
    if rtl_folder:
        files = [str(Path(rtl_folder) / Path(name).name) for name in files]
    missing = [name for name in files if not (ROOT / name).is_file()]
    if missing:
        raise SystemExit(f"sources missing: {', '.join(missing)}")
    return files


class Elaborated:
    """The design's tree after elaboration, as the simulator's front end writes it."""

    def __init__(self, tree):
        self.nodes = {}
        self._index(tree)
        self.modules = {module["addr"]: module for module in tree["modulesp"]}

    def _index(self, node):
        if isinstance(node, dict):
            if "addr" in node:
                self.nodes[node["addr"]] = node
            for value in node.values():
                if isinstance(value, list):
                    for child in value:
                        self._index(child)

    def width(self, addr):
        node = self.nodes[addr]
        kind = node["type"]
        if kind == "BASICDTYPE":
            if "range" in node:
                high, low = (int(value) for value in node["range"].split(":"))
                return abs(high - low) + 1
            sizes = {"logic": 1, "bit": 1, "reg": 1, "int": 32, "integer": 32, "byte": 8, "shortint": 16, "longint": 64}
            if node.get("keyword") not in sizes:
                raise SystemExit(f"no width for type {node.get('keyword')} at {node.get('loc')}")
            return sizes[node["keyword"]]
        if kind in ("PACKARRAYDTYPE", "UNPACKARRAYDTYPE"):
            high, low = (int(value) for value in node["declRange"].strip("[]").split(":"))
            return (abs(high - low) + 1) * self.width(node["refDTypep"])
        if kind in ("ENUMDTYPE", "REFDTYPE"):
            return self.width(node["refDTypep"])
        raise SystemExit(f"no width for type {kind} at {node.get('loc')}")

    def unpacked(self, addr):
        node = self.nodes[addr]
        while node["type"] == "REFDTYPE":
            node = self.nodes[node["refDTypep"]]
        return node["type"] == "UNPACKARRAYDTYPE"


def elaborate(sources, top, folder):
    folder.mkdir(parents=True, exist_ok=True)
    command = ["verilator", "--json-only", "--top-module", top, "--Mdir", str(folder), "+define+FUNCTIONAL",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", *sources]
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    (folder / "elaborate.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        raise SystemExit(f"elaboration of {top} failed, see {folder / 'elaborate.log'}")
    return Elaborated(json.loads((folder / f"V{top}.tree.json").read_text()))


def children(node):
    for key, value in node.items():
        if isinstance(value, list):
            for child in value:
                if isinstance(child, dict):
                    yield key, child


def statements(node, scope=""):
    """The module's statements with the generate block each sits in."""
    for _, child in children(node):
        if child["type"] == "GENBLOCK":
            yield from statements(child, f"{scope}{child['name']}.")
        elif child["type"] in ("VAR", "CELL", "ALWAYS", "ASSIGNW", "INITIAL", "FINAL"):
            yield scope, child


class Instance:
    def __init__(self, design, module, path, parent=None, cell=None):
        self.design = design
        self.module = module
        self.path = path
        self.parent = parent
        self.cell = cell
        self.items = list(statements(module))
        self.scopes = {}
        for scope, item in self.items:
            if item["type"] == "VAR":
                self.scopes[item["addr"]] = scope

    def name(self, var_addr):
        return self.scopes.get(var_addr, "") + self.design.nodes[var_addr]["name"]

    def children(self):
        for scope, item in self.items:
            if item["type"] == "CELL":
                module = self.design.modules[item["modp"]]
                path = f"{self.path}.{scope}{item['name']}" if self.path else f"{scope}{item['name']}"
                yield Instance(self.design, module, path, self, item)

    def walk(self):
        yield self
        for child in self.children():
            yield from child.walk()


def base_var(node):
    while node["type"] != "VARREF":
        inner = [child for key, child in children(node) if key == "fromp"]
        if not inner:
            raise SystemExit(f"no variable on the left of the assignment at {node.get('loc')}")
        node = inner[0]
    return node


def assignments(node, kinds):
    for _, child in children(node):
        if child["type"] in kinds:
            targets = [grand for key, grand in children(child) if key == "lhsp"]
            yield child, base_var(targets[0])
        yield from assignments(child, kinds)


def variables(node):
    if node["type"] == "VARREF":
        yield node["varp"]
    for _, child in children(node):
        yield from variables(child)


def first_condition(node):
    for key, child in children(node):
        if key == "stmtsp":
            if child["type"] == "IF":
                return [grand for name, grand in children(child) if name == "condp"][0]
            if child["type"] == "BEGIN":
                return first_condition(child)
            return None
    return None


def clock_of(instance, always):
    """The block's clock: the one edge of its sensitivity that its first condition does not test as a reset."""
    senses = [item for _, tree in children(always) if tree["type"] == "SENTREE"
              for _, item in children(tree) if item["type"] == "SENITEM"]
    condition = first_condition(always)
    resets = set(variables(condition)) if condition is not None and len(senses) > 1 else set()
    clocks = [item for item in senses if not resets & set(variables(item))]
    if len(clocks) != 1 or clocks[0].get("edgeType") != "POS":
        raise SystemExit(f"{instance.path}: an always_ff block at {always.get('loc')} has no single rising clock")
    refs = [child for _, child in children(clocks[0]) if child["type"] == "VARREF"]
    return trace_clock(instance, refs[0]["varp"])


def trace_clock(instance, var_addr):
    """The top-level port, or the clock gate output, that a clock variable comes from."""
    var = instance.design.nodes[var_addr]
    if var.get("varType") == "PORT" and instance.parent is not None:
        for _, pin in children(instance.cell):
            if pin["type"] == "PIN" and pin["name"] == var["name"]:
                refs = [child for _, child in children(pin) if child["type"] == "VARREF"]
                if len(refs) != 1:
                    raise SystemExit(f"{instance.path}: clock {var['name']} is not wired from one variable")
                return trace_clock(instance.parent, refs[0]["varp"])
        raise SystemExit(f"{instance.path}: clock port {var['name']} is not connected")
    if var.get("varType") == "PORT":
        return var["name"]
    for child in instance.children():
        if child.module["name"] != GATE_MODULE:
            continue
        pins = {pin["name"]: pin for _, pin in children(child.cell) if pin["type"] == "PIN"}
        refs = [ref for _, ref in children(pins["gated_clk"]) if ref["type"] == "VARREF"]
        if refs and refs[0]["varp"] == var_addr:
            return f"{child.path}.gated_clk"
    raise SystemExit(f"{instance.path}: clock {var['name']} comes from neither a port nor a clock gate")


def root_clock(design, top, clock):
    """A gated clock's source, followed back through its gate to a port."""
    while clock.endswith(".gated_clk"):
        path = clock[: -len(".gated_clk")]
        gate = next(instance for instance in top.walk() if instance.path == path)
        pins = {pin["name"]: pin for _, pin in children(gate.cell) if pin["type"] == "PIN"}
        refs = [ref for _, ref in children(pins["clk"]) if ref["type"] == "VARREF"]
        clock = trace_clock(gate.parent, refs[0]["varp"])
    return clock


def register_groups(design, top_name, skip):
    """Every register variable loaded in an always_ff block, per module instance."""
    top = Instance(design, next(m for m in design.modules.values() if m["name"] == top_name), "")
    groups = {}
    for instance in top.walk():
        if any(re.match(pattern, instance.path) for pattern in skip) or MODEL_MODULES.match(instance.module["name"]):
            continue
        for _, item in instance.items:
            if item["type"] != "ALWAYS" or item.get("keyword") != "always_ff":
                continue
            clock = clock_of(instance, item)
            for assignment, ref in assignments(item, ("ASSIGNDLY", "ASSIGN")):
                if ref["varp"] not in instance.scopes:
                    # a variable declared inside the block holds an intermediate value
                    continue
                if assignment["type"] == "ASSIGN":
                    raise SystemExit(f"{instance.path}: blocking assignment to {ref['name']} in an always_ff block")
                name = instance.name(ref["varp"])
                path = f"{instance.path}.{name}" if instance.path else name
                var = design.nodes[ref["varp"]]
                group = groups.setdefault(path, {
                    "group": path, "unit": path.split(".")[0] if instance.path else top_name,
                    "module": instance.module["name"], "bits": design.width(var["dtypep"]),
                    "unpacked": design.unpacked(var["dtypep"]), "clocks": set(),
                    "root_clock": root_clock(design, top, clock)})
                group["clocks"].add(clock)
                # parts of one array may load on gated clocks of their own, all from one source
                if group["root_clock"] != root_clock(design, top, clock):
                    raise SystemExit(f"{path} is loaded on clocks from {group['root_clock']} and from "
                                     f"{root_clock(design, top, clock)}")
    for group in groups.values():
        clocks = sorted(group["clocks"])
        group["clock"] = clocks[0] if len(clocks) == 1 else f"{len(clocks)} clocks from {group['root_clock']}"
    return top, list(groups.values())


def monitor_source(groups, clocks):
    """A module that counts, for each group, the cycles of its clock in which any bit changes."""
    lines = ["module rssi_power_groups;", ""]
    for number, group in enumerate(groups):
        if group["root_clock"] not in clocks:
            raise SystemExit(f"{group['group']}: no bench clock {group['root_clock']}")
        lines += [f"  logic [{group['bits'] - 1}:0] value_{number};",
                  f"  longint unsigned loads_{number};"]
    for name in clocks:
        members = [(number, group) for number, group in enumerate(groups) if group["root_clock"] == name]
        # sampled at the falling edge, half a cycle from any register's load
        lines += [f"  longint unsigned samples_{name};",
                  f"  always @(negedge rssi_power_tb.tb.{name}) begin"]
        for number, group in members:
            reference = f"{DUT}.{group['group']}"
            value = f"{{>>{{{reference}}}}}" if group["unpacked"] else reference
            lines += [f"    if (samples_{name} != 0 && {value} != value_{number}) loads_{number}++;",
                      f"    value_{number} = {value};"]
        lines += [f"    samples_{name}++;", "  end",
                  f"  final $display(\"SAMPLES {name} %0d\", samples_{name});"]
    lines += [f"  final $display(\"GROUP {group['group']} %0d\", loads_{number});" for number, group in enumerate(groups)]
    lines += ["", "endmodule", ""]
    return "\n".join(lines)


def simulate(design, sources, extra, defines, out, timeout, threads):
    bench = design["bench"]
    files = memory_models(memories(design)) + cell_models(out / "models") + sources + bench["files"] + extra
    binary = build(HARNESS_TOP, files, out / "obj", list(bench.get("defines") or []) + defines,
                   bench.get("timescale") or "1ns/1ps", threads)
    period = design["clocks"][0]["period_ns"]
    output, code, seconds = run(binary, ["+test=workload", f"+period_ns={period}"], out / "workload.log", timeout)
    lines = [line for line in output.splitlines() if line.strip() and not line.startswith("- ")]
    problems = []
    if code == -1:
        problems.append(f"the simulation timed out after {timeout:.0f} s")
    elif code != 0:
        problems.append(f"the simulation exited with {code}")
    if not any(line.strip() == "BENCH PASS" for line in lines):
        problems.append("the bench did not pass")
    problems += [line for line in lines if "%Error" in line or "Assertion failed" in line or "BENCH FAIL" in line]
    print(f"workload simulated in {seconds:.1f} s, log {out / 'workload.log'}")
    return lines, problems[:10]


def join_power(groups, path):
    """Each group's flip-flops in the power breakdown's instance table, and what gating them would save.

    A flip-flop's internal power is nearly all its clock pin's, and all of it where the output holds, so
    the flip-flop's internal power stands for its clock-pin power."""
    lines = Path(path).read_text().splitlines()
    if not lines or lines[0].split("\t")[:3] != ["instance", "cell", "kind"]:
        raise SystemExit(f"{path}: not an instance table of the power breakdown")
    by_name = {group["group"]: group for group in groups}
    for group in groups:
        group.update(flops=0, internal=0.0, clock_pin=0.0, saving=0.0)
    idle = {}
    for line in lines[1:]:
        instance, cell, kind, _, internal, switching, _ = line.split("\t")
        if kind != "sequential":
            continue
        name = re.sub(r"(\[\d+\])+$", "", re.sub(r"\$_\w+$", "", instance))
        if name not in by_name:
            raise SystemExit(f"flip-flop {instance} belongs to no register group")
        group = by_name[name]
        internal = float(internal)
        group["flops"] += 1
        group["internal"] += internal
        group["clock_pin"] += internal
        group["saving"] += internal * (1.0 - group["share"])
        if float(switching) < 1e-3 * internal:
            idle.setdefault((cell, group["root_clock"]), []).append(internal)
    for (cell, clock), figures in sorted(idle.items()):
        print(f"{cell} on {clock}: {sorted(figures)[len(figures) // 2] * 1e6:.2f} uW internal, "
              f"median of {len(figures)} flip-flops whose output hardly switches")


def main():
    parser = argparse.ArgumentParser(description="Measure, for each register group of the top, the share of the "
                                     "workload's clock cycles in which it loads a new value.")
    parser.add_argument("--design", default="designs/rssi_mapper.json")
    parser.add_argument("--rtl", help="a folder with the design's files in place of the design's own")
    parser.add_argument("--skip", nargs="*", default=[r"u_lane\d"], help="instance paths left out")
    parser.add_argument("--out", default="build/power/activity")
    parser.add_argument("--timeout", type=float, default=600)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--power", help="the power breakdown's instance table of the same release, to join")
    arguments = parser.parse_args()

    design = json.loads((ROOT / arguments.design).read_text())
    out = ROOT / arguments.out
    sources = design_sources(design, arguments.rtl)
    models = memory_models(memories(design)) + cell_models(out / "models")
    elaborated = elaborate(models + sources, design["top"], out / "elaborated")
    _, groups = register_groups(elaborated, design["top"], arguments.skip)
    clocks = {entry["port"]: entry["period_ns"] for entry in design["clocks"]}
    monitor = out / "rssi_power_groups.sv"
    monitor.write_text(monitor_source(groups, clocks))

    lines, problems = simulate(design, sources, [HARNESS, str(monitor)], ["POWER_GROUPS"], out, arguments.timeout,
                               arguments.threads)
    if problems:
        for problem in problems:
            print(f"FAIL {problem}")
        raise SystemExit("the workload did not finish cleanly")
    loads = {}
    cycles = {}
    for line in lines:
        fields = line.split()
        if fields[0] == "GROUP":
            loads[fields[1]] = int(fields[2])
        elif fields[0] == "SAMPLES":
            # the first sample of each clock only starts the comparison
            cycles[fields[1]] = int(fields[2]) - 1
    missing = [group["group"] for group in groups if group["group"] not in loads]
    if missing or set(cycles) != set(clocks):
        raise SystemExit(f"the monitor reported no count for {', '.join(missing) or 'a clock'}")

    for group in groups:
        group["cycles"] = cycles[group["root_clock"]]
        group["loads"] = loads[group["group"]]
        group["share"] = group["loads"] / group["cycles"]
    columns = ["group", "unit", "module", "clock", "bits", "cycles", "loads", "load_share"]
    if arguments.power:
        join_power(groups, arguments.power)
        columns += ["flops", "flop_internal_w", "clock_pin_w", "hold_saving_w"]
    table = out / "groups.tsv"
    with table.open("w") as handle:
        handle.write("\t".join(columns) + "\n")
        for group in sorted(groups, key=lambda entry: (-entry["bits"], entry["group"])):
            values = [group["group"], group["unit"], group["module"], group["clock"], group["bits"], group["cycles"],
                      group["loads"], f"{group['share']:.6f}"]
            if arguments.power:
                values += [group["flops"], f"{group['internal']:.6e}", f"{group['clock_pin']:.6e}",
                           f"{group['saving']:.6e}"]
            handle.write("\t".join(str(value) for value in values) + "\n")
    units = {}
    for group in groups:
        unit = units.setdefault(group["unit"], {"bits": 0, "weighted": 0.0, "clock_pin": 0.0, "saving": 0.0})
        unit["bits"] += group["bits"]
        unit["weighted"] += group["share"] * group["bits"]
        if arguments.power:
            unit["clock_pin"] += group["clock_pin"]
            unit["saving"] += group["saving"]
    with (out / "units.tsv").open("w") as handle:
        handle.write("unit\tbits\tload_share" + ("\tclock_pin_w\thold_saving_w" if arguments.power else "") + "\n")
        for name, unit in sorted(units.items()):
            handle.write(f"{name}\t{unit['bits']}\t{unit['weighted'] / unit['bits']:.6f}")
            if arguments.power:
                handle.write(f"\t{unit['clock_pin']:.6e}\t{unit['saving']:.6e}")
            handle.write("\n")
    print(f"{len(groups)} register groups, {sum(group['bits'] for group in groups)} bits, "
          f"{' '.join(f'{name} {count} cycles' for name, count in cycles.items())}")
    print(f"tables {table} and {out / 'units.tsv'}")


if __name__ == "__main__":
    main()
