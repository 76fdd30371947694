#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description="Judge a simulation's log: its exit status, its last line, and no line it does not expect.")
    parser.add_argument("--log", required=True)
    parser.add_argument("--status", type=int, required=True, help="the simulation's exit status; 124 is a time-out")
    parser.add_argument("--pass-line", required=True, help="the bench's last line when every check held")
    parser.add_argument("--allow", action="append", default=[], help="a regular expression for a line the bench prints")
    parser.add_argument("--show", help="a regular expression for the lines to print")
    arguments = parser.parse_args()

    path = Path(arguments.log)
    failures = []
    if arguments.status == 124:
        failures.append("the simulation timed out")
    elif arguments.status != 0:
        failures.append(f"the simulation exited with {arguments.status}")
    lines = [line.rstrip() for line in path.read_text().splitlines() if line.strip()] if path.exists() else []
    if not path.exists():
        failures.append(f"no log {path}")
    allowed = [re.compile(pattern) for pattern in arguments.allow] + [re.compile(re.escape(arguments.pass_line) + "$")]
    for line in lines:
        if arguments.show and re.search(arguments.show, line):
            print(line)
        if not any(pattern.match(line) for pattern in allowed):
            failures.append(f"log: {line}")
    if not lines or lines[-1] != arguments.pass_line:
        failures.append(f"the log does not end with {arguments.pass_line}")

    for failure in failures[:30]:
        print(f"FAIL {failure}")
    if failures:
        print(f"{path}: {len(failures)} failures")
        sys.exit(1)
    print(f"{path}: {arguments.pass_line}")


if __name__ == "__main__":
    main()
