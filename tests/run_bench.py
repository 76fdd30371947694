import argparse
import json
import os
import re
import subprocess
import sys
import time
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
MEMORY_MODELS = "ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
WARNINGS = ["-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "-Wno-INITIALDLY"]


def memory_models(macros):
    folder = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / MEMORY_MODELS
    files = [folder / "RM_IHPSG13_1P_core_behavioral_bm_bist.v", folder / "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]
    files += [folder / f"{name}.v" for name in macros]
    missing = [str(path) for path in files if not path.exists()]
    if missing:
        raise SystemExit(f"memory models missing: {', '.join(missing)}")
    return [str(path) for path in files]


# the kit's clock-gate model is built from primitives that the bench's simulator does not take,
# so the bench gets this equivalent of the latch and the gate
CLOCK_GATE_MODEL = """module sg13g2_slgcp_1 (output logic GCLK, input logic GATE, input logic CLK, input logic SCE);
  logic enable;
  always_latch if (!CLK) enable = GATE | SCE;
  assign GCLK = CLK & enable;
endmodule
"""


def cell_models(build_dir):
    path = build_dir / "sg13g2_slgcp_1.sv"
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text(CLOCK_GATE_MODEL)
    return [str(path)]


def build(top, sources, build_dir, defines=(), timescale="1ns/1ps", threads=4):
    command = ["verilator", "--binary", "--timing", "--top-module", top, "--Mdir", str(build_dir),
               "-j", str(threads), "+define+FUNCTIONAL", f"--timescale", timescale, *WARNINGS]
    command += [f"+define+{define}" for define in defines]
    command += sources
    build_dir.mkdir(parents=True, exist_ok=True)
    started = time.time()
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    (build_dir / "build.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        errors = [line for line in (result.stdout + result.stderr).splitlines() if "%Error" in line]
        print("\n".join(errors[:30]))
        raise SystemExit(f"build of {top} failed, see {build_dir / 'build.log'}")
    print(f"built {top} in {time.time() - started:.0f} s")
    return build_dir / f"V{top}"


def run(binary, plusargs, log, timeout):
    started = time.time()
    try:
        result = subprocess.run([str(binary), *plusargs], cwd=ROOT, capture_output=True, text=True,
                                timeout=timeout)
        output = result.stdout + result.stderr
        code = result.returncode
    except subprocess.TimeoutExpired as expired:
        output = (expired.stdout or b"").decode() if isinstance(expired.stdout, bytes) else (expired.stdout or "")
        output += f"\ntimed out after {timeout} s\n"
        code = -1
    log.write_text(output)
    return output, code, time.time() - started


def main():
    parser = argparse.ArgumentParser(description="Build the top's testbench as sign-off does and run each of its runs.")
    parser.add_argument("--design", default="designs/rssi_mapper.json")
    parser.add_argument("--only", nargs="*", help="runs by test name")
    parser.add_argument("--rtl", nargs="*", help="source files in place of the design's")
    parser.add_argument("--cases", help="folder of case files in place of tests/cases")
    parser.add_argument("--runs", nargs="*", help="plusargs of each run in place of the design's bench list")
    parser.add_argument("--extra", help="a sign-off configuration whose extra benches run in place of the design's")
    parser.add_argument("--out", default="build/tb/bench")
    parser.add_argument("--timeout", type=float, default=120)
    arguments = parser.parse_args()

    design = json.loads((ROOT / arguments.design).read_text())
    bench = design["bench"]
    out = ROOT / arguments.out
    out.mkdir(parents=True, exist_ok=True)
    rtl = arguments.rtl if arguments.rtl else design["files"]
    # the project's own hardened levels are listed among the macros too, and simulate as their RTL
    memories = [name for name in design["macros"] if not (ROOT / "designs" / f"{name}.json").exists()]
    models = memory_models(memories) + cell_models(out / "models")

    # the design's bench, or only the extra benches of a sign-off configuration, each built on its own
    benches = []
    if arguments.extra:
        config = tomllib.loads((ROOT / arguments.extra).read_text())
        for number, extra in enumerate(config.get("extra_bench", [])):
            benches.append((extra, f"obj_extra{number}", extra["plusargs"]))
        if not benches:
            raise SystemExit(f"{arguments.extra}: no extra bench")
    else:
        benches.append((bench, "obj", list(arguments.runs if arguments.runs is not None else bench["plusargs"])))

    period = design["clocks"][0]["period_ns"]
    failed = 0
    total = 0.0
    entries = []
    for testbench, folder, runs in benches:
        binary = build(testbench["top"], models + rtl + testbench["files"], out / folder,
                       testbench.get("defines") or [], testbench.get("timescale") or bench.get("timescale") or "1ns/1ps")
        entries += [(binary, entry) for entry in runs]
    for binary, entry in entries:
        plusargs = entry.split()
        name = ",".join(argument.lstrip("+") for argument in plusargs)
        test = re.search(r"\+test=(\S+)", entry).group(1)
        if arguments.only and test not in arguments.only:
            continue
        if arguments.cases:
            plusargs.append(f"+cases={arguments.cases}")
        plusargs.append(f"+period_ns={period}")
        output, code, seconds = run(binary, plusargs, out / f"{test}.log", arguments.timeout)
        total += seconds
        # the simulator's own report follows $finish, each line starting with a dash
        lines = [line for line in output.splitlines() if line.strip() and not line.startswith("- ")]
        passed = (code == 0 and lines and lines[-1].strip() == "BENCH PASS"
                  and not any("BENCH FAIL" in line or "%Error" in line or "Assertion failed" in line
                              for line in lines))
        failed += not passed
        figures = [line for line in lines if line.startswith("FIGURE")]
        checks = [line for line in lines if line.startswith("check failed")]
        print(f"{name:24s} {'PASS' if passed else 'FAIL'} {seconds:6.1f} s  {'  '.join(figures)}")
        for line in checks[:5]:
            print(f"    {line}")
        if not passed and not checks and lines:
            print(f"    {lines[-1]}")
    print(f"{total:.1f} s in all runs, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
