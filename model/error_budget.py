import math

import numpy as np

import rssi_model as model


def random_frame(rng, magnitude):
    radius = magnitude * np.sqrt(rng.random(model.FRAME))
    angle = 2 * np.pi * rng.random(model.FRAME)
    return np.stack([np.floor(radius * np.cos(angle)), np.floor(radius * np.sin(angle))], axis=-1).astype(np.int64)


def transform_error(frames):
    rng = np.random.default_rng(1)
    worst = 0.0
    squares = 0.0
    for _ in range(frames):
        frame = random_frame(rng, 32000)
        bins = model.dft128(frame)
        exact = np.fft.fft(frame[:, 0] + 1j * frame[:, 1]) / model.FRAME
        error = np.abs(bins[:, 0] + 1j * bins[:, 1] - exact)
        worst = max(worst, float(error.max()))
        squares += float((error ** 2).mean())
    return worst, math.sqrt(squares / frames)


def level_sweep(tone_bin=37, offset=0.0):
    taps = np.asarray(model.prototype(), dtype=np.int64).reshape(model.TAPS, model.FRAME)
    rows = []
    for level in range(0, 66, 6):
        amplitude = 32767 * 10 ** (-level / 20)
        n = np.arange(model.TAPS * model.FRAME)
        phase = 2 * np.pi * (tone_bin + offset) * n / model.FRAME
        x = np.stack([np.round(amplitude * np.cos(phase)), np.round(amplitude * np.sin(phase))], axis=-1)
        history = x.astype(np.int64).reshape(model.TAPS, model.FRAME, 2)
        pairs = model.transform(model.polyphase(taps.reshape(-1), history, model.TAPS - 1))
        measured = dict(zip((b for p in range(model.PAIRS) for b in model.pair_bins(p)),
                            (value for pair in pairs for value in pair)))[tone_bin]

        # exact chain in floating point from the same integer samples and taps
        newest_first = history[::-1].astype(float)
        v = (taps * newest_first[..., 0]).sum(axis=0) / 2 ** 15 + 1j * (taps * newest_first[..., 1]).sum(axis=0) / 2 ** 15
        exact = abs(np.fft.fft(v)[tone_bin] / model.FRAME) ** 2 / 1024
        rows.append((level, measured, exact, (model.db(measured) - 2560 * math.log10(exact)) / 256))
    return rows


def main():
    worst, rms = transform_error(2000)
    print(f"transform error, 2000 random frames of magnitude 32000: worst {worst:.2f} LSB, rms {rms:.2f} LSB")
    print("tone level below full scale, bin power, exact power, dB error")
    for level, measured, exact, error in level_sweep():
        print(f"  {level:3d} dB  {measured:8d}  {exact:12.1f}  {error:+.3f}")
    largest = model.bin_power(-32768, -32768)
    print(f"largest bin power {largest}, full-scale tone {level_sweep()[0][1]}")
    print(f"frames before 32-bit overflow at the largest power: {(2 ** 32 - 1) // largest}")


if __name__ == "__main__":
    main()
