#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys
from collections import defaultdict
from pathlib import Path

LANES = 4
CHAINS_PER_LANE = 4
TOP_CHAINS = range(16, 21)
PASS_CELLS = re.compile(r"^sg13g2_(buf|dlygate)")
INVERTERS = re.compile(r"^sg13g2_inv")
SCAN_FLOPS = re.compile(r"^sg13g2_sdf")


def read_lef_pins(paths):
    """Direction of every pin of every macro."""
    pins = {}
    for path in paths:
        text = Path(path).read_text()
        for macro in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
            directions = {}
            for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", macro.group(2), re.S | re.M):
                direction = re.search(r"DIRECTION\s+(\w+)", pin.group(2))
                directions[pin.group(1)] = direction.group(1) if direction else "INOUT"
            pins[macro.group(1)] = directions
    return pins


def section(text, name):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
    if not match:
        sys.exit(f"check_top_scan: no {name} section in the DEF")
    return match.group(1)


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    text = Path(path).read_text()
    masters = {}
    for match in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)", section(text, "COMPONENTS"), re.M):
        masters[unescape(match.group(1))] = match.group(2)
    port_direction = {}
    for entry in section(text, "PINS").split(";"):
        match = re.search(r"-\s+(\S+)\s+\+\s+NET\s+\S+.*?\+\s+DIRECTION\s+(\w+)", entry, re.S)
        if match:
            port_direction[unescape(match.group(1))] = match.group(2)
    net_of = {}
    members = defaultdict(list)
    for entry in section(text, "NETS").split(";"):
        header = re.match(r"\s*-\s+(\S+)(.*)", entry, re.S)
        if not header:
            continue
        net = unescape(header.group(1))
        connections = header.group(2).split("+")[0]
        for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", connections):
            key = ("PIN", unescape(pin)) if inst == "PIN" else (unescape(inst), unescape(pin))
            net_of[key] = net
            members[net].append(key)
    return masters, port_direction, net_of, members


class Netlist:
    def __init__(self, lef_pins, masters, port_direction, net_of, members):
        self.lef_pins = lef_pins
        self.masters = masters
        self.port_direction = port_direction
        self.net_of = net_of
        self.members = members

    def is_driver(self, key):
        inst, pin = key
        if inst == "PIN":
            return self.port_direction.get(pin) == "INPUT"
        return self.lef_pins.get(self.masters.get(inst, ""), {}).get(pin) == "OUTPUT"

    def driver(self, key):
        net = self.net_of.get(key)
        if net is None:
            return None
        drivers = [member for member in self.members[net] if self.is_driver(member)]
        return drivers[0] if len(drivers) == 1 else None

    def source(self, key):
        """The first driver behind buffers, and the number of inverters passed."""
        inversions = 0
        for _ in range(256):
            driver = self.driver(key)
            if driver is None:
                return None, inversions
            inst, pin = driver
            master = self.masters.get(inst, "")
            if inst != "PIN" and (PASS_CELLS.match(master) or INVERTERS.match(master)):
                inversions += 1 if INVERTERS.match(master) else 0
                key = (inst, "A")
                continue
            return driver, inversions
        return None, inversions


def main():
    parser = argparse.ArgumentParser(description="Trace the top's scan chains in a placed or routed DEF.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--spare-flops", default="spare_c*_flop_*", help="name pattern of the spare flops, kept off the chains")
    args = parser.parse_args()

    netlist = Netlist(read_lef_pins(args.lef), *read_def(args.def_file))
    failures = []

    # lane chains: port to lane input, lane output to port
    for lane in range(LANES):
        for bit in range(CHAINS_PER_LANE):
            chain = CHAINS_PER_LANE * lane + bit
            source, inversions = netlist.source((f"u_lane{lane}", f"scan_in[{bit}]"))
            if source != ("PIN", f"scan_in[{chain}]") or inversions % 2:
                failures.append(f"u_lane{lane}/scan_in[{bit}] is driven by {source} ({inversions} inversions), not scan_in[{chain}]")
            source, inversions = netlist.source(("PIN", f"scan_out[{chain}]"))
            if source != (f"u_lane{lane}", f"scan_out[{bit}]") or inversions % 2:
                failures.append(f"scan_out[{chain}] is driven by {source} ({inversions} inversions), not u_lane{lane}/scan_out[{bit}]")

    # the top's own chains, from each output back to its input
    seen = defaultdict(list)
    lengths = {}
    for chain in TOP_CHAINS:
        key = ("PIN", f"scan_out[{chain}]")
        length = 0
        inversions = 0
        while True:
            source, passed = netlist.source(key)
            inversions += passed
            if source is None:
                failures.append(f"chain {chain}: no single driver after {length} flops")
                break
            if source == ("PIN", f"scan_in[{chain}]"):
                break
            inst, pin = source
            if inst == "PIN" or not SCAN_FLOPS.match(netlist.masters.get(inst, "")) or pin != "Q":
                failures.append(f"chain {chain}: reaches {inst}/{pin} after {length} flops")
                break
            seen[inst].append(chain)
            length += 1
            key = (inst, "SCD")
        if inversions % 2:
            failures.append(f"chain {chain}: {inversions} inversions")
        lengths[chain] = length

    # spare flops stay off the chains, every other scan flop is on one
    scan_flops = [inst for inst, master in netlist.masters.items() if SCAN_FLOPS.match(master)]
    spare_flops = {inst for inst in scan_flops if fnmatch.fnmatchcase(inst, args.spare_flops)}
    stitched = sorted(inst for inst in spare_flops if inst in seen)
    missing = [inst for inst in scan_flops if inst not in seen and inst not in spare_flops]
    repeated = [inst for inst, chains in seen.items() if len(chains) > 1]
    if missing:
        failures.append(f"{len(missing)} scan flops on no chain, such as {missing[0]}")
    if stitched:
        failures.append(f"{len(stitched)} spare flops on a chain, such as {stitched[0]}")
    if repeated:
        failures.append(f"{len(repeated)} flops on several chains, such as {repeated[0]}")

    print("top chains: " + ", ".join(f"{chain}: {length}" for chain, length in lengths.items()) +
          f"; {len(scan_flops) - len(spare_flops)} scan flops, {len(spare_flops) - len(stitched)} spare flops outside the chains; lane chains 0 to {LANES * CHAINS_PER_LANE - 1} traced to the lanes' pins")
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        sys.exit(1)
    print("PASS")


if __name__ == "__main__":
    main()
