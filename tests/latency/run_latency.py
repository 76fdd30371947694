import argparse
import json
import shlex
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "tests"))

from run_bench import build, cell_models, memory_models, run  # noqa: E402

RUNS = {
    "single": ["+test=latency_single", "+latency=single"],
    "aligned": ["+test=workload", "+latency=aligned"],
}
BENCH = ["tb/rssi_mapper_host.sv", "tests/latency/rssi_latency_tb.sv"]


def memories(design):
    # the project's own hardened levels are listed among the macros too
    return [name for name in design["macros"] if not (ROOT / "designs" / f"{name}.json").exists()]


def main():
    parser = argparse.ArgumentParser(description="Measure the accumulate latency from each lane's output register to the bank memories.")
    parser.add_argument("--design", default="designs/rssi_mapper.json")
    parser.add_argument("--simulator", help="a command line that compiles the sources and runs the bench at once; "
                        "without it the bench is built as the top's testbench is")
    parser.add_argument("--sources", nargs="*", help="netlists and cell models in place of the design's RTL, with --simulator")
    parser.add_argument("--bound", type=int, default=7, help="latency limit for the single-window run")
    parser.add_argument("--runs", nargs="*", default=list(RUNS))
    parser.add_argument("--out", default="build/tb/latency")
    parser.add_argument("--timeout", type=float, default=600)
    arguments = parser.parse_args()
    if arguments.sources and not arguments.simulator:
        parser.error("--sources needs --simulator, since the bench's own build takes RTL only")

    design = json.loads((ROOT / arguments.design).read_text())
    out = ROOT / arguments.out
    out.mkdir(parents=True, exist_ok=True)
    for path in arguments.sources or []:
        if not (ROOT / path).is_file():
            raise SystemExit(f"no source {path}")

    # the simulator compiles with each run; the bench's own build is made once
    sources = memory_models(memories(design)) + (arguments.sources or design["files"]) + BENCH
    if arguments.simulator:
        command = shlex.split(arguments.simulator) + sources
    else:
        command = [str(build("rssi_latency_tb", cell_models(out / "models") + sources, out / "obj"))]

    period = design["clocks"][0]["period_ns"]
    failed = 0
    for name in arguments.runs:
        plusargs = RUNS[name] + [f"+bound={arguments.bound}", f"+period_ns={period}"]
        output, code, seconds = run(command[0], command[1:] + plusargs, out / f"{name}.log", arguments.timeout)
        # the simulator's own report and warnings may follow the bench's verdict
        lines = [line for line in output.splitlines() if line.strip() and not line.startswith("- ")]
        verdicts = [line.strip() for line in lines if line.startswith("LATENCY ")]
        passed = code == 0 and verdicts == ["LATENCY PASS"]
        failed += not passed
        print(f"{name}: {'PASS' if passed else 'FAIL'} in {seconds:.1f} s")
        for line in lines:
            if line.startswith(("latency", "bench checks")):
                print(f"    {line}")
        if not passed:
            print(f"    {(verdicts or lines or ['no output'])[-1]}, exit status {code}")
    print(f"{len(arguments.runs) - failed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
