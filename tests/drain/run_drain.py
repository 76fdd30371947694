import argparse
import re
import shlex
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import mapper_stimulus as stimulus  # noqa: E402
from mapper_stimulus import FRAME_CYCLES, ROOT  # noqa: E402

BENCH = ["tests/drain/drain_tb.sv"]
FRAMES = 46

# res_ready high, cycles in a period
RUNS = {
    "ready": (1, 1),
    "backpressure": (2, 5),
}


def contexts(fault):
    """Four cells of every carrier complete together on symbols 1 and 3 of a 30 kHz slot, while four
    other cells of the carrier hold their windows on symbols 2 and 4. These complete on symbol 4
    with no window open."""
    words = []
    for carrier in range(4):
        for cell in range(4):
            words.append(stimulus.context(carrier, cell, stimulus.symbols(1, 3), 1))
        for cell in range(4, 8):
            words.append(stimulus.context(carrier, cell, stimulus.symbols(2, 4), 2))

    # a fifth window on symbol 1 finds no slot
    if fault == "skip":
        words.append(stimulus.context(0, 8, stimulus.symbols(1), 1))
    return words


class Occupancy(stimulus.model.Mapper):
    """The model, noting the windows open in each decided frame."""

    def __init__(self, *arguments, **keywords):
        super().__init__(*arguments, **keywords)
        self.open_windows = {}

    def _decide(self, frame, powers):
        super()._decide(frame, powers)
        self.open_windows[frame] = sum(index is not None for slots in self.slots for index in slots)


def expected(out, fault):
    words = contexts(fault)
    mapper = Occupancy(coefficients=stimulus.model.prototype())
    for word in words:
        mapper.write_context(word, at=0)
    streams = [[stimulus.model.SYNC] + stimulus.lane_samples(seed, FRAMES * stimulus.FRAME)
               for seed in stimulus.seeds(0)]
    records = mapper.run(streams)
    if fault == "result":
        records[20].accumulators[5] += 1 << 12
    stimulus.coefficient_file(out / "drain.coef.hex")
    (out / "drain.contexts.hex").write_text("".join(f"{word:016x}\n" for word in words))
    stimulus.beat_file(out / "drain.beats.hex", records)
    stimulus.frame_file(out / "drain.frames.hex", records)
    return records, mapper, len(words)


def main():
    parser = argparse.ArgumentParser(description="Measure how long the readout takes to send the records of "
                                     "measurements that complete together, and check that no window is skipped.")
    parser.add_argument("--simulator", required=True, help="a command line that compiles the sources and runs the bench")
    parser.add_argument("--sources", nargs="+", required=True, help="cell and memory models, then the RTL or netlists")
    parser.add_argument("--runs", nargs="*", choices=list(RUNS), default=list(RUNS))
    parser.add_argument("--full-gap", type=int, required=True,
                        help="frames from a completing window to the cell's next window that must cover the drain "
                             "under full accumulation with res_ready high")
    parser.add_argument("--idle-gap", type=int, required=True, help="the same without other accumulation")
    parser.add_argument("--fault", choices=["skip", "result"], help="a bad input that the run must fail on")
    parser.add_argument("--out", default="build/t2/drain")
    parser.add_argument("--timeout", type=float, default=1800)
    arguments = parser.parse_args()

    out = ROOT / arguments.out
    out.mkdir(parents=True, exist_ok=True)
    stimulus.check_sources(arguments.sources)
    records, mapper, context_count = expected(out, arguments.fault)
    command = shlex.split(arguments.simulator) + arguments.sources + BENCH

    failed = 0
    figures = []
    for name in arguments.runs:
        high, period = RUNS[name]
        plusargs = [f"+case={out / 'drain'}", f"+records={len(records)}", f"+frames={FRAMES}",
                    f"+contexts={context_count}", f"+ready_high={high}", f"+ready_period={period}",
                    f"+watchdog={(FRAMES + 80) * FRAME_CYCLES + 60000}"]
        lines, code, seconds = stimulus.simulate(command, plusargs, out / f"{name}.log", arguments.timeout)
        verdicts = [line for line in lines if line.startswith("DRAIN PASS") or line.startswith("DRAIN FAIL")]
        passed = code == 0 and verdicts == ["DRAIN PASS"]
        misses = []

        bursts = []
        for line in lines:
            match = re.fullmatch(r"DRAIN frame=(\d+) records=(\d+) first=(-?\d+) last=(-?\d+)", line)
            if match:
                bursts.append(tuple(int(value) for value in match.groups()))
        if passed and len(bursts) != len({record.frame for record in records}):
            misses.append(f"{len(bursts)} bursts reported")

        # a window whose first frame is decided after the last beat is safe, so the drain from the end of
        # decision frame d leaves room for a next window floor(drain / 652) + 1 frames after d
        worst = {}
        details = []
        for frame, count, first, last in bursts:
            accumulating = mapper.open_windows.get(frame, 0)
            kind = "full" if accumulating == 16 else "idle" if accumulating == 0 else "partial"
            gap = last // FRAME_CYCLES + 2
            details.append(f"frame {frame}: {count} records, first beat at {first}, last at {last} cycles "
                           f"({last / FRAME_CYCLES:.2f} frames), {accumulating} windows open, a next window "
                           f"{gap} frames on is clear")
            if kind not in worst or last > worst[kind][0]:
                worst[kind] = (last, gap)
        for kind in ("full", "idle"):
            if kind not in worst:
                misses.append(f"no burst with {kind} accumulation")
                continue
            last, gap = worst[kind]
            figures.append(f"FIGURE drain_cycles_{name}_{kind} {last}")
            figures.append(f"FIGURE drain_window_gap_{name}_{kind} {gap}")
            bound = arguments.full_gap if kind == "full" else arguments.idle_gap
            if name == "ready" and gap > bound:
                misses.append(f"drain with {kind} accumulation needs a window gap of {gap} frames, the "
                              f"specification's is {bound}")

        passed = passed and not misses
        failed += not passed
        print(f"{name}: {'PASS' if passed else 'FAIL'} in {seconds:.1f} s, res_ready high {high} of every {period} cycles")
        for line in lines:
            if line.startswith(("check failed", "drain ", "lanes ")):
                print(f"    {line}")
        for line in details:
            print(f"    {line}")
        for miss in misses:
            print(f"    {miss}")
        if not passed and not misses and not any(line.startswith("check failed") for line in lines):
            print(f"    {(verdicts or lines or ['no output'])[-1]}, exit status {code}")

    for figure in figures:
        print(figure)
    (out / "figures.txt").write_text("".join(f"{figure}\n" for figure in figures))
    print(f"{len(arguments.runs) - failed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
