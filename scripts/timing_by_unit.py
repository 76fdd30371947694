#!/usr/bin/env python3
import re
import sys
from collections import defaultdict


def unit(name):
    name = name.split("/")[0]
    return name.split(".")[0] if "." in name else "(lane level)"


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: timing_by_unit.py REPORT")
    text = open(sys.argv[1]).read()
    paths = re.findall(r"Startpoint: (\S+).*?Endpoint: (\S+).*?\n\s*(-?[\d.]+)\s+slack", text, re.S)
    if not paths:
        sys.exit(f"timing_by_unit.py: no paths in {sys.argv[1]}")

    units = defaultdict(list)
    for start, end, slack in paths:
        units[unit(end)].append((float(slack), start, end))

    print(f"{'unit':24s} {'worst ns':>9s} {'failing':>8s}  worst path")
    for name, rows in sorted(units.items(), key=lambda item: min(item[1])[0]):
        worst = min(rows)
        failing = sum(1 for row in rows if row[0] < 0)
        print(f"{name:24s} {worst[0]:9.3f} {failing:8d}  {worst[1]} -> {worst[2]}")


if __name__ == "__main__":
    main()
