#!/usr/bin/env python3
import argparse
import fnmatch
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from netlist import NetlistError, cell_models, parse  # noqa: E402

SCAN_FLOP = re.compile(r"sg13g2_sdf")
PLAIN_FLOP = re.compile(r"sg13g2_df|sg13g2_dl[hl]")
PASSING = re.compile(r"sg13g2_(buf|dlygate)")
INVERTING = re.compile(r"sg13g2_inv")
SYNCHRONIZER_FIRST_STAGE = re.compile(r"(^|\.)meta\b")


class Level:
    """One module's nets, with the chains of the modules it instantiates already traced."""

    def __init__(self, module, modules, cells, below):
        self.module = module
        self.modules = modules
        self.cells = cells
        self.below = below
        self.cache = {}
        self.alias = {}
        for left, right in module.assigns:
            self.join(left, right)
        self.loads = defaultdict(list)
        for instance in module.instances:
            for pin, bits in self.pin_bits(instance).items():
                if self.direction(instance, pin) == "output":
                    continue
                for bit, net in bits:
                    self.loads[self.find(net)].append((instance, bit))

    def find(self, net):
        while self.alias.get(net, net) != net:
            net = self.alias[net]
        return net

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.alias[first] = second

    def master(self, instance):
        master = self.modules.get(instance.master) or self.cells.get(instance.master)
        if master is None:
            raise NetlistError(f"no netlist or model gives the pins of {instance.master} ({instance.name})")
        return master

    def direction(self, instance, pin):
        master = self.master(instance)
        if pin not in master.directions:
            raise NetlistError(f"{instance.master} has no pin {pin} ({instance.name})")
        return master.directions[pin]

    def pin_bits(self, instance):
        """Each pin's bits, named as the instantiated module names them, with the nets they meet."""
        if instance.name in self.cache:
            return self.cache[instance.name]
        found = {}
        for pin, nets in instance.pins.items():
            names = self.master(instance).bits(pin)
            if nets and len(names) != len(nets):
                raise NetlistError(f"{instance.name}.{pin} has {len(nets)} bits for {len(names)}")
            found[pin] = list(zip(names, nets))
        self.cache[instance.name] = found
        return found

    def output_net(self, instance, pin):
        for bit, net in self.pin_bits(instance).get(pin, []):
            if bit == pin:
                return self.find(net)
        return None

    def trace(self, index):
        """Flops of chain index from scan_in[index] to scan_out[index], as (count, inversions, names, end)."""
        start = self.find(f"scan_in[{index}]")
        end = self.find(f"scan_out[{index}]")
        net = start
        count = 0
        inversions = 0
        names = []
        visited = set()
        while net != end:
            nexts = []
            frontier = [(net, 0)]
            while frontier:
                current, flips = frontier.pop()
                if current in visited:
                    continue
                visited.add(current)
                if current == end and current != net:
                    nexts.append(("end", None, flips))
                for instance, bit in self.loads.get(current, []):
                    master = instance.master
                    if SCAN_FLOP.match(master) and bit == "SCD":
                        nexts.append(("flop", instance, flips))
                    elif master in self.below and re.fullmatch(r"scan_in\[\d+\]", bit):
                        nexts.append(("block", (instance, int(bit[8:-1])), flips))
                    elif (PASSING.match(master) or INVERTING.match(master)) and bit == "A":
                        out = self.output_net(instance, "X" if PASSING.match(master) else "Y")
                        if out is not None:
                            frontier.append((out, flips + bool(INVERTING.match(master))))
            if not nexts:
                return count, inversions, names, f"stops after {count} flops at net {net}"
            if len(nexts) > 1:
                return count, inversions, names, f"branches after {count} flops at net {net}"
            kind, what, flips = nexts[0]
            inversions += flips
            if kind == "end":
                break
            if kind == "flop":
                count += 1
                names.append(what.name)
                q = self.output_net(what, "Q")
                q_bar = self.output_net(what, "Q_N")
                if q is None and q_bar is None:
                    return count, inversions, names, f"{what.name} drives nothing"
                net, inversions = (q, inversions) if q is not None else (q_bar, inversions + 1)
            else:
                instance, inner = what
                below = self.below[instance.master][inner]
                if below["broken"]:
                    return count, inversions, names, f"{instance.name} chain {inner} is broken"
                count += below["length"]
                inversions += below["inversions"]
                names.append(f"{instance.name}:{inner}")
                net = None
                for bit, other in self.pin_bits(instance).get("scan_out", []):
                    if bit == f"scan_out[{inner}]":
                        net = self.find(other)
                if net is None:
                    return count, inversions, names, f"{instance.name} scan_out[{inner}] is not connected"
        return count, inversions, names, None


