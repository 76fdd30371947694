import argparse
import math
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))

import rssi_model  # noqa: E402

FRAMES = 14
WARM_FRAMES = 7
DISABLE_FIRST = 64 * 9 + 62
DISABLE_LAST = 64 * 10 + 20
SYNC_SAMPLE = 2 * (64 * 8 + 5) + 1
TONE_START = 2 * 64 * 11
TONE_BIN = 5


def schedule():
    return [0 if DISABLE_FIRST <= s < DISABLE_LAST else 1 for s in range(64 * FRAMES)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--taps", choices=["prototype", "full"], default="prototype")
    args = parser.parse_args()
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    rng = random.Random(args.seed)

    if args.taps == "prototype":
        # the model's prototype with random low bits, so every bit of the product is used
        taps = [max(-32768, min(32767, t + rng.randint(-64, 64))) for t in rssi_model.prototype()]
    else:
        # full gain on tap 0 drives the filter and the transform into saturation
        taps = [32767 - rng.randint(0, 64) if n < 128 else rng.randint(-2000, 2000) for n in range(1024)]
    words = rssi_model.coefficient_words(taps)

    steps = schedule()
    samples = []
    lane = rssi_model.Lane(taps)
    frames = []
    for index, active in enumerate(steps):
        if active:
            pair = []
            for _ in range(2):
                n = len(samples)
                if n >= TONE_START:
                    # full-scale tone on a bin centre drives the transform into saturation
                    angle = 2 * math.pi * TONE_BIN * n / 128
                    i = max(-32768, min(32767, round(32767 * math.cos(angle)) + rng.randint(-8, 8)))
                    q = max(-32768, min(32767, round(32767 * math.sin(angle)) + rng.randint(-8, 8)))
                else:
                    # mostly moderate values, with full-scale bursts
                    limit = 32767 if rng.random() < 0.05 else 4000
                    i = rng.randint(-limit - 1, limit)
                    q = rng.randint(-limit - 1, limit)
                samples.append((i, q))
                pair.append((i, q))
            result = lane.step(pair[0], pair[1])
        else:
            result = lane.idle()
        if index % 64 == 63:
            frames.append(result)

    with open(out / "coef.hex", "w") as f:
        for word in words:
            f.write(f"{word & 0xFFFFFFFF:08x}\n")
    with open(out / "samples.hex", "w") as f:
        for i, q in samples:
            f.write(f"{(i & 0xFFFF) << 16 | (q & 0xFFFF):08x}\n")
    with open(out / "steps.hex", "w") as f:
        for active in steps:
            f.write(f"{active}\n")

    # frame kind: 0 no output, 1 checked, 2 output with history not yet written
    with open(out / "frames.hex", "w") as f, open(out / "expected.hex", "w") as g:
        for number, result in enumerate(frames):
            if result is None:
                kind = 0
            elif number < WARM_FRAMES:
                kind = 2
            else:
                kind = 1
            f.write(f"{kind}\n")
            for pair in range(64):
                even, odd = result[pair] if result is not None else (0, 0)
                g.write(f"{odd << 22 | even:011x}\n")
    with open(out / "sync.hex", "w") as f:
        f.write(f"{SYNC_SAMPLE:x}\n")
    print(f"vectors: {len(samples)} samples, {len(steps)} steps, {len(frames)} frames in {out}")


if __name__ == "__main__":
    main()
