import math
import random

import numpy as np
import pytest

import rssi_model as model


def literal_dft(frame):
    # the specification's three passes, one value at a time
    def mul(a, t):
        return a[0] * t[0] - a[1] * t[1], a[0] * t[1] + a[1] * t[0]

    def sat(pair):
        return model.sat16(pair[0]), model.sat16(pair[1])

    v = [(int(i), int(q)) for i, q in frame]
    word = [None] * 128
    for n in range(64):
        a, c = v[n], v[n + 64]
        word[n] = sat(((a[0] + c[0]) >> 1, (a[1] + c[1]) >> 1))
        product = mul((a[0] - c[0], a[1] - c[1]), model.twiddle(128, n))
        word[64 + n] = sat((product[0] >> 16, product[1] >> 16))
    for h in range(2):
        for r in range(8):
            y = [word[64 * h + r + 8 * i] for i in range(8)]
            for u in range(8):
                total = [0, 0]
                for i in range(8):
                    product = mul(y[i], model.twiddle(8, i * u % 8))
                    total[0] += product[0]
                    total[1] += product[1]
                z = sat((total[0] >> 18, total[1] >> 18))
                product = mul(z, model.twiddle(64, r * u))
                word[64 * h + r + 8 * u] = sat((product[0] >> 15, product[1] >> 15))
    bins = [None] * 128
    for u in range(8):
        for h in range(2):
            z = [word[64 * h + 8 * u + r] for r in range(8)]
            for w in range(8):
                total = [0, 0]
                for r in range(8):
                    product = mul(z[r], model.twiddle(8, r * w % 8))
                    total[0] += product[0]
                    total[1] += product[1]
                bins[2 * (u + 8 * w) + h] = sat((total[0] >> 18, total[1] >> 18))
    return bins


def transform_error_bound(magnitude):
    # worst case of the three passes: one floor of up to one LSB per part (sqrt 2) in the radix-2 product, the
    # first radix-8 sum, its twiddle product and the last radix-8 sum; twiddle rounding of up to 0.5 LSB per
    # part scaled by the value it multiplies (2 |a - c| / 2^16, 8 |y| / 2^18 for the four inexact T(8, k), |z| / 2^15)
    twiddle_error = math.sqrt(2) / 2
    floors = 4 * math.sqrt(2)
    products = (2 * magnitude / 2 ** 16 + 4 * magnitude / 2 ** 18 + magnitude / 2 ** 15
                + 4 * magnitude / 2 ** 18) * twiddle_error
    return floors + products


def random_frame(rng, magnitude):
    radius = magnitude * np.sqrt(rng.random(128))
    angle = 2 * np.pi * rng.random(128)
    return np.stack([np.floor(radius * np.cos(angle)), np.floor(radius * np.sin(angle))], axis=-1).astype(np.int64)


def largest_transform_error(frames):
    worst = 0.0
    for frame in frames:
        bins = model.dft128(frame)
        exact = np.fft.fft(frame[:, 0] + 1j * frame[:, 1]) / 128
        worst = max(worst, float(np.abs(bins[:, 0] + 1j * bins[:, 1] - exact).max()))
    return worst


def test_twiddles_exact_on_the_axes_and_unambiguous():
    assert model.twiddle(8, 0) == (32768, 0)
    assert model.twiddle(8, 2) == (0, -32768)
    assert model.twiddle(8, 4) == (-32768, 0)
    assert model.twiddle(8, 6) == (0, 32768)
    for n in (8, 64, 128):
        for k in range(n):
            for value in (32768 * math.cos(2 * math.pi * k / n), 32768 * math.sin(2 * math.pi * k / n)):
                assert abs(value - math.floor(value) - 0.5) > 1e-6


def test_vectorized_passes_match_the_literal_passes():
    rng = np.random.default_rng(7)
    frames = [random_frame(rng, 32000) for _ in range(6)]
    frames.append(np.full((128, 2), 32767, dtype=np.int64))
    frames.append(np.tile([[32767, -32768], [-32768, 32767]], (64, 1)))
    for frame in frames:
        assert [tuple(int(x) for x in pair) for pair in model.dft128(frame)] == literal_dft(frame)


