#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path

DROP = re.compile(r"([-+0-9.eE]+) % \(at most [-+0-9.eE]+\)")


def drops(path, level):
    """Worst static drop of each supply net, in percent of the supply, from a level's sign-off report."""
    if not path.exists():
        raise SystemExit(f"ir_sum.py: no report {path}; run sign-off of {level} first")
    report = json.loads(path.read_text())
    if report.get("top") != level:
        raise SystemExit(f"ir_sum.py: {path} is the report of {report.get('top')}, not {level}")
    check = report.get("checks", {}).get("ir")
    if check is None:
        raise SystemExit(f"ir_sum.py: {path} has no ir check; it was not run")
    found = {}
    failures = []
    for item in check.get("items", []):
        if not item["name"].startswith("drop/"):
            continue
        net = item["name"][len("drop/"):]
        match = DROP.match(item.get("text", ""))
        if match is None:
            failures.append(f"{level} {net}: no drop in '{item.get('text', '')}'")
            continue
        found[net] = float(match.group(1))
    if not found and not failures:
        reasons = [item.get("text", "") for item in check.get("items", [])]
        failures.append(f"{level}: the ir check ({check.get('status')}) measured no supply net"
                        + (f": {reasons[0][:160]}" if reasons else ""))
    return found, failures


def main():
    parser = argparse.ArgumentParser(description="Add each partition's static drop to the top's, rail by rail.")
    parser.add_argument("--block", required=True, help="the partition's report.json")
    parser.add_argument("--block-name", default="rssi_lane")
    parser.add_argument("--top", required=True, help="the top's report.json")
    parser.add_argument("--top-name", default="rssi_mapper")
    parser.add_argument("--limit", type=float, default=3.0, help="the specification's drop per rail, in percent")
    arguments = parser.parse_args()

    block, block_failures = drops(Path(arguments.block), arguments.block_name)
    top, top_failures = drops(Path(arguments.top), arguments.top_name)
    failures = block_failures + top_failures
    for net in sorted(block.keys() ^ top.keys()):
        failures.append(f"rail {net} is measured in only one level")

    print(f"{'rail':8s} {arguments.block_name:>12s} {arguments.top_name:>12s} {'sum':>8s} {'limit':>8s}")
    for net in sorted(block.keys() & top.keys()):
        total = block[net] + top[net]
        print(f"{net:8s} {block[net]:11.3f}% {top[net]:11.3f}% {total:7.3f}% {arguments.limit:7.2f}%")
        if total > arguments.limit:
            failures.append(f"rail {net}: {block[net]:.3f}% + {top[net]:.3f}% = {total:.3f}%, over {arguments.limit}%")

    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        print(f"ir_sum.py: {len(failures)} failures")
        sys.exit(1)
    print("static drop within the limit on every rail")


if __name__ == "__main__":
    main()