def chain_count(module):
    if "scan_in" not in module.ranges:
        raise NetlistError(f"{module.name} has no scan_in bus")
    msb, lsb = module.ranges["scan_in"]
    return abs(msb - lsb) + 1


def trace_level(name, modules, cells, traced):
    module = modules[name]
    below = {}
    for instance in module.instances:
        if instance.master in modules and instance.master not in below:
            below[instance.master] = trace_level(instance.master, modules, cells, traced)
    if name in traced:
        return traced[name]
    level = Level(module, modules, cells, below)
    chains = []
    for index in range(chain_count(module)):
        length, inversions, names, broken = level.trace(index)
        chains.append({"index": index, "length": length, "inversions": inversions, "broken": broken,
                       "members": names})
    traced[name] = chains
    return chains


def flops_of(name, modules, prefix=""):
    """Scan and plain flops of a module and those below it, by hierarchical name."""
    scan, plain = [], []
    for instance in modules[name].instances:
        full = prefix + instance.name
        if instance.master in modules:
            more_scan, more_plain = flops_of(instance.master, modules, full + ":")
            scan += more_scan
            plain += more_plain
        elif SCAN_FLOP.match(instance.master):
            scan.append(full)
        elif PLAIN_FLOP.match(instance.master):
            plain.append(full)
    return scan, plain


def covered(name, chains, modules, traced, prefix=""):
    found = set()
    for chain in chains:
        for member in chain["members"]:
            if ":" in member:
                instance, inner = member.split(":")
                master = next(other.master for other in modules[name].instances if other.name == instance)
                below = traced[master][int(inner)]
                found |= covered(master, [below], modules, traced, prefix + instance + ":")
            else:
                found.add(prefix + member)
    return found


def trace_command(arguments):
    modules = parse(arguments.netlist)
    cells = cell_models(arguments.cells)
    if arguments.top not in modules:
        raise NetlistError(f"no module {arguments.top} in {', '.join(arguments.netlist)}")
    traced = {}
    chains = trace_level(arguments.top, modules, cells, traced)
    scan, plain = flops_of(arguments.top, modules)
    on_chains = covered(arguments.top, chains, modules, traced)
    failures = []
    for chain in chains:
        parts = [part for part in chain["members"] if ":" in part]
        through = f" through {', '.join(parts)}" if parts else ""
        print(f"chain {chain['index']}: {chain['length']} flops{through}, {chain['inversions']} inversions")
        if chain["broken"]:
            failures.append(f"chain {chain['index']} {chain['broken']}")
        elif chain["length"] == 0:
            failures.append(f"chain {chain['index']} holds no flop")
        if chain["inversions"] % 2:
            failures.append(f"chain {chain['index']} inverts its data")
    if arguments.partition_chains:
        prefix, count = arguments.partition_chains.split(":")
        count = int(count)
        partitions = [instance.name for instance in modules[arguments.top].instances
                      if instance.master in modules and instance.name.startswith(prefix)]
        for chain in chains:
            index = chain["index"]
            parts = [part for part in chain["members"] if ":" in part]
            wanted = [f"{prefix}{index // count}:{index % count}"] if index < len(partitions) * count else []
            if parts != wanted:
                failures.append(f"chain {index} runs through {parts or 'no partition'}, expected {wanted or 'none'}")
    if arguments.lengths is not None:
        traced = [chain["length"] for chain in chains]
        if traced != arguments.lengths:
            wrong = [index for index, (have, want) in enumerate(zip(traced, arguments.lengths)) if have != want]
            failures.append(f"chain lengths {' '.join(map(str, traced))}, expected {' '.join(map(str, arguments.lengths))}"
                            + (f" (chain {wrong[0]} differs)" if wrong else " (chain count differs)"))

    # spare flops stay off the chains, every other scan flop is on one
    spare = sorted(name for name in scan if fnmatch.fnmatchcase(name.split(":")[-1], arguments.spare_flops))
    stitched = sorted(set(spare) & on_chains)
    off = sorted(set(scan) - on_chains - set(spare))
    unscanned = [name for name in plain if not SYNCHRONIZER_FIRST_STAGE.search(name.split(":")[-1])]
    print(f"{len(scan)} scan flops, {len(on_chains)} on chains, {len(spare) - len(stitched)} spare flops outside them; "
          f"{len(plain)} plain flops, {len(plain) - len(unscanned)} of them synchronizer first stages")
    if off:
        failures.append(f"{len(off)} scan flops are on no chain, such as {off[0]}")
    if stitched:
        failures.append(f"{len(stitched)} spare flops are on a chain, such as {stitched[0]}")
    if unscanned:
        failures.append(f"{len(unscanned)} flops are not scan flops, such as {unscanned[0]}")
    if arguments.spare_list:
        listed = {line.strip() for line in Path(arguments.spare_list).read_text().splitlines() if line.strip()}
        own = {name for name in spare if ":" not in name}
        if listed != own:
            difference = sorted(listed ^ own)
            failures.append(f"{len(difference)} spare flops differ from {arguments.spare_list}, such as {difference[0]}")

    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "spare_flops.txt").write_text("".join(f"{name}\n" for name in spare))
    (out / "lengths.txt").write_text("".join(f"{chain['length']}\n" for chain in chains))
    (out / "chains.json").write_text(json.dumps(chains, indent=1))
    report(failures, "chains traced")


