#!/usr/bin/env python3
import argparse
import json
import math
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from power_activity import (GATE_MODULE, HARNESS, ROOT, Instance, design_sources, elaborate,  # noqa: E402
                            memories, simulate)
from run_bench import cell_models, memory_models  # noqa: E402

BUDGET_HEADER = ["pattern", "max_share", "reason"]
MONITOR = re.compile(r"^GATE rssi_power_tb\.tb\.dut\.(\S+)\.u_activity (\d+) (\d+)$")


def pattern_regex(pattern):
    # a star stands for any part of one level's name, so brackets of generate blocks stay literal
    return re.compile("".join("[^.]*" if char == "*" else re.escape(char) for char in pattern) + "$")


def read_budget(path):
    path = Path(path)
    if not path.is_file():
        raise SystemExit(f"no budget table {path}")
    lines = path.read_text().splitlines()
    if not lines or lines[0].split() != BUDGET_HEADER:
        raise SystemExit(f"{path}: the first line is not the header {' '.join(BUDGET_HEADER)}")
    rows = []
    for number, line in enumerate(lines[1:], 2):
        if not line.strip():
            continue
        fields = line.split(None, 2)
        try:
            limit = float(fields[1])
        except (IndexError, ValueError):
            raise SystemExit(f"{path}:{number}: unparsed line {line!r}") from None
        if len(fields) < 3 or not 0.0 <= limit <= 1.0:
            raise SystemExit(f"{path}:{number}: a row needs a pattern, a share from 0 to 1 and a reason")
        rows.append({"line": number, "pattern": fields[0], "regex": pattern_regex(fields[0]), "limit": limit,
                     "reason": fields[2].strip()})
    if not rows:
        raise SystemExit(f"{path}: no rows")
    return rows


def design_gates(elaborated, top_name):
    top = Instance(elaborated, next(m for m in elaborated.modules.values() if m["name"] == top_name), "")
    return sorted(instance.path for instance in top.walk() if instance.module["name"] == GATE_MODULE)


def proposed_limit(share):
    # the workload is fixed, so a small margin over the measured share is enough
    return min(1.0, math.ceil((share + max(0.005, 0.05 * share)) * 1000) / 1000)


def main():
    parser = argparse.ArgumentParser(description="Simulate the workload on the RTL and check every clock gate's "
                                     "enabled share of cycles against the budget table.")
    parser.add_argument("--design", default="designs/rssi_mapper.json")
    parser.add_argument("--budget", default="tests/power/gate_budget.txt")
    parser.add_argument("--rtl", help="a folder with the design's files in place of the design's own")
    parser.add_argument("--force-gate", help="a gate's path under the top, held open to see the check fail")
    parser.add_argument("--propose", action="store_true", help="print a row, without its reason, for the gates that have none")
    parser.add_argument("--out", default="build/power/intent")
    parser.add_argument("--timeout", type=float, default=600)
    parser.add_argument("--threads", type=int, default=4)
    arguments = parser.parse_args()

    design = json.loads((ROOT / arguments.design).read_text())
    budget = read_budget(ROOT / arguments.budget)
    out = ROOT / arguments.out
    sources = design_sources(design, arguments.rtl)
    models = memory_models(memories(design)) + cell_models(out / "models")
    gates = design_gates(elaborate(models + sources, design["top"], out / "elaborated"), design["top"])
    if not gates:
        raise SystemExit(f"FAIL no instance of {GATE_MODULE} in the design")
    defines = []
    build_dir = out
    if arguments.force_gate:
        if arguments.force_gate not in gates:
            raise SystemExit(f"FAIL {arguments.force_gate} is no clock gate of the design")
        defines.append(f"POWER_FORCE_GATE={arguments.force_gate}")
        build_dir = out / "forced"
        print(f"holding {arguments.force_gate} open")
    lines, problems = simulate(design, sources, [HARNESS], defines, build_dir, arguments.timeout, arguments.threads)

    measured = {}
    core_cycles = None
    for line in lines:
        match = MONITOR.match(line.strip())
        if match:
            measured[match.group(1)] = (int(match.group(2)), int(match.group(3)))
        elif line.startswith("CYCLES clk_core "):
            core_cycles = int(line.split()[2])
    # the counts of a run that failed are still shown, but the check fails
    failures = [f"simulation: {problem}" for problem in problems]
    if core_cycles is None or core_cycles == 0:
        failures.append("the harness counted no clk_core cycles")
    for gate in sorted(set(gates) - set(measured)):
        failures.append(f"{gate}: no count from its monitor")
    for gate in sorted(set(measured) - set(gates)):
        failures.append(f"{gate}: a monitor for no gate of the design")

    report = []
    matched_rows = set()
    proposals = []
    for gate in gates:
        if gate not in measured:
            continue
        cycles, pulses = measured[gate]
        share = pulses / cycles if cycles else float("nan")
        rows = [row for row in budget if row["regex"].match(gate)]
        matched_rows.update(row["line"] for row in rows)
        if not rows:
            failures.append(f"{gate}: no row in the budget")
            proposals.append((gate, share))
            verdict, limit = "no row", None
        elif len(rows) > 1:
            failures.append(f"{gate}: rows {', '.join(str(row['line']) for row in rows)} all match")
            verdict, limit = "two rows", None
        else:
            limit = rows[0]["limit"]
            verdict = "ok" if share <= limit else "over"
            if verdict == "over":
                failures.append(f"{gate}: enabled in {share:.4f} of cycles, budget {limit:.3f}")
        report.append((gate, cycles, pulses, share, limit, verdict))
    for row in budget:
        if row["line"] not in matched_rows:
            failures.append(f"budget line {row['line']} ({row['pattern']}) matches no gate")

    width = max(len(gate) for gate in gates)
    with (build_dir / "gates.tsv").open("w") as handle:
        handle.write("gate\tcycles\tpulses\tshare\tmax_share\tverdict\n")
        for gate, cycles, pulses, share, limit, verdict in report:
            handle.write(f"{gate}\t{cycles}\t{pulses}\t{share:.6f}\t{'' if limit is None else limit}\t{verdict}\n")
            print(f"{gate:{width}s} {pulses:7d} of {cycles:6d}  {share:7.4f}  "
                  f"{'-' if limit is None else f'{limit:.3f}':>6s}  {verdict}")
    if arguments.propose:
        # one row for the copies of a gate in generate blocks and lanes, at the highest of their shares
        patterns = {}
        for gate, share in proposals:
            pattern = re.sub(r"(^|\.)(u_[a-z_]*[a-z])\d+(?=\.)", r"\1\2*", re.sub(r"\[\d+\]", "[*]", gate))
            patterns[pattern] = max(share, patterns.get(pattern, 0.0))
        for pattern, share in patterns.items():
            print(f"proposed row: {pattern} {proposed_limit(share):.3f}")
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        print(f"power intent: {len(failures)} failures, {len(gates)} gates, {core_cycles} clk_core cycles")
        sys.exit(1)
    print(f"power intent: {len(gates)} gates within budget over {core_cycles} clk_core cycles")


if __name__ == "__main__":
    main()
