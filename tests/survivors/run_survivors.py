import argparse
import json
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "tests"))

from run_bench import build, cell_models, memory_models, run  # noqa: E402

PASS_LINE = "BENCH PASS"


def design_sources(design, rtl_folder):
    files = design["files"]
    if rtl_folder:
        files = [str(Path(rtl_folder).resolve() / Path(name).name) for name in files]
    missing = [name for name in files if not (ROOT / name).is_file()]
    if missing:
        raise SystemExit(f"sources missing: {', '.join(missing)}")
    return files


# judged as the sign-off judges a bench run; the simulator's report after $finish starts with a dash
def verdict(output, code):
    lines = [line.strip() for line in output.splitlines() if line.strip() and not line.startswith("- ")]
    if code == -1 and "timed out after" in output:
        return "timed out"
    if code != 0:
        return f"exited with {code}"
    for line in lines:
        if "BENCH FAIL" in line or "%Error" in line or "Assertion failed" in line:
            return line
    if not lines or lines[-1] != PASS_LINE:
        return f"no {PASS_LINE} at the end"
    return None


def main():
    parser = argparse.ArgumentParser(description="Run the top's testbench on the cases under tests/survivors.")
    parser.add_argument("names", nargs="*", help="cases by name, else every program in the folder")
    parser.add_argument("--design", default="designs/rssi_mapper.json")
    parser.add_argument("--cases", default="tests/survivors")
    parser.add_argument("--rtl", help="a folder with the design's files in place of the design's own")
    parser.add_argument("--out", default="build/checks/survivors")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=float, default=120)
    arguments = parser.parse_args()

    design = json.loads((ROOT / arguments.design).read_text())
    bench = design["bench"]
    out = ROOT / arguments.out
    out.mkdir(parents=True, exist_ok=True)
    folder = ROOT / arguments.cases
    names = arguments.names or sorted(path.name.removesuffix(".program.hex") for path in folder.glob("*.program.hex"))
    if not names:
        raise SystemExit(f"no cases in {folder}")
    for stale in out.glob("*.log"):
        stale.unlink()

    # the project's own hardened levels are listed among the macros too, and simulate as their RTL
    memories = [name for name in design["macros"] if not (ROOT / "designs" / f"{name}.json").exists()]
    sources = (memory_models(memories) + cell_models(out / "models") + design_sources(design, arguments.rtl)
               + bench["files"])
    binary = build(bench["top"], sources, out / "obj", bench.get("defines") or [],
                   bench.get("timescale") or "1ns/1ps", arguments.threads)
    period = design["clocks"][0]["period_ns"]

    def run_case(name):
        plusargs = [f"+test={name}", f"+cases={folder}", f"+period_ns={period}"]
        output, code, seconds = run(binary, plusargs, out / f"{name}.log", arguments.timeout)
        return name, verdict(output, code), seconds, output

    started = time.time()
    with ThreadPoolExecutor(max_workers=max(1, arguments.threads)) as pool:
        outcomes = list(pool.map(run_case, names))

    failed = 0
    for name, failure, seconds, output in outcomes:
        failed += failure is not None
        print(f"{name:20s} {'FAIL' if failure else 'PASS'} {seconds:6.1f} s")
        checks = [line for line in output.splitlines() if line.startswith("check failed")]
        for line in checks[:3]:
            print(f"    {line}")
        if failure and not checks:
            print(f"    {failure}")
    print(f"{len(names) - failed} of {len(names)} survivor cases passed in {time.time() - started:.1f} s, "
          f"logs in {out}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
