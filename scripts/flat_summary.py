#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

RESULT = re.compile(r"FLAT (\S+) (\S+) setup_wns (\S+) hold_wns (\S+) unannotated (\d+)$")


def main():
    parser = argparse.ArgumentParser(description="Gather the flat timing runs and hold each to non-negative slack.")
    parser.add_argument("logs", nargs="+", help="one log for each mode and corner")
    arguments = parser.parse_args()

    failures = []
    rows = []
    for path in map(Path, arguments.logs):
        if not path.exists():
            failures.append(f"no log {path}")
            continue
        lines = path.read_text().splitlines()
        errors = [line for line in lines if re.match(r"\s*(Error|FLAT ERROR|\[ERROR)", line)]
        results = [RESULT.match(line) for line in lines if line.startswith("FLAT ")]
        failures += [f"{path.name}: {line.strip()}" for line in errors[:5]]
        mismatches = [line for line in lines if re.match(r"Warning \d+: .*\.spef line", line)]
        if mismatches:
            failures.append(f"{path.name}: {len(mismatches)} parasitics that match no net, such as {mismatches[0].strip()}")
        if len(results) != 1 or results[0] is None:
            failures.append(f"{path.name}: no result line")
            continue
        mode, corner, setup, hold, unannotated = results[0].groups()
        setup, hold, unannotated = float(setup), float(hold), int(unannotated)
        rows.append((mode, corner, setup, hold, unannotated))
        if setup < 0:
            failures.append(f"{mode} {corner}: setup WNS {setup:.3f} ns")
        if hold < 0:
            failures.append(f"{mode} {corner}: hold WNS {hold:.3f} ns")
        if unannotated:
            failures.append(f"{mode} {corner}: {unannotated} drivers with loads have no parasitics")

    print(f"{'mode':6s} {'corner':18s} {'setup WNS':>10s} {'hold WNS':>10s}")
    for mode, corner, setup, hold, _ in rows:
        print(f"{mode:6s} {corner:18s} {setup:10.3f} {hold:10.3f}")
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        print(f"flat timing: {len(failures)} failures")
        sys.exit(1)
    print("flat timing: no negative slack in any mode or corner")


if __name__ == "__main__":
    main()
