import argparse
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "tests"))

from run_bench import build, cell_models, run  # noqa: E402

SOURCES = ["rtl/rssi_sync.sv", "rtl/rssi_reset_sync.sv", "rtl/rssi_clock_gate.sv", "rtl/rssi_csr_counter.sv", "rtl/rssi_csr.sv"]
BENCH = "tests/counters/counters_tb.sv"


def main():
    parser = argparse.ArgumentParser(description="Run the unit bench of the register counters through rssi_csr.")
    parser.add_argument("--rtl", help="a folder with the register port's files in place of rtl/")
    parser.add_argument("--out", default="build/checks/counters")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=float, default=120)
    arguments = parser.parse_args()

    sources = SOURCES
    if arguments.rtl:
        sources = [str(Path(arguments.rtl).resolve() / Path(name).name) for name in SOURCES]
    out = ROOT / arguments.out
    binary = build("counters_tb", cell_models(out / "models") + sources + [BENCH], out / "obj", threads=arguments.threads)
    output, code, _ = run(binary, [], out / "counters.log", arguments.timeout)
    lines = [line for line in output.splitlines() if line.strip() and not line.startswith("- ")]
    for line in lines:
        if line.startswith("check failed"):
            print(line)
    passed = code == 0 and lines and lines[-1] == "BENCH PASS"
    print(f"counters {'PASS' if passed else 'FAIL'}")
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