LOG_LINES = [
    re.compile(r"scan (runs|zeros) chain (\d+) length (\d+) unchanged$"),
    re.compile(r"SCAN PASS$"),
]


def check_command(arguments):
    chains = json.loads(Path(arguments.chains).read_text())
    path = Path(arguments.log)
    if not path.exists():
        report([f"no simulation log {path}"], "")
    passed = defaultdict(dict)
    failures = []
    if arguments.status == 124:
        failures.append("the simulation timed out")
    elif arguments.status != 0:
        failures.append(f"the simulation exited with {arguments.status}")
    lines = [line.rstrip() for line in path.read_text().splitlines() if line.strip()]
    for line in lines:
        match = LOG_LINES[0].match(line)
        if match:
            passed[match.group(1)][int(match.group(2))] = int(match.group(3))
        elif not LOG_LINES[1].match(line):
            failures.append(f"log: {line}")
    if not lines or lines[-1] != "SCAN PASS":
        failures.append("the simulation did not end with SCAN PASS")
    for pattern in ("runs", "zeros"):
        for chain in chains:
            measured = passed[pattern].get(chain["index"])
            if measured != chain["length"]:
                failures.append(f"{pattern}: chain {chain['index']} shifted {measured} flops, traced {chain['length']}")
    report(failures, "scan chain lengths " + " ".join(str(chain["length"]) for chain in chains) +
           ": both patterns shifted through unchanged")


def report(failures, success):
    for failure in failures[:40]:
        print(f"FAIL {failure}")
    if len(failures) > 40:
        print(f"FAIL and {len(failures) - 40} more")
    if failures:
        print(f"scan_chains.py: {len(failures)} failures")
        sys.exit(1)
    print(success)


def main():
    parser = argparse.ArgumentParser(description="Trace scan chains in a netlist and judge a shift simulation of them.")
    commands = parser.add_subparsers(dest="command", required=True)
    trace = commands.add_parser("trace", help="chains from scan_in to scan_out")
    trace.add_argument("--netlist", nargs="+", required=True, help="the level's netlist and those of its partitions")
    trace.add_argument("--cells", nargs="+", required=True, help="cell models, for pin directions")
    trace.add_argument("--top", required=True)
    trace.add_argument("--out", required=True)
    trace.add_argument("--partition-chains", help="PREFIX:COUNT: chain COUNT n + i runs through chain i of PREFIXn")
    trace.add_argument("--lengths", type=int, nargs="+", help="the flops each chain must hold, in chain order")
    trace.add_argument("--spare-flops", default="spare_c*_flop_*", help="name pattern of the spare flops, kept off the chains")
    trace.add_argument("--spare-list", help="the level's own spare flops as the spare report lists them")
    check = commands.add_parser("check", help="the simulation's log against the traced chains")
    check.add_argument("--chains", required=True)
    check.add_argument("--log", required=True)
    check.add_argument("--status", type=int, default=0, help="the simulation's exit status")
    arguments = parser.parse_args()
    try:
        trace_command(arguments) if arguments.command == "trace" else check_command(arguments)
    except (NetlistError, OSError, ValueError, KeyError, IndexError) as error:
        print(f"scan_chains.py: {error}")
        sys.exit(1)


if __name__ == "__main__":
    main()
