#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys
from pathlib import Path

PIN = re.compile(r"BOUNDARY PIN (\S+) (\S+) (\S+) (\S+) (input|output) (max|min) (.*)$")
TIMED = re.compile(r"budget (\S+) used (\S+) margin (\S+) slack (\S+) wire (\S+) top (\S+)$")
CONSTANT = re.compile(r"budget (\S+) constant (\S+)$")
UNTIMED = re.compile(r"budget (\S+) untimed$")
BOUNDED = re.compile(r"budget (\S+) max_delay_only$")
END = re.compile(r"BOUNDARY END (\S+) (\S+) lanes (\d+) checks (\d+)$")


def group_of(port, groups):
    base = port.split("[")[0]
    for group in groups:
        if fnmatch.fnmatchcase(base, group):
            return group
    return None


def read_log(path, groups, untimed_allowed, failures):
    """The pin lines of one mode and corner, with the log's own failures."""
    if not path.exists():
        failures.append(f"no log {path}")
        return None, []
    lines = path.read_text().splitlines()
    name = path.name
    for line in lines:
        if re.match(r"\s*(Error|BOUNDARY ERROR|\[ERROR)", line):
            failures.append(f"{name}: {line.strip()}")
    ends = [END.match(line) for line in lines if line.startswith("BOUNDARY END")]
    if len(ends) != 1 or ends[0] is None:
        failures.append(f"{name}: no end line, so the run stopped early")
        return None, []
    mode, corner, lane_count, checks = ends[0].groups()

    pins = []
    lanes = set()
    for line in lines:
        if not line.startswith("BOUNDARY PIN"):
            continue
        match = PIN.match(line)
        if match is None:
            failures.append(f"{name}: unparsed line '{line}'")
            continue
        line_mode, line_corner, lane, port, direction, side, rest = match.groups()
        lanes.add(lane)
        where = f"{line_mode} {line_corner} {lane}/{port} {side}"
        group = group_of(port, groups)
        if group is None:
            failures.append(f"{where}: the port is in no group")
            continue
        entry = {"group": group, "lane": lane, "port": port, "direction": direction, "side": side}
        if rest == "nobudget":
            failures.append(f"{where}: the lane's constraints give it no {side} budget")
            continue
        timed = TIMED.match(rest)
        constant = CONSTANT.match(rest)
        untimed = UNTIMED.match(rest)
        bounded = BOUNDED.match(rest)
        if timed:
            budget, used, margin, slack, wire, register = timed.groups()
            entry.update(budget=float(budget), used=float(used), margin=float(margin),
                         slack=float(slack), wire=float(wire), register=register)
        elif constant:
            entry.update(budget=float(constant.group(1)), constant=constant.group(2))
        elif bounded or untimed:
            if f"{line_mode}:{group}" not in untimed_allowed:
                failures.append(f"{where}: no clocked path crosses the pin and the top does not hold it constant")
                continue
            entry.update(budget=float((bounded or untimed).group(1)),
                         untimed="set_max_delay only" if bounded else "untimed")
        else:
            failures.append(f"{name}: unparsed line '{line}'")
            continue
        pins.append(entry)

    total = sum(1 for line in lines if line.startswith("BOUNDARY PIN"))
    if total != int(checks):
        failures.append(f"{name}: {total} pin lines where the run counted {checks}")
    if len(lanes) != int(lane_count):
        failures.append(f"{name}: pin lines of {len(lanes)} lanes where the run had {lane_count}")
    return (mode, corner), pins


def main():
    parser = argparse.ArgumentParser(description="Hold the top's timing at each lane port to the lane's budget.")
    parser.add_argument("--groups", required=True, help="port groups, space separated, each a pattern")
    parser.add_argument("--untimed", default="", help="MODE:GROUP pairs, space separated, whose pins may carry "
                        "no clocked path")
    parser.add_argument("--out", help="a table of the worst pin of each group, tab separated")
    parser.add_argument("logs", nargs="+", help="one log of scripts/boundary_budget.tcl for each mode and corner")
    arguments = parser.parse_args()
    groups = arguments.groups.split()

    failures = []
    rows = []
    for path in map(Path, arguments.logs):
        key, pins = read_log(path, groups, set(arguments.untimed.split()), failures)
        if key is None:
            continue
        mode, corner = key
        for group in groups:
            members = [pin for pin in pins if pin["group"] == group]
            if not members:
                failures.append(f"{mode} {corner}: no pin line of group {group}")
                continue
            for side in ("max", "min"):
                timed = [pin for pin in members if pin["side"] == side and "margin" in pin]
                held = [f"held at {value}" for value in
                        sorted({pin["constant"] for pin in members if pin["side"] == side and "constant" in pin})]
                held += sorted({pin["untimed"] for pin in members if pin["side"] == side and "untimed" in pin})
                if not timed:
                    rows.append((mode, corner, group, side, None, held))
                    continue
                worst = min(timed, key=lambda pin: pin["margin"])
                slack = min(pin["slack"] for pin in timed)
                rows.append((mode, corner, group, side, (worst, slack, len(timed)), held))
                if worst["margin"] < 0:
                    broken = sum(1 for pin in timed if pin["margin"] < 0)
                    failures.append(f"{mode} {corner} {group} {side}: budget {worst['budget']:.3f} ns broken by "
                                    f"{-worst['margin']:.3f} ns at {worst['lane']}/{worst['port']} "
                                    f"({broken} of {len(timed)} pin checks)")
                if slack < 0:
                    failures.append(f"{mode} {corner} {group} {side}: flat slack {slack:.3f} ns")

    header = ("mode", "corner", "group", "side", "budget", "used", "margin", "slack", "pins", "worst pin", "wire",
              "top side")
    table = []
    for mode, corner, group, side, timed, held in rows:
        if timed is None:
            table.append((mode, corner, group, side, "", "", "", "", "0", ", ".join(held), "", ""))
            continue
        worst, slack, count = timed
        table.append((mode, corner, group, side, f"{worst['budget']:.3f}", f"{worst['used']:.3f}",
                      f"{worst['margin']:.3f}", f"{slack:.3f}", str(count),
                      f"{worst['lane']}/{worst['port']}", f"{worst['wire']:.3f}", worst["register"]))
    widths = [max(len(str(row[index])) for row in [header] + table) for index in range(len(header))]
    for row in [header] + table:
        print("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    if arguments.out:
        Path(arguments.out).write_text("\n".join("\t".join(row) for row in [header] + table) + "\n")

    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        print(f"boundary: {len(failures)} failures")
        sys.exit(1)
    print("boundary: every lane port within its budget, with no negative slack across the boundary")


if __name__ == "__main__":
    main()
