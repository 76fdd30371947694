import argparse
import json
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "tests"))

from run_bench import build, cell_models, memory_models, run  # noqa: E402

RUNS = {
    "single": ["+test=latency_single", "+latency=single"],
    "aligned": ["+test=workload", "+latency=aligned"],
}


def main():
    parser = argparse.ArgumentParser(description="Measure the accumulate latency from each lane's output register to the bank memories.")
    parser.add_argument("--design", default="designs/rssi_mapper.json")
    parser.add_argument("--netlist", nargs="*", help="netlist and cell model files in place of the design's RTL")
    parser.add_argument("--bank-memory", help="path of the memory macro below each u_bankB, in place of u_mem.u_mem")
    parser.add_argument("--bound", type=int, default=7, help="latency limit for the single-window run")
    parser.add_argument("--runs", nargs="*", default=list(RUNS))
    parser.add_argument("--out", default="build/tb/latency")
    arguments = parser.parse_args()

    design = json.loads((ROOT / arguments.design).read_text())
    out = ROOT / arguments.out
    out.mkdir(parents=True, exist_ok=True)
    sources = memory_models(design["macros"]) + cell_models(out / "models")
    sources += arguments.netlist if arguments.netlist else design["files"]
    sources += ["tb/rssi_mapper_host.sv", "tests/latency/rssi_latency_tb.sv"]
    defines = [f"LATENCY_BANK_MEMORY={arguments.bank_memory}"] if arguments.bank_memory else []
    binary = build("rssi_latency_tb", sources, out / "obj", defines)

    period = design["clocks"][0]["period_ns"]
    failed = 0
    for name in arguments.runs:
        plusargs = RUNS[name] + [f"+bound={arguments.bound}", f"+period_ns={period}"]
        output, code, seconds = run(binary, plusargs, out / f"{name}.log", 600)
        lines = [line for line in output.splitlines() if line.strip() and not line.startswith("- ")]
        passed = code == 0 and lines and lines[-1].strip() == "LATENCY PASS"
        failed += not passed
        print(f"{name}: {'PASS' if passed else 'FAIL'} in {seconds:.1f} s")
        for line in lines:
            if line.startswith(("latency", "bench checks")):
                print(f"    {line}")
        if not passed and lines:
            print(f"    {lines[-1]}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