def test_transform_against_fft_within_bound():
    rng = np.random.default_rng(11)
    magnitude = 32000
    frames = [random_frame(rng, magnitude) for _ in range(200)]
    worst = largest_transform_error(frames)
    bound = transform_error_bound(magnitude)
    assert worst <= bound, (worst, bound)
    assert worst > 1.0


def test_wrong_twiddle_fails_the_bound(monkeypatch):
    rng = np.random.default_rng(11)
    magnitude = 32000
    frames = [random_frame(rng, magnitude) for _ in range(20)]
    real, imag = (table.copy() for table in model._T64)
    real[1, 1], imag[1, 1] = model.twiddle(64, 2)
    monkeypatch.setattr(model, "_T64", (real, imag))
    assert largest_transform_error(frames) > transform_error_bound(magnitude)


@pytest.mark.parametrize("tone_bin", [0, 1, 10, 63, 64, 101, 127])
def test_tone_lands_in_its_bin_and_pair(tone_bin):
    amplitude = 20000
    b = np.arange(128)
    frame = np.stack([np.round(amplitude * np.cos(2 * np.pi * tone_bin * b / 128)),
                      np.round(amplitude * np.sin(2 * np.pi * tone_bin * b / 128))], axis=-1).astype(np.int64)
    pairs = model.transform(frame)
    k = tone_bin // 2
    pair = 8 * (k % 8) + k // 8
    power = pairs[pair][tone_bin % 2]
    expected = amplitude * amplitude / 1024
    error = transform_error_bound(amplitude) + 0.5
    assert (amplitude - error) ** 2 / 1024 - 1 <= power <= expected + 1
    others = [value for p, values in enumerate(pairs) for h, value in enumerate(values) if (p, h) != (pair, tone_bin % 2)]
    assert max(others) <= (error ** 2) / 1024 + 1


def test_pair_order():
    assert model.pair_bins(0) == (0, 1)
    assert model.pair_bins(1) == (16, 17)
    assert model.pair_bins(8) == (2, 3)
    assert model.pair_bins(63) == (126, 127)
    assert sorted(b for p in range(64) for b in model.pair_bins(p)) == list(range(128))


def db_error_bound(x):
    # f drops the bits below it (up to log2(1 + 1/256) octave low), the table rounds by half a unit, 3083/1024
    # is above 10 log10(2) by a part in 6,800 of lg, and the final floor loses up to one unit
    exact_scale = 10 * math.log10(2)
    truncation = 256 * math.log2(1 + 1 / 256) if x >= 256 else 0.0
    slope = 3083 / 1024 - exact_scale
    lg_exact = 256 * math.log2(x)
    low = -(truncation + 0.5) * 3083 / 1024 + slope * lg_exact - 1
    high = 0.5 * 3083 / 1024 + slope * lg_exact
    return low, high


def test_db_against_log10_within_bound():
    values = list(range(1, 70000)) + [random.Random(3).randrange(1, 2 ** 32) for _ in range(50000)] + [2 ** 32 - 1]
    worst = 0.0
    for x in values:
        error = model.db(x) - 2560 * math.log10(x)
        low, high = db_error_bound(x)
        assert low <= error <= high, (x, error, low, high)
        worst = max(worst, abs(error))
    assert worst < 8


def test_db_fails_bound_with_a_wrong_table(monkeypatch):
    table = list(model.LUT)
    table[128] += 3
    monkeypatch.setattr(model, "LUT", table)
    x = 3 << 20
    low, high = db_error_bound(x)
    assert not low <= model.db(x) - 2560 * math.log10(x) <= high


def test_db_special_values():
    assert model.db(0) == -32768
    assert model.db(1) == 0
    assert model.lg(2 ** 31) == 256 * 31
    assert model.db(2 ** 32 - 1) == (8191 * 3083) >> 10
    assert model.rsrq(-800, model.NO_POWER) == 32767
    assert model.rsrq(-1024, 100) == -32768
    assert model.rsrq(1023, -1000) == 32767
    assert model.rsrq(10, 100) == 220


def test_bin_power_width():
    assert model.bin_power(-32768, -32768) == 2 ** 21
    assert model.bin_power(-32768, -32768) < 2 ** 22
