import argparse
import shlex
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "drain"))

import mapper_stimulus as stimulus  # noqa: E402
from mapper_stimulus import BEATS, FRAME_CYCLES, ROOT, context, symbols  # noqa: E402

BENCH = ["tests/resets/resets_tb.sv"]

# samples streamed in an epoch that a core reset ends; the reset comes near frame 17
RESET_EPOCH_FRAMES = 40
RECORD_FRAMES = 26


def alternate(carriers, count=1):
    return [context(carrier, cell, symbols(1, 3), count) for carrier in carriers for cell in range(4)]


# windows on symbols 2 and 4 are open while the records of symbol 1 leave
def between(carriers):
    return [context(carrier, cell, symbols(2, 4), 2) for carrier in carriers for cell in range(4, 8)]


def scenario_epochs(name):
    """Each epoch: its contexts in the order written, the frames it streams, and the record and beat
    after which the core is reset (None for the last epoch)."""
    if name == "csr":
        return [(alternate(range(4)) + between(range(4)), 46, None)]

    # the first context of every later epoch is written in the first cycle after a core reset; cells
    # that were valid before a reset and are not written again must stay silent, and the fifth window
    # on carrier 2 finds no slot
    return [
        (alternate(range(4)) + between([0, 1]) + [context(2, 8, symbols(1), 1)], RESET_EPOCH_FRAMES, (5, 30)),
        ([context(1, 9, symbols(1), 1)] + alternate([0]) + between([3]), RESET_EPOCH_FRAMES, (2, 20)),
        ([context(3, 2, symbols(2), 1)] + alternate([2]) + between([0]), RESET_EPOCH_FRAMES, (1, 40)),
        ([context(0, 15, symbols(1), 1)] + alternate([1, 3], 2), 34, None),
    ]


# a register-port reset in each state of the handshake, each in its own run, with the core running; in
# held-lowered a request held through the reset is lowered after the release, before csr_ack rises for it
# again, which the interface neither allows nor forbids
HANDSHAKE_STATES = ["idle", "raised", "captured", "executed", "acknowledged", "lowered", "renewed", "held-lowered"]


def handshake_inputs(out, name):
    prefix = out / name
    stimulus.coefficient_file(Path(f"{prefix}.coef.hex"))
    Path(f"{prefix}.contexts.hex").write_text("")
    Path(f"{prefix}.beats.hex").write_text("")
    return [f"+case={prefix}", "+contexts=0", "+epochs=1", "+watchdog=200000"]


def expected(out, name, fault):
    if name.startswith("csr-"):
        return handshake_inputs(out, name)
    epochs = scenario_epochs(name)
    plusargs = [f"+epochs={len(epochs)}"]
    all_records = []
    all_contexts = []
    survivors = {}
    for number, (words, frames, trigger) in enumerate(epochs):
        # as though a core reset left the earlier contexts valid
        if fault == "stale":
            for word in words:
                survivors[word & 0x3F] = word
            model_words = list(survivors.values())
        else:
            model_words = words
        records, mapper = stimulus.run_epoch(model_words, number, frames if trigger is None else RECORD_FRAMES)
        if trigger is not None:
            record, beat = trigger
            if len(records) <= record:
                raise SystemExit(f"{name}: epoch {number} has {len(records)} records, the reset needs {record + 1}")
            records = records[:record + 1]
            plusargs.append(f"+trigger{number}={record * BEATS + beat}")
        else:
            for carrier in range(4):
                plusargs.append(f"+slot_skip{carrier}={mapper.slot_skips[carrier]}")
                plusargs.append(f"+read_skip{carrier}={mapper.read_skips[carrier]}")
        plusargs += [f"+records{number}={len(records)}", f"+contexts{number}={len(words)}", f"+frames{number}={frames}"]
        all_records += records
        all_contexts += words
        print(f"    epoch {number}: {len(words)} contexts, {len(records)} records "
              f"({', '.join(str(record.index) for record in records)})")
    if fault == "result":
        all_records[-1].accumulators[7] += 1 << 14

    prefix = out / name
    stimulus.coefficient_file(Path(f"{prefix}.coef.hex"))
    Path(f"{prefix}.contexts.hex").write_text("".join(f"{word:016x}\n" for word in all_contexts))
    stimulus.beat_file(Path(f"{prefix}.beats.hex"), all_records)
    plusargs.append(f"+case={prefix}")
    plusargs.append(f"+contexts={len(all_contexts)}")
    frames = sum(frames for _, frames, _ in epochs)
    plusargs.append(f"+watchdog={frames * FRAME_CYCLES + 150000}")
    return plusargs


SCENARIOS = ["csr", "core", "both"] + [f"csr-{state}" for state in HANDSHAKE_STATES]


def main():
    parser = argparse.ArgumentParser(description="Reset each clock domain alone, and both, in mid-traffic, with an "
                                     "access in the first cycle after each reset, and check the ports and results.")
    parser.add_argument("--simulator", required=True, help="a command line that compiles the sources and runs the bench")
    parser.add_argument("--sources", nargs="+", required=True, help="cell and memory models, then the RTL or netlists")
    parser.add_argument("--scenarios", nargs="*", choices=SCENARIOS, default=SCENARIOS)
    parser.add_argument("--ack-edges", type=int, default=9,
                        help="clk_csr cycles from the register port reset's release to csr_ack: the port leaves its "
                             "two-stage reset synchronizer and first samples csr_req at the third edge, and "
                             "acknowledges within 6 cycles of that edge")
    parser.add_argument("--fault", choices=["stale", "result"], help="a bad input that the run must fail on")
    parser.add_argument("--out", default="build/t2/resets")
    parser.add_argument("--timeout", type=float, default=1800)
    arguments = parser.parse_args()

    out = ROOT / arguments.out
    out.mkdir(parents=True, exist_ok=True)
    stimulus.check_sources(arguments.sources)
    command = shlex.split(arguments.simulator) + arguments.sources + BENCH

    failed = 0
    for name in arguments.scenarios:
        print(f"{name}:")
        plusargs = expected(out, name, arguments.fault)
        plusargs += [f"+scenario={name}", f"+ack_edges={arguments.ack_edges}"]
        lines, code, seconds = stimulus.simulate(command, plusargs, out / f"{name}.log", arguments.timeout)
        verdicts = [line for line in lines if line.startswith(("RESETS PASS", "RESETS FAIL"))]
        passed = code == 0 and verdicts == ["RESETS PASS"]
        failed += not passed
        print(f"{name}: {'PASS' if passed else 'FAIL'} in {seconds:.1f} s")
        for line in lines:
            if line.startswith(("check failed", "resets ", "lanes ")):
                print(f"    {line}")
        if not passed and not any(line.startswith("check failed") for line in lines):
            print(f"    {(verdicts or lines or ['no output'])[-1]}, exit status {code}")
    print(f"{len(arguments.scenarios) - failed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
